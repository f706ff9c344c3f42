===============================
Gummite-IMC Integration Notes
===============================

``imc_top`` is a hard block of 535.7 x 181.4 um, placed four times in the
front-end ASIC, once per input channel. Each copy takes its channel's eight
lanes on the south edge, delivers the corrected samples on the north edge and
is reached over AHB-Lite on the west edge. The block routes signals on M2 to
M7, and its supply pins are its M7 straps. The eight lane partitions are
hardened inside it, so the chip sees one macro.

Release 1.2 changes the behaviour of ``acq_valid`` after a core reset and is
made in metal alone on release 1.1's top, so the outline, pins, cells, clock
trees and supplies below are release 1.1's. Section 10 lists what changes
for chip integration, with the figures of the release 1.2 build. Release 1.3
keeps release 1.2's behaviour and implements the top anew to lower its
power, on release 1.1's partition, and section 11 lists what changes with
it. The other figures in these notes are those of the release 1.1 build,
commit ``7900161``. It was made by one ``make signoff`` from a clean
checkout of that commit with an empty ``build/`` (RTL of ``826b608``),
2026-12-25 23:11 UTC to 2026-12-26 01:12 UTC, and was the build handed off
until release 1.2. On it ``imc_lane`` passes sign-off with 28 checks and
``imc_top`` with 30, the project's 11 checks pass at each level, and the
release runs of sign-off pass at both levels. ``make views`` then built the
hand-off views of both levels from it, wrote and read back their stand-alone
SDC files and wrote the manifest (section 7). Where this build gave no
figure, the text says so.


1 Outline and pins
==================

1.1 Outline
-----------

The outline and layers of both levels on the release 1.1 build are listed
below (specification, section 9.1). Its floorplan checks pass at both
levels.

==============================  ======================  ======================
Item                            ``imc_top``             ``imc_lane``
==============================  ======================  ======================
Die                             535.7 x 181.4 um        55.3 x 70.7 um
Core                            528.8 x 177.1 um        51.8 x 69.7 um
Signal routing                  M2 to M7                M2 to M6
Signal pins                     M4 west, M5 north and   M5 north and south
                                south
Supply pins                     M7 straps               M6 straps
Macros inside                   8 partitions, 10 SRAMs  none
==============================  ======================  ======================

The partitions stand in one row on the south edge, lane 0 at the west, with
routing channels between them. The coefficient SRAMs stand above their
partitions on the north edge, and the two block SRAMs sit at the north
centre. Over the partitions the top routes on M7, apart from the router's
pin-access wires beside the partition pins.

``runs/imc_top_layout.png`` and ``runs/imc_lane_layout.png`` show both routed
levels of the release 1.1 build. They are written by ``make pictures``
(``flow/common/picture.py``) from the GDS of each level.

1.2 Pin map
-----------

The pins of the top are listed below by edge, with their layer and their
positions along the edge. The positions were read from the final DEF of
the release 1.1 build's top, in um from the die's lower left corner.

=======  ==================================================  =====  ==============================================
Edge     Ports                                               Layer  Position
=======  ==================================================  =====  ==============================================
south    ``rx<n>_clk``, ``rx<n>_rst_n``, ``rx<n>_data``,     M5     below partition n, x from 28.96 + 63.936 n
         ``rx<n>_marker``, ``rx<n>_valid``                          to 70.04 + 63.936 n (28 pins per lane)
south    ``scan_in[2n]``, ``scan_in[2n+1]``,                 M5     below partition n, west of its lane pins
         ``scan_out[2n]``, ``scan_out[2n+1]``
north    ``acq_data[16p+15:16p]``, ``acq_overrange[p]``      M5     above the column of partition p, x 38.17
                                                                    to 500.75 for all eight
north    ``core_clk``, ``core_rst_n``, ``acq_valid``,        M5     centre, x 264.83 to 271.84
         ``acq_record_active``
west     ``hclk``, ``hresetn``, AHB-Lite ports, ``irq``      M4     y 73.93 to 169.88
west     ``scan_en``, ``test_mode``, ``scan_in[18:16]``,     M4     y 170.94 to 178.24
         ``scan_out[18:16]``
=======  ==================================================  =====  ==============================================

Every input from the lanes and the acquisition side is registered beside its
pin, and every output comes straight from a flop (interface, section 1).
The port budgets are given in section 1.5 of the interface.


2 Clocks
========

2.1 Clock pins and insertion
----------------------------

The clocks and their insertion from the top pin to the flops are listed below.
The insertion was measured flat across the hierarchy with extracted
parasitics by the project's clock tree check on the release 1.1 build. The
clock tree check does not measure ``hclk``, so its figures are sign-off's
mean clock arrival (``clock_arrival_hclk``) on the same build.

===============  ==========================  =======  ==========================  ==========================
Clock            Pin                         Period   Insertion, SS               Insertion, FF
===============  ==========================  =======  ==========================  ==========================
``core_clk``     north centre                1.0 ns   441.1 to 497.5 ps           249.2 to 314.8 ps
``rx<n>_clk``    south, below partition n    2.0 ns   169.6 to 186.6 ps, each n   100.9 to 107.2 ps, each n
``hclk``         west                        4.0 ns   mean 242.7 ps               mean 150.3 ps
shift clock      every clock pin             10 ns    as in func                  as in func
===============  ==========================  =======  ==========================  ==========================

``core_clk`` must be frequency locked to the lane clocks at exactly twice
their frequency, and each ``rx<n>_clk`` is treated as asynchronous to every
other clock. ``hclk`` is unrelated to both. The core clock skew across the
hierarchy is 56.4 ps at SS and 65.6 ps at FF against the specification's
100 ps, and 19.2 ps (SS) within each partition. The eight partitions'
clocks lie within 12.5 ps of each other at SS, and the skew across the
hierarchy is set by the top's own registers. On the routed tree before the
ECO the skew was 69.1 ps at SS and 68.0 ps at FF, with an insertion of
502.5 ps at SS, and the ECO's clock passes brought it to the figures above.
In all the ECO swapped the flavours of 210 cells and inserted no buffer.
The top's register tree is balanced on clock-net layer values fitted to the
extraction (``flow/imc_top/clock_balance.tcl``), and the partition pins
hang on a trunk of their own from the ``core_clk`` pin
(``flow/imc_top/post_cts.tcl``). All eight lane clocks were measured.

2.2 Receiver clock of the acquisition interface
-----------------------------------------------

The acquisition outputs carry 0.65 ns of output delay and
``acq_record_active`` 0.65 ns of input delay. Both are referenced to the
register whose clock arrives nearest the mean core clock arrival over the
block's registers, so the receiver's flops must be clocked from the chip's
core tree at that arrival. On the release 1.1 build sign-off's mean core
clock arrival (``clock_arrival_core_clk``) is 431.7 ps after the
``core_clk`` pin at SS, 320.0 ps at TT and 255.5 ps at FF. The arrivals at
the port registers spread by up to 16.1 ps from the mean (SS) against the
specification's 50 ps. Sign-off reads each partition as one clock pin. With
the partitions' 9,296 registers counted (flat timing), the register nearest
the mean lay 18.2 ps later at SS on the routed tree before the ECO, as read
by the ECO stage. This shift was not measured after the ECO. The acquisition
paths meet their budgets against both references, and the worst output setup
slack is 60.2 ps at SS in sign-off and 71.9 ps in the flat timing check. The
stand-alone SDC names one reference register for every corner, whose
arrivals differ from each corner's own choice (section 7.3). Any difference
between the receiver's clock and the reference comes out of the 0.35 ns (the
1.0 ns period less the 0.65 ns budget) that is left to the receiver for its
flop and wire.

2.3 Gray pointer buses
----------------------

Each partition's elastic buffer passes a 5-bit Gray write pointer from
``rx<n>_clk`` to ``core_clk`` and a read pointer back, 16 buses in the
block. The specification (section 10.1) bounds each bit's arrival at its
first synchronizer stage to 800 ps and the spread between bits to 250 ps.
The Gray pointer report of the release 1.1 build gives every bit of every
bus in its eight placements, each against its own clock tree: the late
arrival at the D pin of the first synchronizer stage, counted from the
launching edge at the top's ``rx<n>_clk`` or ``core_clk`` pin, so that the
launch tree counts, read flat with extracted parasitics by
``checks/gray_pointer_report.sh``. Every bus passes at SS and FF. The
latest bits are the read pointers, 604.7 ps at SS, with a spread of 28.2 ps,
and the write pointers arrive at 261.3 to 293.9 ps at SS.


3 Resets
========

Every reset is active low, asserted asynchronously at its pin and released
through a reset synchronizer in each clock that it clears. Each clock that a
reset clears must run while it is asserted. The minimum lengths and what each
reset clears alone are listed below (specification, sections 2.3 and 2.4).

================  =======  ==============================  ======================================  ===================================
Reset             Minimum  Clocks that must run            Clears                                  Keeps
================  =======  ==============================  ======================================  ===================================
``core_rst_n``    24 ns    ``core_clk``, ``hclk``, every   deskew controller, swap control,        SRAM contents, every coefficient
                           ``rx<n>_clk``                   loader, estimator, registers with the   bank, the AHB slave's own state
                                                           offsets, ``acq_valid``, both ends of
                                                           the AHB crossing, every lane
``hresetn``       24 ns    ``hclk``, ``core_clk``          AHB slave, both ends of the AHB         registers and every core-side unit
                                                           crossing
``rx<n>_rst_n``   12 ns    ``rx<n>_clk``, ``core_clk``     in lane n, the alignment, pointers,     stored words, the coefficient bank
                                                           re-arm handshake, error toggles and     of lane n, every other lane
                                                           core-side control flops
================  =======  ==============================  ======================================  ===================================

The resets may be released in any order. The host may start a transfer at the
first ``hclk`` edge after ``hresetn`` rises, and core-side addresses answer
ERROR until the fourth ``hclk`` edge after ``core_rst_n`` rises (interface,
section 6). A lane reset alone while the lanes run makes all eight lanes
realign, within one marker period plus 50 ns of its release (specification,
section 3.5), and ``acq_valid`` is 0 meanwhile. In ``test_mode`` every
synchronizer is bypassed and the reset pins drive the synchronized resets
directly.


4 Bring-up and operation
========================

The coefficient banks have no reset, so ``acq_data`` carries words filtered
with an unknown set until the host has loaded and swapped one. The host brings
the block up in the following order.

1. Start every clock, then release ``hresetn``, ``core_rst_n`` and the lane
   resets.
2. Write ``MARKER_PERIOD`` (64 to 65534, even) to the digitizer's marker
   period.
3. Write the coefficient sets through the COEF window, the offsets into
   ``OFFSET[p]`` and the set address into ``SET_SELECT``.
4. With ``acq_record_active`` low, write ``COEF_CMD`` with ``LOAD`` and
   ``SWAP_NOW`` (3).
5. Read ``STATUS`` until ``SWAP_BUSY`` is 0. From then on ``acq_data``
   carries words filtered with the new set.
6. Set ``CTRL.ALIGN_EN``, wait for ``STATUS.ALIGNED`` and write all ones to
   ``LANE_ERR`` to clear the overflow bits set while the lanes waited.
7. Arm the first record, which raises ``acq_record_active``.
8. Set ``CTRL.EST_EN`` and, if wanted, ``CTRL.IRQ_EN``.

In operation, the acquisition side must hold ``acq_record_active`` low for at
least 10 core cycles between two records (specification, section 5.4). A
pending set is swapped only when a record ends or after ``SWAP_NOW``, so a
system that takes no records must use ``SWAP_NOW``, also for the estimator's
steps. ``acq_valid`` is 0 from the vector after a stop until the lanes run
again, and after a lane reset from the edge after the reset reaches the lane.
The latency from the deskew buffer to ``acq_data`` is 9 core cycles after every
reset (specification, section 7). The deskew simulation shows it after each
of 20 resets, on the RTL of commit ``7900161`` and on the release 1.1
build's routed netlists. The latency from the lane pins adds each lane's
skew and ``rx<n>_clk`` phase.


5 Scan and test mode
====================

In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1, the reset pins
are held high and the tester drives every clock pin at 100 MHz. Every scan
port has 4.0 ns of budget on each side against the shift clock of its chain.
The kit's scan flop has only an inverted output, so data inverts at every
stage of a chain. The chain lengths below were traced by the scan shift
check of the release 1.1 build, and the top's include its spare flops
(section 8).

==================================  ===========  ======  ================
Chain                               Domain       Flops   Pins
==================================  ===========  ======  ================
Partition n, chain 0                ``rx_clk``   456     south, bit 2n
Partition n, chain 1                core         1,158   south, bit 2n+1
Top chains 0 and 1                  core         1,705   west, bits 16, 17
                                                 each
Top chain 2                         ``hclk``     120     west, bit 18
==================================  ===========  ======  ================

On the release 1.1 build the scan shift check flushes a pattern through all
19 chains and passes, and flat timing in ``shift`` meets hold by 13.9 ps at
SS and 0.5 ps at FF. Each partition has 460 ``rx_clk`` and 1,162 core clock
sinks on that build, among them synchronizer first stages without a scan
twin.


6 Supplies
==========

The top's supply pins are its M7 straps, VDD and VSS, 0.544 um wide at a
10.8 um pitch over the whole core (``flow/imc_top/pdn.tcl``). The chip grid
must feed the straps along their length. The static drop limit of 3% per rail
is split between the levels, because their drops add. The split and the
worst drops measured by sign-off on the release 1.1 build are listed below.

==========  =======  ==========  =============================================  ============================
Level       Limit    Measured    Power taken                                    Run
==========  =======  ==========  =============================================  ============================
imc_lane    1.5%     0.37%       its own cells                                  sign-off ir check, VSS
imc_top     1.5%     0.78%       its cells, and each SRAM's Liberty power plus  sign-off ir check, VDD
                                 3 mW
==========  =======  ==========  =============================================  ============================

The block's drop is therefore the sum, 1.15% of the supply, and the chip
grid's own drop comes on top of it. Both ir checks pass. The power at the
sustained workload is 111.7 mW (sign-off on the release 1.1 build). It
rests on the SRAMs' typical-only Liberty views and is an estimate.


7 Hand-off views
================

``make views`` builds the views of both levels and collects them in
``build/handoff/LEVEL/`` (``flow/common/handoff.sh``), after ``make
signoff``, whose timing it reads. The Liberty and LEF views are written by
``flow/common/abstract.tcl`` from the routed database with its SPEF
(section 7.2). The constraints are handed over as one stand-alone SDC file
per level and mode (section 7.3), and ``build/handoff/manifest.csv`` lists
every file (section 7.4). ``flow/common/views.sh`` runs every step of
``make views`` even after one fails and fails at the end, so that a file
refused at one level still leaves the other level's views checked and
listed.


7.1 Files
---------

The views are listed below with what each was checked against on the
release 1.1 build. Views that rest on the SRAMs' typical-only models are
marked as estimates.

===============================  ========  ============  ==================================  ============================================
File                             Level     Mode, corner  Built by                            Checked against, run
===============================  ========  ============  ==================================  ============================================
``imc_top.gds``                  top       all           flow final stage, partition GDS     sign-off DRC and LVS, pass
                                                         merged in, SRAM cells empty
``imc_top.lef``                  top       all           ``write_abstract_lef`` in the func  not checked
                                                         slow session
``imc_top_func_slow.lib``        top       func, SS      ``write_timing_model``              not checked, estimate
``imc_top_func_fast.lib``        top       func, FF      ``write_timing_model``              not checked, estimate
``imc_top_func_typical.lib``     top       func, TT      ``write_timing_model``              not checked, estimate
``imc_top_shift_slow.lib``       top       shift, SS     ``write_timing_model``              not checked, estimate
``imc_top_shift_fast.lib``       top       shift, FF     ``write_timing_model``              not checked, estimate
``imc_top_shift_typical.lib``    top       shift, TT     ``write_timing_model``              not checked, estimate
``imc_top.v``                    top       all           flow final stage                    sign-off equivalence and gate simulation,
                                                                                             pass
``imc_top.spef``                 top       all           flow final stage, one extraction    read by sign-off timing, parasitics check
                                                         with the kit's RC rules             pass
``imc_top_func.sdc``             top       func          ``constraints/standalone.sh``       every endpoint against the committed SDC
                                                                                             at SS, TT and FF, and read back against
                                                                                             sign-off at SS and FF, pass (section 7.3)
``imc_top_shift.sdc``            top       shift         ``constraints/standalone.sh``       as the line above
``imc_lane.gds``                 lane      all           flow final stage                    sign-off DRC and LVS, pass, and the top's
                                                                                             DRC and LVS with it merged
``imc_lane.lef``                 lane      all           ``write_abstract_lef`` in the func  used to place and route the top, whose DRC
                                                         slow session                        and LVS pass
``imc_lane_func_slow.lib``       lane      func, SS      ``write_timing_model``              used by the top's flow and sign-off, and
                                                                                             compared with flat timing (section 9)
``imc_lane_func_fast.lib``       lane      func, FF      ``write_timing_model``              as the line above
``imc_lane_func_typical.lib``    lane      func, TT      ``write_timing_model``              used by the top's typical views only
``imc_lane_shift_slow.lib``      lane      shift, SS     ``write_timing_model``              not used and not checked
``imc_lane_shift_fast.lib``      lane      shift, FF     ``write_timing_model``              not used and not checked
``imc_lane_shift_typical.lib``   lane      shift, TT     ``write_timing_model``              not used and not checked
``imc_lane.v``                   lane      all           flow final stage                    sign-off equivalence and gate simulation,
                                                                                             pass
``imc_lane.spef``                lane      all           flow final stage, one extraction    read by sign-off timing, pass
``imc_lane_func.sdc``            lane      func          ``constraints/standalone.sh``       every endpoint against the committed SDC
                                                                                             at SS, TT and FF, and read back against
                                                                                             sign-off at SS and FF, pass (section 7.3)
``imc_lane_shift.sdc``           lane      shift         ``constraints/standalone.sh``       as the line above
===============================  ========  ============  ==================================  ============================================

Every input pin of each Liberty view carries ``max_transition`` of 320 ps, the
limit of the cells behind it (``VIEW_MAX_TRANSITION`` in the level's
``config.mk``), so that the next level's repair and sign-off hold the wires
into the pins to it. On the release 1.1 build no pin is over its transition
limit read flat at SS or FF, and at the SDC's 10 fF the outputs leave with
at most 91.1 ps at the top (``scan_out[7]``) and 145.6 ps at the partition
(``scan_out[1]``), both at SS. The partition also has flow views,
``imc_lane_flow_slow.lib`` and ``imc_lane_flow_fast.lib``: func with
``scan_en`` and ``test_mode`` free, as the top's flow constraints are, so
that they keep the hold checks at the scan inputs. Only the top's flow reads them; they are not handed off.

Every timing view of the top is an estimate, because the top's paths through
the SRAMs use the kit's single typical view, derated by 10% each way at every
corner. The top's timing views also rest on the partition's func views, in
both modes. The SRAM cells in the GDS are empty, because the kit's fakeram
macros are abstracts without layout, and the chip must merge the memories'
own layout in their place.


7.2 Constraints of the timing views
-----------------------------------

Each Liberty view is written in a session of its own with the Liberty of
one corner, from the committed SDC of its level read in one mode. The SDC
is read with ``SDC_VIEWS=1``, which leaves out ``set_driving_cell``,
because the model would count the driver's delay into every arc. Clocks
are propagated with a source latency of 0. The session does not mark the
clock tree as built, so the port budgets count from the clock edge at the
port and not from a reference register. The settings of each kind of view
are listed below.

==================================  =====  ==========================  ============  ============================
View                                Mode   ``scan_en``, ``test_mode``  Driving cell  Handed off
==================================  =====  ==========================  ============  ============================
``LEVEL_func_CORNER.lib``           func   0 by case analysis          none          yes
``LEVEL_shift_CORNER.lib``          shift  1, resets held at 1         none          yes
``imc_lane_flow_CORNER.lib``        func   free (``FLOW_SCAN_FREE``)   none          no, read by the top's flow
==================================  =====  ==========================  ============  ============================

The views therefore leave out the following, which the next level must
take from elsewhere:

* the driving cell at every input, which the next level's own driver
  replaces;
* the port budgets and every exception of the SDC, since a Liberty view
  holds arcs only, so the crossings, reset bounds and false paths inside a
  level are found in its stand-alone SDC (section 7.3);
* each arc's early delay (section 9);
* in func, every arc at the scan ports, which case analysis and the false
  paths of func remove;
* in shift, the paths of the registers behind clock gates. The views are
  written with the kit's Liberty, whose clock gates pass no rising edge
  while they are held open, so those registers get no clock edge in shift.
  Their number was not measured on the release 1.1 build, whose measure
  step read sign-off's Liberty and found every one of the partition's
  1,162 ``core_clk`` and 460 ``rx_clk`` registers clocked. Sign-off reads
  copies of the kit's files with the gates mended;
* the clock insertion beyond the level's pins (section 9).


7.3 Stand-alone constraints
---------------------------

The committed SDC of a level serves both modes. It reads its mode from
``SIGNOFF_MODE``, and it sources the sign-off helper that places each port
budget against the register clocked nearest the mean arrival of its clock
(``at_mean_arrival``), so neither chip integration nor another timer can
read it as it stands. ``make views`` hands over instead one file for each
level and mode, each of which holds one mode alone. The release 1.1 build
handed over all four files, listed below.

========================  =====  =====  ============================================
File                      Level  Mode   Test controls
========================  =====  =====  ============================================
``imc_top_func.sdc``      top    func   ``scan_en``, ``test_mode`` 0 by case analysis
``imc_top_shift.sdc``     top    shift  ``scan_en``, ``test_mode`` and resets 1
``imc_lane_func.sdc``     lane   func   ``scan_en``, ``test_mode`` 0 by case analysis
``imc_lane_shift.sdc``    lane   shift  ``scan_en``, ``test_mode`` and resets 1
========================  =====  =====  ============================================

``constraints/standalone.sh`` writes the files from the committed SDC and the
level's finished database, the ECO variant at the top and the base at the
partition, with the flow's SPEF and the Liberty that sign-off's own session
of each mode and corner read. Each mode is read as sign-off reads it, in one
openroad session per corner, with the driving cell kept and the test
controls held by case analysis. The file is the committed one evaluated:
conditions and loops are resolved, every value and object pattern is written
out, and each comment is kept above the commands that it heads. The call of
the helper becomes ``set_propagated_clock`` and a literal ``-reference_pin``
for each clock, with a comment table of that register's latency, midway
between its early and late arrivals, and the mean latency at SS, TT and FF.
The header names the generator, the commit, the committed SDC with its
sha256, and the database and SPEF with their dates and sha256. OpenSTA's
``write_sdc`` was not used, because it writes one command for each port and
pin and keeps no comment.

Sign-off reads one corner a session, and the committed file then chooses the
register nearest that corner's mean, which at both levels of the release 1.1
build differs between the corners. A stand-alone file holds one pin. A port
delay with a reference pin counts from the pin's late arrival for setup and
from its early arrival for hold, while ``at_mean_arrival`` ranks registers
by the midpoint of the two, so a register near a corner's choice in midpoint
can lie farther from it in early or late arrival. Where the corners chose
apart, the file therefore takes the register whose early and late arrivals
lie least far, at its worst corner, from those of each corner's own choice,
and lists the differences. The lane clocks of the top reach no register of
the top, so the committed file counts their budgets from the clock's edge at
its port, and so does the stand-alone one. The pins chosen are listed below,
with their latency from the clock port in ps.

=====  ==============  ==================================================  =====  =====  =====
Level  Clock           Reference pin                                       SS     TT     FF
=====  ==============  ==================================================  =====  =====  =====
top    ``core_clk``    ``u_estimator.correlations[88]$_DFFE_PP_/CLK``      429.1  320.2  256.7
top    ``hclk``        ``u_handshake.request_address[14]$_DFFE_PP_/CLK``   242.5  183.9  150.7
lane   ``core_clk``    ``u_fir.product_carry[191]$_DFF_P_/CLK``            175.3  129.2  103.0
lane   ``rx_clk``      ``u_buffer.g_word[14].stored[6]$_DFF_P_/CLK``       166.7  121.8  96.6
=====  ==============  ==================================================  =====  =====  =====

At the top the file's ``core_clk`` register differs from every corner's
own choice, and so does its ``hclk`` register. The choices of the corners
are listed below with the file's early and late arrival less those of the
corner's own register, in ps. The port paths of a clock time apart from
sign-off at a corner by the early difference in hold and by the late one in
setup, so the top's ``core_clk`` port paths time up to 2.76 ps apart from
sign-off (setup at SS).

============  ======  ==================================================  =====  =====
Clock         Corner  Register chosen by the corner                       Early  Late
============  ======  ==================================================  =====  =====
``core_clk``  SS      ``u_estimator.correlations[63]$_DFFE_PP_/CLK``      -2.36  -2.76
``core_clk``  TT      ``u_regs.offsets[108]$_SDFFE_PN0P_/CLK``            -1.25  +1.66
``core_clk``  FF      ``u_estimator.u_even.product[18]$_DFF_P_/CLK``      -0.42  +2.73
``hclk``      SS      ``u_handshake.request_address[9]$_DFFE_PP_/CLK``    -0.15  -0.21
``hclk``      TT      ``u_handshake.request_address[13]$_DFFE_PP_/CLK``   +0.23  +0.30
``hclk``      FF      ``u_handshake.request_address[13]$_DFFE_PP_/CLK``   +0.25  +0.32
============  ======  ==================================================  =====  =====

A negative early difference means that the file's launch edge comes
earlier than that of the corner's own register, so hold at an input reads
worse in the file than at sign-off. At the ``core_clk`` inputs it reads
2.36 ps worse at SS, 1.25 ps at TT and 0.42 ps at FF, and at the ``hclk``
inputs 0.15 ps worse at SS. At TT and FF the ``hclk`` differences are
positive, and hold at those inputs reads 0.23 and 0.25 ps better in the
file. At the partition both registers of the files also differ from every
corner's own choice, by at most 0.30 ps early or late, and the files list
these differences.

Before a file is kept, it is read alone in the sessions of the committed
file, and every endpoint must keep the slack that the committed file gave
it. The bound at a corner is 0.01 ps plus the largest early or late
difference listed for that corner: 2.77, 1.67 and 2.74 ps at SS, TT and FF
at the top, and 0.24, 0.31 and 0.23 ps at the partition. On the release
1.1 build the endpoints moved by up to the figures below, and the largest
moves equal the listed differences. The setup endpoints, 9,867 in func and
9,857 in shift at the top and 3,303 and 3,293 at the partition, add up to
sign-off's ``timed_endpoints`` of 19,724 and 6,596.

=====  =====  =====  ===============  =======  =======  =======
Level  Mode   Check  Endpoints moved  SS (ps)  TT (ps)  FF (ps)
=====  =====  =====  ===============  =======  =======  =======
top    func   setup  235 of 9,867     2.76     1.66     2.73
top    func   hold   228 of 9,786     2.36     1.25     0.42
top    shift  setup  244 of 9,857     2.76     1.66     2.73
top    shift  hold   241 of 9,807     2.36     1.25     0.42
lane   func   setup  200 of 3,303     0.23     0.30     0.13
lane   func   hold   200 of 3,276     0.22     0.28     0.22
lane   shift  setup  204 of 3,293     0.23     0.30     0.13
lane   shift  hold   204 of 3,279     0.22     0.28     0.22
=====  =====  =====  ===============  =======  =======  =======

``checks/handoff_sdc.sh`` then reads each file back in sta with the hand-off
netlist and SPEF, the Liberty of sign-off's session of that mode and corner
and, at the top, the partition's hand-off view in place of the file that
sign-off read, once the two are seen to be identical. It first requires
sign-off's report to list the database and the committed SDC named in the
file's header with the same sha256. It then compares the worst setup and
hold with sign-off's figures and, in each path group, the slacks of the
worst paths that sign-off listed, sorted, so that endpoints that trade
places still match. The tolerance is 3 ps, because sign-off times on its
own extraction, which adds via resistance, and the single reference pin
moves port paths by the differences above. The check fails on any file,
figure or path list that it cannot read and on any message while the SDC is
read.
``tests/test_handoff_sdc.py`` shows it failing in CI on a small partition
with a clock or a port budget taken out, and ``make test-views`` does the
same on a build's partition files (``tests/cases/handoff_sdc_*``). On the
release 1.1 build ``make views`` ran the read-back at both levels, with
HANDOFF_SDC PASS at each, and ``make test-views``, run on the same build
afterwards, passed its three tests. The figures are listed below, in ps.

=====  =====  ======  ===========  ===========  ==========  ==========  ===========
Level  Mode   Corner  Setup, file  Setup,       Hold, file  Hold,       Largest
                                   sign-off                 sign-off    listed path
                                                                        difference
=====  =====  ======  ===========  ===========  ==========  ==========  ===========
top    func   SS      12.8         12.8         8.4         8.6         0.2
top    func   FF      175.8        173.1        0.5         0.5         2.7
top    shift  SS      739.3        739.3        8.4         8.6         2.8
top    shift  FF      876.7        876.7        0.5         0.5         2.7
lane   func   SS      29.6         29.6         18.8        18.8        0.3
lane   func   FF      204.3        204.2        6.4         6.4         0.2
lane   shift  SS      29.6         29.6         18.8        18.8        0.3
lane   shift  FF      441.7        441.7        6.4         6.4         0.2
=====  =====  ======  ===========  ===========  ==========  ==========  ===========

At the top the ``core_clk`` setup paths carry the late difference of the
file's register. The worst func setup at FF reads 2.7 ps better from the
file, and the largest listed difference, 2.8 ps in the ``core_clk`` setup
paths of shift at SS, lies 0.2 ps inside the tolerance. The hold figures at SS
differ by the ``hclk`` register's early difference at an AHB-Lite input.

Another timer must read the kit's clock gates as sign-off mends them
(section 7.2). With the kit's files as they are, the registers behind the
gates go unclocked in shift. How far that moves the partition's worst
shift hold was not measured on the release 1.1 build.


7.4 Manifest
------------

``flow/common/manifest.sh`` writes ``build/handoff/manifest.csv`` at the end
of ``make views``, with one row for each file of both levels and the columns
below.

=========  ============================================================
Column     Content
=========  ============================================================
file       path under ``build/handoff/``
level      ``imc_lane`` or ``imc_top``
mode       ``func``, ``shift``, or ``all`` for GDS, LEF, netlist and SPEF
corner     SS, TT or FF for a Liberty view, otherwise ``all``
bytes      size
sha256     checksum
commit     the checkout's commit, marked ``+changes`` if it has uncommitted
           changes
date       the time at which the flow wrote the file, kept by the copy, or
           at which the SDC was written
=========  ============================================================

The commit is that of the checkout that ran ``make views``. Its views are of
that commit, because ``make views`` first runs every stage whose inputs
differ from those recorded in the stage's stamp. A file that failed its
read-back (``*.sdc.unverified``) is no view, so ``manifest.sh`` leaves it
out and names it. On the release 1.1 build ``make views`` found the inputs
of every stage unchanged and wrote the manifest with 24 files, the 12 of
each level with both SDC files, every row under commit ``790016120283``
without ``+changes``. The flow's files are dated 2026-12-25 23:27 to 23:29
UTC at the partition and 2026-12-26 00:39 to 00:45 UTC at the top, and the
four SDC files 01:14 to 01:17 UTC.

8 Spare cells
=============

The release 1.1 build carries 129 spare cells for a fix in metal alone: two
groups of five in each partition and four groups of twelve or thirteen at
the top, each beside the control unit that it serves (specification,
section 9.3). The places below are the lower left and upper right corners
of each group's cells, read from the final DEF of each level of that
build.

==========  =============  ================================  ======================
Level       Group          Place (um)                        Flops
==========  =============  ================================  ======================
imc_lane    ``eb``         6.26, 28.62 to 7.67, 28.89        none
imc_lane    ``coef_swap``  48.44, 68.58 to 50.06, 69.93      none
imc_top     ``deskew``     242.78, 81.81 to 247.54, 82.08    ``core_clk``
imc_top     ``regs``       256.23, 116.64 to 259.74, 117.99  ``core_clk``
imc_top     ``handshake``  182.68, 125.82 to 186.95, 126.36  ``core_clk``, ``hclk``
imc_top     ``estimator``  278.26, 131.76 to 282.15, 133.11  ``core_clk``
==========  =============  ================================  ======================

Every input of a group is on the net ``spare_<group>_low``, driven by the
group's ``spare_<group>_tie``, and every spare output is open. A fix moves
the inputs that it needs from that net to the logic and joins the outputs.
The spare gates, the tie cells and the tie nets carry dont_touch in the
database, and odb refuses to connect a pin to a dont_touch net, so a fix
must clear the flag of every spare and net that it changes, as release 1.2's
ECO script did. A top spare flop keeps its SI and SE on its chain, so a fix
that uses it changes neither the length nor the order of the chain. Its QN
already drives the next flop's SI, and the fix adds its own loads to that
net. The partitions carry no spare flop, so a fix that needs a new state bit
inside a partition cannot be made in metal.

The top's five spare flops sit on its chains, which count 1,705 flops on
each ``core_clk`` chain and 120 on the ``hclk`` chain (section 5). The
partition's chains hold no spare cell.

9 What was not checked
======================

On the release 1.1 build both levels pass sign-off and every project check,
and flat timing meets setup and hold in both modes at SS and FF. Its
hand-off views carry the transition limits at the partition's pins. The
items below were not checked, or were checked only in part, and each is
written down with its figure from that build, or with the note that the
build gave none.

* Every Liberty view gives one delay per clocked output arc, the late one,
  and timing at the next level reads it for hold as well. The view stage
  writes beside each view the least ratio of early to late arrival at the
  output drivers, which is not handed off. On the release 1.1 build it is
  0.9346 (SS) and 0.9426 (FF) for the partition, at ``lane_valid``, and
  0.9625 (SS, at ``hrdata[14]``) and 0.9643 (FF, at ``hrdata[12]``) for
  the top. The top's repair derates the partition's arcs by the smaller of
  its two ratios. Hold at chip level on the top's outputs, read from its
  views without such a derate, is optimistic.
* The top's Liberty leaves flat paths out. Its shift views carry no setup or
  hold arc on ``scan_in[15:0]``, because the top is timed with the partition's
  func view in both modes, and none on ``scan_in[18]`` and ``scan_out[18]``.
  These paths were timed only flat by the project's checks, in ``shift``
  (section 5).
* The top's Liberty states the clock insertion only to the partitions' pins,
  while the flops inside lie up to 186.6 ps (``rx<n>_clk``) and 497.5 ps
  (``core_clk``) from the top's pins at SS on the release 1.1 build
  (section 2.1). The view figures were not read against these. Clock
  balancing at chip level should use the flat figures.
* No run compares the top's Liberty or LEF views with the routed database,
  and no run uses the partition's shift views.
* The views read the kit's Liberty as it is, whose clock gates pass no
  rising edge while they are held open, so the shift views leave out the
  paths of the registers behind the gates (section 7.2). The project's flat
  timing check holds the SE pins of the scan flops instead of ``scan_en``
  (16,442 at the top and 1,614 in the partition on the release 1.1 build)
  and times those registers. It still leaves 240 endpoints of the top and
  23 of the partition without a timing check in ``shift``. The shift views
  were not examined for the paths that they leave out.
* The stand-alone SDC files are compared with sign-off at SS and FF. At TT
  they are compared only with the committed file, in the sessions of
  ``constraints/standalone.sh``. The top's files name one register for
  every corner, so their ``core_clk`` port paths time up to 2.76 ps apart
  from sign-off, and the read-back's largest listed difference at the top
  came within 0.2 ps of its 3 ps tolerance (section 7.3).
* On the release 1.1 build the top's output ``scan_out[16]`` sits on the
  net ``net2`` and the partition's ``scan_out[0]`` on ``net1``, the nets
  that their port buffers drive. The GDS carries these net names as the
  property of the pin shapes and the port names as their text labels, and
  the netlist joins port and net by an assign.
* The ``hclk`` insertion is given only as the sign-off's mean arrival; the
  project's clock tree check does not measure ``hclk``.
* The deskew simulation passed on the RTL of commit ``7900161`` and on the
  routed netlists of both levels of the release 1.1 build, with 9 core
  cycles from the deskew buffer to the output after each of 20 resets. The
  netlist run has no wire or gate delay and 5 ps on every flop and SRAM
  output, so it checks function and not timing, and its reset synchronizer
  checks ran on the RTL only.
* On the release 1.1 build no fix had been made with the spare cells, so no
  metal-only change had been routed, extracted or signed off. Release 1.2 is
  the first such change (section 10).


10 Release 1.2
==============

Release 1.2 changes one behaviour of the top and is made in metal alone on
release 1.1's routed top. It is signed off at commit ``379b860``, from one
``make signoff`` of that commit in which all three levels passed, with the
ECO level's release run of sign-off passing all 31 checks
(``runs/release_1_2.rst``, section 4). Everything else that these notes give
holds for both releases. Release 1.2 is rebuilt by ``make signoff`` in a
checkout of commit ``379b860``, which builds release 1.1's top and then the
ECO level ``imc_top_eco1`` on its database, with the patches under
``eco/eco1/`` applied to a copy of the RTL, model and testbench. The later
commits hold neither the patches nor that level, and build release 1.3
(section 11).

10.1 Behaviour
--------------

``acq_valid`` is 0 from every core reset until the first coefficient swap
that the banks apply after it, and rises with the first ``acq_data`` word
filtered with the new set, at the edge where ``STATUS.SWAP_BUSY`` falls
(specification, section 5.5). A swap that a record cancels at the banks does
not count, and a host reset alone leaves the flag as it is. ``acq_data``,
``acq_overrange`` and the latency are unchanged. The bring-up order of
section 4 already swaps a set before the first record, so it is unchanged,
and ``acq_valid`` rises once the lanes are aligned in step 6. The estimator
samples the registered ``acq_valid``, so after a core reset it waits for
that first swap: a system that relies on the estimator alone must load and
swap a set of its own after every core reset.

10.2 Layout
-----------

The change uses five spare cells of the top's deskew group (section 8): the
``core_clk`` spare flop holds the new state bit, and two inverters, the
AOI21 and a NOR2 form its next state and the new term of the ``acq_valid``
register. No cell was added, removed, moved or resized, and the partition is
untouched. The changed nets were routed with every other net of the top held
as it was, so the clock trees and every other wire keep release 1.1's shapes.
The masks that change and the figures before and after are listed below.

=================================  ==========================================  ==========================
Item                               Release 1.1                                 Release 1.2
=================================  ==========================================  ==========================
Cells                              as placed                                   none added, removed, moved
                                                                               or resized
Base layers and fill               as drawn                                    unchanged
Signal wiring, M1 to M4, V1 to V3  as routed                                   9 nets routed again, 4 of
                                                                               them new
Wiring from V4 and M5 up           as routed                                   unchanged
Core clock arrival, top registers  SS and FF as routed                         within 0.13 ps (SS) and
                                                                               0.09 ps (FF)
Worst hold at FF                   +0.54 ps, enable of ``g_phase[0]``'s SRAM   +0.54 ps, the same path
Worst setup at SS                  +12.84 ps                                   +12.84 ps, the same path
``acq_valid`` register D           setup +382.9 ps, hold +87.8 ps              setup +336.3 ps, hold
                                                                               +37.6 ps
Spare flop D                       tied low                                    setup +427.4 ps, hold
                                                                               +28.7 ps
``acq_valid`` port                 setup +135.4 ps, hold +67.6 ps              +135.2 ps, +67.6 ps
``acq_record_active`` capture      setup +51.5 ps, hold +52.7 ps               +51.7 ps, +52.7 ps
=================================  ==========================================  ==========================


10.3 Views
----------

At commit ``379b860``, ``make views`` hands the top over from the ECO level's
database and the partition as in release 1.1. On the release 1.2 build the
manifest lists 24 files and marks each against release 1.1's hand-off by
content, as below (``runs/release_1_2/handoff_views.txt``).

================================  =========================================================
Files                             Against release 1.1
================================  =========================================================
the partition's 12 files          unchanged
``imc_top.lef``                   unchanged, since pins, outline and obstructions are kept
``imc_top.gds``                   changed, metal and vias M1 to M4 only
``imc_top.v``, ``imc_top.spef``   changed, the spare cells' new connections and their wires
six Liberty views of the top      changed, arc values by a few femtoseconds from the new wires
both stand-alone SDC files        changed: database named, and another reference register for
                                  ``core_clk``, whose arrivals moved by 0.13 ps at most
================================  =========================================================

Both of the top's stand-alone SDC files were written and read back against
the ECO level's sign-off at SS and FF, within 0.3 ps of its worst setup and
hold in each mode, and no endpoint of the committed SDC moved by more than
0.54 ps. The masks to change are those of M1 to M4 and V1 to V3 of the top.
A chip database that holds release 1.1's top takes release 1.2 as a new GDS,
netlist, SPEF and timing views of ``imc_top``, with the same LEF.


11 Release 1.3
==============

Release 1.3 keeps release 1.2's behaviour and every target of the
specification, and lowers the power of the top. Its RTL holds release 1.2's
change of ``acq_valid`` itself (specification, section 5.5) and gates the
clocks of the ten SRAMs and of three register groups of the top
(specification, section 10.2). The top is synthesized, placed, clocked and
routed anew around release 1.1's partition, and ``make signoff`` on the
release's commit builds and signs off both levels. The figures below are
those of the release 1.3 build (record "Release 1.3: power recovery at the
top", section 4).

11.1 Ports and behaviour
------------------------

Nothing changes at the pins. The ports' functions, the register map, the
bring-up order of section 4, the port budgets, the minimum reset lengths and
the latency are those of release 1.2. The SRAM clock gates are not seen at
any port (interface, section 6). The deskew simulation passes on the
release's RTL and on the routed netlists of both levels of the release
build, with 9 core cycles from the deskew buffer to the output after each
of 20 resets, as in release 1.1; what the netlist run leaves out is in
section 9.

11.2 Layout, clocks and power
-----------------------------

The top's floorplan is derived by the same scripts as in release 1.1, with
the same layers, pin edges and supply straps. Its outline and pin positions
came out as release 1.1's (the top's LEF is unchanged), and its cells,
clock tree and wires are new. The core clock reaches
the top's registers and SRAM pins and the partitions' registers within
465.1 to 528.3 ps at SS (skew 63.3 ps) and 269.6 to 329.2 ps at FF (skew
59.6 ps). The core clock arrival that sign-off gives for the port
budgets (section 2.2) is 458.9 ps at SS, 341.8 ps at TT and 273.8 ps at FF,
so the receiver's clock must be matched to the new arrival, which the
top's stand-alone SDC files name. Hold at FF at the top is +5.1 ps,
against its goal of at least +3 ps (specification, section 10.1).

The SRAM clocks are gated. Each SRAM is clocked through a clock gate beside
its clock pin, enabled by the registered access enable that drives the
macro's ``ce_in``, so the SRAM's clock pin receives an edge only in the
cycles in which that SRAM is accessed. The SRAM clock pins are leaves of
the balanced core tree like the registers. In ``shift`` an SRAM is clocked
whenever the scan flop that holds its access enable holds 1, as in release
1.2 (specification, section 11).

The power of the top changes. At the sustained workload the top takes
85.7 mW, against its goal of at most 90.0 mW and the 111.7 mW of release
1.2 (sign-off of each release build). Most of the saving is at the SRAMs'
clock pins, whose edges now follow their accesses. The table by unit and
by SRAM is in the record of the release. The static drop is 0.73% at the
top and 0.37% in the partition. The spare groups
of the top are placed anew and none of them is used. Their places are read
from that build's final DEF.

11.3 Views
----------

The hand-off files of release 1.3 are listed below against release 1.2's.

================================  ============================================================
Files                             Against release 1.2
================================  ============================================================
the partition's 12 files          unchanged, release 1.1's GDS and views
``imc_top.gds``                   new on every mask layer of the top, base layers included,
                                  with release 1.1's partition GDS inside
``imc_top.lef``                   unchanged, byte for byte, since the floorplan scripts give
                                  the same outline and pin positions
``imc_top.v``, ``imc_top.spef``   new netlist and parasitics
six Liberty views of the top      new timing models, with new clock insertion and arcs
both stand-alone SDC files        new, with the reference registers of the new tree
================================  ============================================================

A chip database that holds release 1.2's top takes release 1.3 as a new
database of ``imc_top`` with all of its views. Every mask layer of the top
changes, because the top is a new implementation whose cells and wires are
all new, and the chip's timing models of the top must be replaced with it.
The top's LEF and the partition's 12 files, its GDS among them, are
release 1.1's, unchanged, and stay in place. The manifest of the release
1.3 build marks every file against release 1.1's hand-off, which release
1.2's shared in these 13 files (``runs/release_1_3/handoff_views.txt``).

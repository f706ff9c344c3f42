Release 1.3: power recovery at the top
======================================

Release 1.3 is a new implementation of the top that keeps release 1.2's
function and release 1.1's partition and recovers the power that the
record "Release 1.2: power at the workload" traces to its causes. The
SRAMs' clock pins took 26.9 of the top's 111.7 mW while the core clock
reached them in every cycle, and the workload accesses a coefficient SRAM
in 47 of 4,612 cycles. Times are UTC on 2026-12-26, with 8 threads a flow
step. Excerpts of the release build are in ``runs/release_1_3/``.


1 The change
------------

1.1 RTL
~~~~~~~

Release 1.2's set-in-use bit and its term at the ``acq_valid`` register are
part of ``rtl/`` and ``model/`` (``cdb52db``), and ``tb/`` is release 1.2's
patched bench with its twelve runs. The clock gates below are added, each
through the ``clock_gate`` wrapper. The RTL freeze was lifted for them on
the power table of release 1.2 (specification, section 13).

=================================  ==========  ==========================================  ============
Gate                               Flops       Enable                                      Test input
=================================  ==========  ==========================================  ============
``u_clock_gate`` of each SRAM      SRAM pin    the registered access enable on ``ce_in``   tied low
``u_regs.u_config_gate``           42          a control-field write, or the reset         ``scan_en``
``u_regs.u_offsets_gate``          128         an offset write or a step, or the reset     ``scan_en``
``u_estimator.u_counters_gate``    32          a step done or cancelled, or the reset      ``scan_en``
=================================  ==========  ==========================================  ============

The three register groups are the top's own groups whose synchronous reset
overrides their load enable, so that synthesis leaves them ungated. Each
loads in 12 to 15 of 1,000 workload cycles, against 1,000 clock edges in
release 1.2 (``runs/release_1_3/register_loads.txt``). The groups that load
in every cycle (deskew, broadcast, slice pipeline and output registers,
1,775 flops) stay ungated, and the 24 groups that synthesis gates are
unchanged.

1.2 Flow
~~~~~~~~

The flow of the top keeps its steps, with the changes below.

* Scan insertion leaves each SRAM gate's SE low (``flow/common/scan.tcl``).
* Before the clock tree is built, each SRAM gate becomes the kit's
  strongest gate (``ICGx8DC_ASAP7_75t_R``, ``SRAM_CLOCK_GATE``) and its clock
  pin is taken off the tree. After the tree is built, it is fed from the net
  above the leaf buffer nearest its SRAM and placed at the SRAM's clock pin,
  so that the balance treats the SRAM pin as a leaf
  (``flow/imc_top/pre_cts.tcl``, ``post_cts.tcl``).
* The register tree's nets that drive only buffers and gates take the
  partition trunk's wide wires on M4, M6 and M7 (section 2).
* The balance measures the register tree on the kit's layer values less
  36 ps, in place of values fitted to release 1.1's extraction (section 2),
  each pass on a new global route of the whole die (section 2.1).
* A load further than 90 um from its driver on the core tree is reached
  through repeaters (``CLOCK_REACH_UM``, section 2.1).
* The ECO stage's clock pass slows an early leaf group's chain of single
  buffers with its driver, as it sped up a late group's.
* The ECO stage repairs hold to 5 ps (``ECO_HOLD_TARGET_PS``), for the top's
  goal of +3 ps at FF.
* The eco1 stage and release 1.2's patches leave the flow. Release 1.2
  rebuilds from its commit.


2 Trial tops
------------

Two trial tops were routed from one placement of the release 1.3 RTL, on
release 1.1's partition views, before the release build. The table gives
their core clock tree before the ECO stage (project clock tree check,
late latencies).

=======  =================================  ===============  ================  ==============  ============
Trial    Clock tree step                    Balance (ps)     Routed skew SS    Routed skew FF  Routed hold
=======  =================================  ===============  ================  ==============  ============
1        as release 1.2                     426.7 to 457.7   113.7 ps          98.9 ps         -11.2 ps
2        wide wires on 37 upper nets        409.0 to 469.0   99.5 ps           89.7 ps         -18.2 ps
=======  =================================  ===============  ================  ==============  ============

On trial 1 the latest registers were those behind two of synthesis's
clock gates in ``u_regs`` and ``u_estimator`` (533.5 ps at SS). Their path
runs through one net of the tree's first level, which reaches buffers up
to 138 um from its ``BUFx8`` driver and was routed mostly on M3 and M4:

.. code-block:: text

     8   54.1   83.8   40.7  186.8 ^ clkbuf_1_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
               267.7   86.3  273.1 ^ clkbalance_163/A (BUFx4_ASAP7_75t_L)

The balance had put those registers within its window on the global
route's estimate. With wide wires on the tree's upper nets (trial 2) the
same net carried 60.6 ps of wire delay and 191 ps of transition, and the
skew came down to 99.5 ps, still over the target. On trial 2's routed
database the global route was run again and every top sink (3,445,
registers and SRAM pins) was timed on its estimate and on the extraction:

===================================  ===========  ==================  ==========  ==========
Layer values of the estimate         Mean error   Standard deviation  Min         Max
===================================  ===========  ==================  ==========  ==========
fitted to release 1.1 (balance)      +0.8 ps      11.3 ps             -37.2 ps    +18.3 ps
kit                                  +36.3 ps     9.1 ps              +4.7 ps     +62.2 ps
===================================  ===========  ==================  ==========  ==========

The fitted values read the long first-level nets up to 37 ps early, while
the kit's values read every sink late by about the same amount, as they
had by 38 ps on release 1.1's build. The balance therefore now measures
the register tree on the kit's values less 36 ps, and the partition pins
on the kit's values as before. From the same placement its balance ends at
422.8 to 459.3 ps. That step was not routed before the release build, which
is its first routed test.

Trial 1's ECO stage brought hold to +0.8 ps with flavour swaps and then
added ten hold buffers to reach the 5 ps target. Its route of their nets
was stopped during the first pass, to free memory for trial 2. Trial 2's
ECO stage left hold at -4.1 ps after 227 flavour swaps and added 32 hold
buffers. The first try of their route stopped at a pin without access
(``u_reset_host_hclk.stage3``), and the second had 967 markers after its
first pass when it was stopped, at 18:10, to free memory for the release
build. The buffer step has therefore still not finished a route on any
top.

2.1 Clock tree steps from one placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release build (section 4.2) routed the tree of section 2's
balance at 113.6 ps of skew at SS. On a later machine the partition and the
top's placement were built again from ``01b4e43`` in an empty ``build/``
(19:53 to 20:33), and five clock tree steps were run from that placement.
Each was judged on a new global route of its database at SS, made apart
from the flow (``global_route -congestion_iterations 30``), on which every
core clock sink was timed with the kit's layer values, and again with every
layer given M3's values and then M5's. Registers and SRAM pins are given
less the balance's 36 ps, partitions at their pin plus the view's
insertion, as the balance reads them.

=====  ==========================================  ==============  ================  ===============  ===========
Step   Change against the flow of ``01b4e43``      Balance (ps)    New route (ps)    M3 against M5    Repeaters
=====  ==========================================  ==============  ================  ===============  ===========
0      none                                        422.8 to 459.3  417.7 to 492.4    up to 59.0 ps    0
A      repeaters beyond 45 um                      582.8 to 616.8  see below         up to 25.2 ps    135
B      builder's buffer distance 60 um             stopped         -                 -                0
C      builder's clock wires on M3's values        stopped         -                 -                0
D      repeaters beyond 90 um                      464.9 to 521.2  451.9 to 522.0    up to 39.7 ps    12
=====  ==========================================  ==============  ================  ===============  ===========

Step 0 repeats the first release build's balance to the picosecond, yet a
new route of its database reads the latest registers 33 ps later than the
balance's own route, which kept the nets of its first pass and routed only
the changed ones in the three passes after it. That difference, and not
the layers alone, left the routed tree over its target: the latest sinks
of the new route (``g_phase[2].u_slice``, 528.4 ps before the offset) lie
within 5 ps of the first release build's routed latest (533.2 ps). Its
longest net of the tree reached 138.2 um before the balance and the
``g_phase[7]`` slice's registers moved by 57 ps between all-M3 and all-M5
wires.

Repeaters at 45 um (step A) cut that sensitivity to 25 ps, but 60 chains
put the top's registers at 481.5 ps before the balance, against 385.1 ps,
and the balanced tree went past the 600 ps insertion limit (its new route
read every sink, before the offset, at 608.0 to 689.2 ps). Steps B and C
left the tree to the builder: B shortened its longest net to 115.7 um,
and both stopped in the balance's incremental global route (GRT-0228 and
GRT-0116). Repeaters at 90 um (step D) reached the six loads beyond it
through twelve buffers, left the registers at 384.3 ps before the balance
and cut the sensitivity to 39.7 ps.

The release build takes step D and measures each pass of the balance on a
new global route of the whole die, as the route stage makes one. Its five
passes read:

=====  ================  =====================
Pass   Sinks (ps)        Buffers added
=====  ================  =====================
1      250.9 to 498.7    256 at 139 points
2      439.4 to 506.0    106 at 106 points
3      452.8 to 505.9    26 at 26 points
4      441.7 to 531.3    7 at 7 points
5      468.3 to 520.6    none
=====  ================  =====================

A new route moves single sinks by up to 25 ps after as few as 26 added
buffers (passes 3 and 4), so each pass measures one sample of a route
that is not stable under small changes. A new route of the stage's final
database, after its repair, read 447.3 to 525.8 ps (78.5 ps). The balance
leaves the rest to the ECO stage's clock pass on the routed parasitics,
which now also slows an early group's chain of balance buffers.


3 SRAM clock pins
-----------------

The table gives each SRAM clock pin's late arrival of ``core_clk`` at SS
and FF on release 1.2's routed top (project clock tree check on the
release 1.2 build's ``eco1`` database) and on trial 2 before its ECO. In
release 1.2 a buffer fed each SRAM pin. In release 1.3 its gate does, and
the pins are leaves of the tree's skew.

==================================================  ========  ========  ========  ========
SRAM clock pin                                      1.2 SS    1.2 FF    T2 SS     T2 FF
==================================================  ========  ========  ========  ========
``g_phase[0].u_slice.u_sram.u_ram``                 465.8     273.8     431.4     258.9
``g_phase[1].u_slice.u_sram.u_ram``                 461.3     269.9     424.6     252.9
``g_phase[2].u_slice.u_sram.u_ram``                 465.7     273.8     469.4     287.6
``g_phase[3].u_slice.u_sram.u_ram``                 467.1     274.2     430.4     257.3
``g_phase[4].u_slice.u_sram.u_ram``                 457.8     280.5     427.0     258.8
``g_phase[5].u_slice.u_sram.u_ram``                 469.0     290.2     424.2     256.4
``g_phase[6].u_slice.u_sram.u_ram``                 449.9     266.0     435.7     261.7
``g_phase[7].u_slice.u_sram.u_ram``                 471.8     282.1     455.1     279.2
``u_estimator.u_decimator.g_block[0]...u_ram``      453.2     276.6     435.0     266.4
``u_estimator.u_decimator.g_block[1]...u_ram``      452.1     275.7     434.8     266.2
==================================================  ========  ========  ========  ========

All figures are in ps from the ``core_clk`` pin. The release build's
figures follow in section 4.


4 Release build
---------------

Release 1.3 is built by one ``make signoff`` of ``f99f281`` in a clean
clone with an empty ``build/``, on 2026-12-27 from 02:10 to 06:13 UTC,
with 8 threads a flow step. Every stage ran in it: the partition from
02:10 to 02:42, the top's synthesis to placement from 02:42 to 03:03, its
clock tree step to 03:13, its route to 04:59 (0 router markers), its final
stage to 05:07 and its ECO stage to 05:25. Each level's sign-off and
project checks ran in that ``make`` (``runs/release_1_3/levels_signoff.txt``,
``*_checks.txt``). The partition's ``--release`` run followed its sign-off
(02:58 to 03:12, beside the top's route), and the top's followed the
``make`` (06:13 to 06:44, ``*_release.txt``).

============  ========================  ====================  ========================
Level         ``make signoff``          Project checks        ``--release``
============  ========================  ====================  ========================
``imc_lane``  SIGNOFF PASS, 28 passed   11 passed, 0 failed   SIGNOFF PASS, 28 passed
``imc_top``   SIGNOFF PASS, 30 passed   11 passed, 0 failed   SIGNOFF PASS, 30 passed
============  ========================  ====================  ========================

The databases are bit for bit those of the second release build
(section 4.3): the routed netlists of both levels and the top's routed and
ECO netlists have the same SHA-256 (partition ``50a27998``, top before the
ECO ``e6cd1749``, after it ``9fd6cfb0``), and the ECO stage and the clock
tree check gave the same lines. The figures below are those of this build,
and equal the second build's. The partition rebuilt as release 1.1's,
with the same sign-off figures (setup +29.6 ps, hold +6.4 ps, 5.26 mW).

The top's clock tree step took 10 minutes, its route 106 minutes (0 router
markers), its final stage 8 minutes and its ECO stage 17 minutes. Before the ECO the routed top had -14.2 ps of setup and
-4.6 ps of hold on the flow's own timing, with its leaf groups from 457.0
to 531.5 ps. The ECO's clock pass took them to 466.1 to 528.3 ps, and 421
flavour swaps in all (clock buffers, the balance's chains and data cells)
left +8.0 ps of setup and +5.1 ps of hold with no pin over the transition
limit, so the stage added no cell and routed no net again.

The project's clock tree check of the final top gives, at SS and FF
(``runs/release_1_3/clock_tree_release_build_slow.txt``, ``_fast.txt``):

==========================  ================  ================  =================
``core_clk``                SS                FF                Limit
==========================  ================  ================  =================
Sinks (registers, SRAMs)    12,721            12,721            -
Insertion                   528.3 ps          329.2 ps          600 ps
Skew across the hierarchy   63.3 ps           59.6 ps           85 ps (target)
Skew in a partition         19.1 to 19.2 ps   13.6 ps           80 ps
``rx_clk`` insertion, skew  186.6, 17.0 ps    see excerpt       350, 80 ps
==========================  ================  ================  =================

The SRAM clock pins arrive as below, late, in ps from the ``core_clk``
pin (same excerpts).

==================================================  ========  ========
SRAM clock pin                                      SS        FF
==================================================  ========  ========
``g_phase[0].u_slice.u_sram.u_ram``                 485.1     292.0
``g_phase[1].u_slice.u_sram.u_ram``                 475.9     282.7
``g_phase[2].u_slice.u_sram.u_ram``                 484.1     290.5
``g_phase[3].u_slice.u_sram.u_ram``                 487.9     290.6
``g_phase[4].u_slice.u_sram.u_ram``                 485.5     296.6
``g_phase[5].u_slice.u_sram.u_ram``                 474.6     286.6
``g_phase[6].u_slice.u_sram.u_ram``                 475.0     283.4
``g_phase[7].u_slice.u_sram.u_ram``                 485.2     293.3
``u_estimator.u_decimator.g_block[0]...u_ram``      484.4     305.9
``u_estimator.u_decimator.g_block[1]...u_ram``      483.5     304.9
==================================================  ========  ========

The top's sign-off gives the figures below (``report.json`` of the
release build's ``make signoff``; the second build's are equal).

=================================  ================  ====================================
Figure                             Release build     Target or limit
=================================  ================  ====================================
Setup slack, SS                    +8.0 ps           not negative
Hold slack, FF (SS, TT)            +5.1 ps (+9.9,    at least +3 ps (goal)
                                   +6.9 ps)
Power at the workload              85.69 mW          at most 90.0 mW (goal)
Clock slew at TT                   45.2 ps           55 ps (target), 60 ps
Port skew at port registers        21.4 ps           50 ps
Static drop                        0.73%             1.5%
Utilization                        52.43%            51.0 to under 52.5%
Placed cells, top's own            38,866            -
DRC                                0 violations      clean
=================================  ================  ====================================


On the same build, the Gray pointer report passes at SS and FF (latest read bit
623.8 ps, spread up to 32.6 ps, ``runs/release_1_3/gray_pointer_report.txt``), and ``make
pictures`` drew both pictures byte for byte as committed
(``runs/imc_top_layout.png``). ``make views`` (06:13 to 06:25) read both
stand-alone SDC files back against sign-off (HANDOFF_SDC PASS at both
levels), and its manifest marks the partition's 12 files and the top's LEF
unchanged against release 1.1's hand-off, as release 1.2's did, and the
top's GDS, netlist, SPEF, six Liberty views and two SDC files changed;
``make test-views`` passed its 3 tests (``runs/release_1_3/handoff_views.txt``).
The deskew simulation of the RTL passes with 9 cycles after each of its
20 resets (``runs/release_1_3/deskew_seed1.txt``). The deskew simulation
of the routed netlists passes with 9 cycles after each of its 20 resets,
11,374 output vectors checked and the same skews, phases and latencies as
the RTL's run (``runs/release_1_3/deskew_netlist_seed1.txt``). It ran from
05:25, once the top's ECO stage had ended, beside the top's sign-off and
project checks: its build took 23 minutes and its run 2,376 s, given
``DESKEW_TIME_LIMIT=5400`` on the command line.

On the second release build (section 4.3) it had timed out twice at the
former limit of 30 minutes (23:48 and 00:42), beside sign-off runs at a
load of about 30, and a third run, begun at 01:13, was ended unfinished
with that session. Run on that build's netlists, which are the same
files, beside this build's first flow stages alone (load 8 to 12), it
passed in 2,071 s on 2026-12-27 from 02:33 (log only, no record). The
limit is an end to a hung run, and was set at 30 minutes when release
1.2's netlists ran in 614 s; it is 90 minutes from ``85e04c4``. Why release
1.3's top simulates three to four times slower is not traced; its gated
clocks are the likely cause, unproven.

CI (``bash .ci/run`` in a clean clone with an empty HOME) passed on
``3458488``, the commit that records this build: 13 passed, 0 failed in
1,260 s (``runs/release_1_3/ci.txt``). ``tb/`` equals the locked bench.


4.1 Power
~~~~~~~~~

The project's power report (``checks/power_report.sh build eco`` with its
comparison against sign-off, 06:13 to 06:42, 1,734 s) ran the workload on
the release build's final top, with 16 of 133,012 pins unannotated, and
passed: its total is 85.711 mW against sign-off's 85.686 mW
(``runs/release_1_3/power_tables.txt``). On the second release build its
table step had failed, because the second ``make signoff`` there had
emptied the partition's sign-off folder that it reads, and was run again
by hand; this run needed no step by hand. The table sets the
build against release 1.2's build (record "Release 1.2: power at the
workload") and the first release build's routed top before its ECO
(section 4.2). All figures are in mW at TT.

==========================================  =============  ==============  =============
Part                                        Release 1.2    First build,    Release 1.3
                                                           before ECO
==========================================  =============  ==============  =============
Eight partitions, own runs                  42.081         42.081          42.081
Coefficient SRAM clock pin, each            2.690          0.029           0.029
Block SRAM clock pins, 0 and 1              2.690, 2.690   0.598, 0.450    0.598, 0.450
Ten SRAMs, other pins and leakage           1.332          1.296           1.296
Ten SRAMs, the limits' 3 mW each            30.000         30.000          30.000
Top's clock tree                            4.493          4.247           4.381
``u_estimator``                             3.575          3.460           3.493
``u_deskew``                                1.233          1.213           1.229
``g_phase`` slices                          0.918          0.874           0.924
``u_acq``                                   0.450          0.463           0.461
``u_regs``                                  0.322          0.118           0.118
``u_loader``, ``u_swap``, AHB, others       0.439          0.436           0.453
Total                                       111.744        85.464          85.711
Sign-off                                    111.718        -               85.686
==========================================  =============  ==============  =============

The SRAM clock pins fall from 26.90 to 1.28 mW, as their edges fall to the
access cycles (47 of 4,612 at a coefficient SRAM), and the gated control
fields and offsets take ``u_regs`` from 0.322 to 0.118 mW. The top takes
85.69 mW at sign-off, 23.3% below release 1.2 and under the 90.0 mW goal.
The clock tree takes 0.13 mW more than the first build's, for its twelve
repeaters and its balance buffers. The partition is release 1.1's, and its
5.26 mW is left as it is, since this release changes the top alone.


4.2 First release build
~~~~~~~~~~~~~~~~~~~~~~~


The first release build was one ``make signoff`` in a clean clone of ``a6f6c8a``
with an empty ``build/``, started at 17:18. The partition was rebuilt and
signed off again (SIGNOFF PASS, 28 passed, setup +29.6 ps, hold +6.4 ps,
5.26 mW, as in release 1.1). The top's route ended at 19:07 with no
router marker, and its balance had ended at 422.8 to 459.3 ps, as from the
same placement before. The routed tree before the ECO stage misses the
skew target and the specification's limit at SS:

==========================  ==========  ==========  ==========  ==========
Routed top before the ECO   Top group   Skew SS     Skew FF     Hold
==========================  ==========  ==========  ==========  ==========
Release build               419.5 to    113.6 ps    98.9 ps     -22.6 ps
                            533.2 ps
==========================  ==========  ==========  ==========  ==========

Its latest registers were again ``u_estimator.gain_signs`` and
``time_signs`` behind a gate of synthesis (533.2 ps at SS), as on trial 1,
so neither the wide wires nor the balance on the kit's values moved them.
The measure that section 2 derived from trial 2's database did not carry
over to this tree. The ECO stage's clock pass brought the leaf groups from
420.1 to 533.2 ps to 427.6 to 530.1 ps. Its flavour swaps left hold at
-8.5 ps (setup -31.5 ps before them), and it added 24 hold buffers and
began the route of their 48 nets at 19:20. The buffer step's route was stopped unfinished when that
machine was replaced, so that build has no sign-off of the top.

The SRAM clock pins of that build before its ECO arrived as below
(ps from the ``core_clk`` pin, late).

==================================================  ========  ========
SRAM clock pin                                      SS        FF
==================================================  ========  ========
``g_phase[0].u_slice.u_sram.u_ram``                 436.9     261.7
``g_phase[1].u_slice.u_sram.u_ram``                 430.1     255.7
``g_phase[2].u_slice.u_sram.u_ram``                 447.0     270.0
``g_phase[3].u_slice.u_sram.u_ram``                 437.8     263.1
``g_phase[4].u_slice.u_sram.u_ram``                 459.5     279.6
``g_phase[5].u_slice.u_sram.u_ram``                 449.1     270.2
``g_phase[6].u_slice.u_sram.u_ram``                 461.9     277.6
``g_phase[7].u_slice.u_sram.u_ram``                 452.3     283.3
``u_estimator.u_decimator.g_block[0]...u_ram``      461.5     281.7
``u_estimator.u_decimator.g_block[1]...u_ram``      461.5     281.7
==================================================  ========  ========



The project's power report (``checks/power_report.sh`` at ``9ab2668``,
19:22 to 19:34, 749 s) ran the workload on that build's routed top
before its ECO stage, with 16 of 132,250 pins unannotated. The table sets
it against release 1.2's build (record "Release 1.2: power at the
workload"). All figures are in mW at TT.

==========================================  =============  =============
Part                                        Release 1.2    Release 1.3
==========================================  =============  =============
Eight partitions, own runs                  42.081         42.081
Coefficient SRAM clock pin, each            2.690          0.029
Block SRAM clock pins, 0 and 1              2.690, 2.690   0.598, 0.450
Ten SRAMs, other pins and leakage           1.332          1.296
Ten SRAMs, the limits' 3 mW each            30.000         30.000
Top's clock tree                            4.493          4.247
``u_estimator``                             3.575          3.460
``u_deskew``                                1.233          1.213
``g_phase`` slices                          0.918          0.874
``u_acq``                                   0.450          0.463
``u_regs``                                  0.322          0.118
``u_loader``, ``u_swap``, AHB, others       0.439          0.436
Total                                       111.744        85.464
==========================================  =============  =============

The SRAM clock pins fall from 26.90 to 1.28 mW, as their edges fall to
the access cycles, and the gated control fields and offsets take
``u_regs`` from 0.322 to 0.118 mW. The total is 23.5% below release 1.2's
and under the 90.0 mW goal, but it is not sign-off's figure.


4.3 Second release build
~~~~~~~~~~~~~~~~~~~~~~~~

The second release build was made on 2026-12-26 in a clean clone. The partition
and the top up to its placement were built from ``01b4e43`` with an empty
``build/`` (19:53 to 20:33), and the clone took that build folder. The clone's ``make signoff`` of
``1ca70e4`` began at 21:01, found those eleven stages' inputs unchanged and
built the top from its clock tree on. The checkout moved to ``bebc055``
at 21:19, during the top's route, which changed the ECO stage's clock pass
alone, before that stage ran. Sign-off of the top then failed only its
record check, on the power that the record still held from release 1.2
(section 4.1). The record was renewed (``signoff run --record --only
power``) and committed at ``bc420d6``.

A second ``make signoff``, of ``bc420d6`` on the same build, found every
stage unchanged and ran the sign-off of both levels side by side. The
top's run then read the partition's report while the partition's own run
had emptied it, so its power check counted no partition power (43.605 mW)
and its levels check found no run of the partition. That ``make`` was
stopped at 00:47, before the top's project checks ended. The top's
sign-off now follows the partition's (``8f1d145``). A third ``make signoff``, of
``8f1d145`` in another clean clone on a copy of the build folder, again
found every stage unchanged and gave that build's verdicts. The
top's ``--release`` run, at ``bc420d6`` on the first build folder, began at
00:08, after the second ``make``'s partition run had ended with its report
complete, and ran beside the third ``make``.

The verdicts are below (``runs/release_1_3/levels_signoff.txt``,
``*_checks.txt`` and ``*_release.txt``).

============  ==========================  ==========================  ==========================  ====================  ==========================
Level         ``make signoff`` 1          ``make signoff`` 2          ``make signoff`` 3          Project checks (3)    ``--release``
============  ==========================  ==========================  ==========================  ====================  ==========================
``imc_lane``  SIGNOFF PASS, 28 passed     SIGNOFF PASS, 28 passed     SIGNOFF PASS, 28 passed     11 passed, 0 failed   SIGNOFF PASS, 28 passed
``imc_top``   SIGNOFF FAIL, record only   SIGNOFF FAIL, levels and    SIGNOFF PASS, 30 passed     11 passed, 0 failed   SIGNOFF PASS, 30 passed
                                          record
============  ==========================  ==========================  ==========================  ====================  ==========================

The partition rebuilt as release 1.1's, with the same sign-off figures
(setup +29.6 ps, hold +6.4 ps, 5.26 mW). Its ``--release`` run (22:20 to
22:35) ran beside the top's route at ``bebc055``, whose partition files
and partition record equal ``bc420d6``'s.


5 Not run and open
------------------

- The balance's passes each read one sample of a global route that moves
  single sinks by up to 25 ps (section 2.1). The release build met its
  skew target after the ECO stage's clock pass on the routed parasitics,
  whose flavour swaps can move a group by a few ps a stage, so another
  placement can need more than they give.
- The deskew simulation of the routed netlists passes on the release
  build, but takes 35 to 40 minutes against release 1.2's 10, for a
  reason not traced (section 4).
- The ECO stage's buffer step has not finished a route on any top. The
  release build did not need it.
- The top's utilization is 52.43%, against the band's upper bound of
  52.5%.
- The SRAM pins' transition at SS and the SRAM gates' enable checks were
  read from sign-off's passing timing and electrical checks as a whole, not
  pin by pin.

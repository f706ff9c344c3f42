Release 1.2: acq_valid held until the first swap, in metal only
================================================================

This record covers release 1.2, the first functional change after release
1.1, and the build that it was marked from. ``acq_valid`` is held at 0 from
each core reset until the first coefficient swap that the banks apply, and
rises with the first word of the new set (specification, section 5.5). The
change was made in metal alone on release 1.1's routed top, with spare
cells that release 1.1 carries. Times are UTC on 2026-12-26, with 8 threads
a flow step. Excerpts of the release build are in ``runs/release_1_2/``,
those of the first release build in ``runs/release_1_2_first/``.


1 The change and its tests
--------------------------

The RTL, model and testbench changes are patches under ``eco/eco1/``, which
``make eco1-source`` applies to a copy in ``build/eco1/src``. The released
``rtl/``, ``model/`` and ``tb/`` are those of release 1.1, so that ``make``
still rebuilds release 1.1's database. The patches are listed below.

=====================  ==================================================================
Patch                  Content
=====================  ==================================================================
``10-rtl.patch``       ``coef_set_active`` in swap control, set from ``settling[3]`` and
                       cleared by the core reset, and the new term of ``acq_valid``
``20-model.patch``     the same bit in the model, which gates the model's ``acq_valid``
                       and the valid that the model's estimator samples
``30-tb.patch``        the bench's reference of ``acq_valid``, a bring-up swap after each
                       core reset in the existing tests, and eight new tests
``40-deskew.patch``    the bring-up swap after power-up and each reset of the deskew
                       simulation, with its checks of ``acq_valid``
=====================  ==================================================================

The bench of the ECO level was written from the specification, apart from
the RTL change. Its new tests are listed below; they run in one bench run
of ``designs/imc_top_eco1.json``, and each checks every cycle against the
bench's reference of ``acq_valid`` from the tables of sections 5.4 and 5.5.

=========================  ==============================================================
Test                       What it checks
=========================  ==============================================================
``valid_power_up``         ``acq_valid`` low after power-up and after each core reset until
                           the first applied swap, rising in the cycle of the first word of
                           the new set and in no other, that word of the new set
``valid_record_armed``     a record armed as soon as ``SWAP_BUSY`` reads 0 opens on a word
                           that carries ``acq_valid``
``valid_cancel``           a swap cancelled at the banks by record-active leaves
                           ``acq_valid`` low, and a later applied swap raises it
``valid_reset_record``     a core reset in mid-record
``valid_reset_settling``   a core reset in each settling cycle of a swap
``valid_host_reset``       a host reset alone, with the flag at 0 and at 1
``valid_estimator``        an estimator swap at a record end after a host start
``valid_swap_now_alone``   ``SWAP_NOW`` alone after a core reset with the estimator on:
                           nothing captured or pending, ``SWAP_BUSY`` at 1, then the start
                           after a host load
=========================  ==============================================================

On the patched RTL the bench passes all its runs on the RTL and on the
synthesized netlist, with line and branch coverage of 99.50% and 98.68% and
every mutant caught (30 of 30, 20 of 20 control), in a sign-off run of the
function group made before the release build, and again in the release
build's sign-off of the ECO level (section 4).
``tests/run_eco1_bad_input.sh`` runs the eight tests on the released RTL,
where ``acq_valid`` is not held, and on the patched RTL with the bit set one
edge late from ``settling[4]``; every test must fail on both.

The model tests (``tests/test_model_eco1.py``) check every row of the table
in section 5.5 and the wait of a ``SWAP_NOW`` alone after a core reset; each
was seen to fail on one of eight altered copies of the patched model (the
bit set from the last settling stage among them). The deskew simulation on
the patched RTL passes with 8 edges from the read register to
``acq_data`` after each of its 20 resets, and was seen to fail with the bit
set from ``settling[4]`` and with the released RTL.


2 The ECO
---------

The ECO is the stage ``eco1`` of the top (``flow/common/stage.sh``), on
release 1.1's routed database (``results/asap7/imc_top/eco/6_final.odb``).
It synthesizes the patched RTL for the equivalence check, makes the netlist
change (``flow/imc_top/eco1_edit.tcl``), routes the changed nets
(``flow/imc_top/eco1_route.py``), checks the router's rules around them
(``flow/imc_top/eco1_check.tcl``, ``flow/imc_top/eco1_drc.py``), writes
``6_1_fill.odb`` of the variant ``eco1`` with release 1.1's SDC, and runs the
flow's final report and GDS on it. The record of section 3 ends the stage.

2.1 Choice of the spares
~~~~~~~~~~~~~~~~~~~~~~~~

Each spare group of the top was connected in turn and timed on placement
estimates at SS and FF before one was chosen, with margins of 100 ps for
setup and 15 ps for hold on the new paths. The groups are listed below by
the distance of their ``core_clk`` spare flop from the ``acq_valid``
register, with the slack of each new path in ps.

==============  ========  =====================  ==================  ==================  ==================
Group           Distance  Settling stage to      Spare flop to       Spare flop to       ``acq_valid`` D
                (um)      spare flop, SS / FF    itself, SS / FF     ``acq_valid``,      endpoint, SS / FF
                                                                     SS / FF
==============  ========  =====================  ==================  ==================  ==================
``deskew``      22.4      807.0 / 32.1           819.9 / 39.3        764.2 / 48.6        441.5 / 48.6
``regs``        34.6      796.1 / 33.1           838.8 / 29.2        772.8 / 35.4        368.3 / 35.4
``estimator``   72.4      721.0 / 32.0           837.0 / 29.3        685.0 / 44.8        271.8 / 44.8
``handshake``   82.5      684.1 / 66.0           832.1 / 31.1        667.4 / 57.9        229.3 / 57.9
==============  ========  =====================  ==================  ==================  ==================

Every group keeps both margins, and the deskew group, the nearest, is used.
The plan had named the estimator's group as the nearest, but the estimator
sits 72 um from the ``acq_valid`` register and the deskew controller 22 um.
The spare flop of every group is a leaf of the balanced core tree, so the
new short paths keep 29 ps or more of hold at FF.

2.2 Netlist change
~~~~~~~~~~~~~~~~~~

The spare flop ``spare_deskew_flop_core_clk`` holds ``coef_set_active`` and
keeps its clock leaf and its SE and SI on the chain. Four spare gates of the
group form its next state and the new term of the ``acq_valid`` register.
No cell was added, removed, moved or resized. The nine changed nets are
listed below.

==================================  ===============================================================
Net                                 Change
==================================  ===============================================================
``net7470``                         a copy of the core reset, gains the spare inverter's input
``eco1_reset_b``                    new, the complement of the core reset into the AOI21
``_27970_``                         QN of ``settling[3]``, gains the AOI21's input
``spare_deskew_flop_core_clk_qn``   QN of the spare flop, gains the AOI21's and the NOR2's inputs
``eco1_set_next``                   new, the AOI21 into the spare flop's D
``_07718_``                         release 1.1's D term of ``acq_valid``, now into the second
                                    spare inverter
``eco1_valid_b``                    new, its complement into the NOR2
``eco1_valid_next``                 new, the NOR2 into the ``acq_valid`` register's D
``spare_deskew_low``                the group's tie net, loses the five inputs
==================================  ===============================================================

2.3 Routing
~~~~~~~~~~~

The router moves neighbouring wires and clock trunks when it is given a
routed database, so the changed nets are routed in a scratch design read
from the edited DEF, in which every other net is special, with its wires as
special wires. Their wires are then copied into the edited database, which
keeps everything else of release 1.1. The changed nets route on M2 to M4,
so every layer from M5 up is release 1.1's.

The router does not hold every rule against special wiring, so each round
of routing is checked by the router's rule check in a window around the
changed nets, against release 1.1's markers in the same window. The first
attempt fed the spare inverter from the copy of the core reset nearest the
group (``net7468``, 16 sinks). Its first round left two corner-spacing
markers on M2 against held wires at two of its sinks, the same two that
sign-off's routing check found on a trial of that database. The next rounds
routed the two neighbours again and left two corner-spacing markers on M3
against two nets with wires above M4, which stay held; five rounds failed
alike (``runs/release_1_2/eco1_route_first.txt``). The copy with the fewest
sinks whose wires lie on M2 to M4 (``net7470``, 9 sinks) routes clean in
the first round: 169 um of wire and 117 vias on M2 to M4 for the nine
changed nets, no marker of the router, and 39 rule markers in the window
both before and after, none of them new (``runs/release_1_2/eco1_stage.txt``).


3 Before and after
------------------

``flow/imc_top/eco1_record.sh`` times release 1.1's top and the ECO's flat,
with both partitions' netlists and parasitics, in func at SS for setup and
at FF for hold, and compares their DEF wiring. Its figures on the release
build are below (``runs/release_1_2/eco1_record.txt``).

=====================================  ===============================  ===============================
Figure                                 Release 1.1                      Release 1.2
=====================================  ===============================  ===============================
Core clock at 3,464 clock pins of      as routed                        125 pins moved by 0.01 ps or
the top, SS                                                             more, at most 0.13 ps
Core clock at the same pins, FF        as routed                        124 pins moved, at most 0.09 ps
Worst setup, SS                        +12.84 ps, ``u_regs.offsets``    +12.84 ps, the same path
Worst hold, FF                         +0.54 ps, SRAM enable of         +0.54 ps, the same path
                                       ``g_phase[0]``
``acq_valid`` register D, SS / FF      +382.89 / +87.83 ps              +336.25 / +37.64 ps
Spare flop D, SS / FF                  tied low, no path                +427.41 / +28.71 ps
``acq_valid`` port, SS / FF            +135.39 / +67.55 ps              +135.18 / +67.57 ps
``acq_record_active`` capture, SS /    +51.45 / +52.70 ps               +51.66 / +52.68 ps
FF
Signal nets                            40,086                           40,090, 4 new, 5 routed again
Layers with changed wiring             none                             M1 to M4, V1 to V3
=====================================  ===============================  ===============================

No clock net was routed again, so the clock arrivals move only with the
coupling of the new wires, by 0.13 ps at most. The worst hold at FF, at
the enable of a coefficient SRAM, is the same path with the same slack. The
new short paths keep 28.7 ps (into the spare flop, from ``settling[3]``)
and 37.6 ps (into ``acq_valid``, from the spare flop) of hold at FF.


4 Build
-------

Release 1.2 is marked from one ``make signoff`` in a clean clone of commit
``379b860`` with an empty ``build/``, 10:15 to 12:45. It built the partition
and release 1.1's top from RTL to GDS, made the ECO stage on that top,
signed off all three levels and ran the project's checks on each
(``runs/release_1_2/levels_signoff.txt``, ``imc_top_eco1_signoff.txt`` and
the ``*_checks.txt`` files). The ``--release`` runs came after the build,
one after the other, the ECO level's alone
(``imc_top_eco1_release.txt``, ``imc_lane_release.txt``).

==================  ============================  ====================  ============================
Level               ``make signoff``              Project checks        ``--release``
==================  ============================  ====================  ============================
``imc_lane``        SIGNOFF PASS, 28 passed       11 passed, 0 failed   SIGNOFF PASS, 28 passed
``imc_top``         SIGNOFF PASS, 30 passed       11 passed, 0 failed   not run, release 1.1's
``imc_top_eco1``    SIGNOFF PASS, 31 passed       11 passed, 0 failed   SIGNOFF PASS, 31 passed
==================  ============================  ====================  ============================

The databases are those of the first release build (section 4.1): the
final DEF and netlist of the partition, of release 1.1's top and of the
ECO's top are byte for byte the same, the ECO's record and stage excerpt
are the same line for line, and the GDS files differ only in the date
fields of their library and structure records (compared record by record).

At the ECO level every check passed: equivalence with the synthesis of the
patched RTL, the RTL check against the patched RTL, ``frozen`` (17 items,
no cell added, removed, resized or moved, 9 nets routed again), slack
(+12.8 ps setup at SS, +0.5 ps hold at FF), routing, DRC and LVS, power
(111.7 mW) and drop (0.78%), clock slew at TT (34.2 ps, target 55), the
bench's 12 runs with line and branch coverage of 99.50% and 98.68%, every
mutant caught (30 of 30, control 20 of 20), and gate-level simulation, the
12 runs on the synthesized and on the final netlist, each from three random
power-up states and from ones.

The project's eleven checks pass on the ECO's database: scan shift through
every chain with ``spare_deskew_flop_core_clk`` 174th of 1,705 flops on the
chain of ``scan_in[16]``, the four-state reset simulation with ``acq_valid``
known and at 0 after the core reset, clock trees, Gray pointers and flat
timing in both modes at SS and FF.

After the release runs, on the same build: the deskew records of the
patched RTL and of the ECO's routed netlists show 8 edges (9 cycles) from
the read register to ``acq_data`` after each of the 20 resets, with
``acq_valid`` rising at the fall of ``SWAP_BUSY`` after each of the 5 core
resets (``runs/release_1_2/deskew_eco1_seed1.txt``,
``deskew_eco1_netlist_seed1.txt``). ``make views`` handed the top over from
the ECO's database with both stand-alone SDC files read back against
sign-off (HANDOFF_SDC PASS at both levels), and the manifest marks the
partition's 12 files and the top's LEF unchanged against release 1.1's
hand-off, and the top's GDS, netlist, SPEF, six Liberty views and two SDC
files changed (``runs/release_1_2/handoff_views.txt``). ``make
test-views`` passed (3 tests), the Gray pointer report of the ECO's top
passes at SS and FF (``runs/release_1_2/gray_pointer_report.txt``), and
``make pictures`` drew the four pictures of ``runs/`` again, identical to
the committed ones.

4.1 First release build
~~~~~~~~~~~~~~~~~~~~~~~

A first build, 05:02 to 07:52, was one ``make signoff`` in a clean clone
begun at ``00414c8`` and moved on to ``fead048`` and ``6ae7f24`` at 06:47 and
06:54, before the top reached ``eco1``; those commits changed the bench's
patch with its design list, CI step and bad-input script, two lines of the
deskew simulation's patch and the design review, and no input of a flow
stage. ``imc_lane`` and ``imc_top`` passed as above, with 11 project
checks each, and ``imc_lane --release`` passed 28 checks. The ECO level
failed gate-level simulation in one of twelve runs, the run of the eight new
tests, in ``valid_power_up`` (``set -1 active, expected 0``): gate-level
simulation starts every variable of the bench random or at ones, and the
test took the bench's mirror of the offsets as it powered up, where the
bring-up order writes them first. Every other check passed. The test now
writes the offsets before its first load (``f829b73``, a change of the
bench alone), and the ECO level, signed off again on that build's
databases, passed with ``--release`` (08:40 to 09:02) and alone (09:03 to
09:24), each with 31 checks. A first run of those, beside the release run,
lost its routing check to the machine's out-of-memory killer and is not
counted. Release 1.2 was first marked at ``f829b73`` on those runs; since
no single ``make signoff`` had then given all three verdicts, the build of
``379b860`` above replaces it. Its excerpts are in
``runs/release_1_2_first/``.


5 Misses and weak points
------------------------

* The reset copy that feeds the spare inverter is named in
  ``flow/imc_top/config.mk`` (``net7470``). The name holds while release
  1.1's database rebuilds bit for bit, as it did on the trial and release
  builds; another release 1.1 flow needs it chosen again.
* The router does not hold corner spacing against special wiring, so the
  stage's own rule check stands in, in a window around the changed nets;
  a marker outside that window would be seen only by sign-off's routing
  check.
* The spare group was chosen on placement estimates with margins of 100
  and 15 ps; the routed figures of section 3 are the ones that count.
* ``acq_valid`` is unknown from power-up until the first core reset, as in
  the specification; the bench and the four-state reset check start from
  a core reset.
* CI took 23 to 32 minutes in one line of steps with the ECO level's
  bench, over its aim of 20. Its steps now run in four lanes side by side
  (``tests/run_ci.sh``): 13 passed, 0 failed in 10.9 minutes with an
  empty HOME on a clean clone of ``e8320a3`` (``runs/release_1_2/ci.txt``),
  and in 11.4 minutes beside the release build's partition flow.

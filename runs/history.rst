Releases and earlier builds
===========================

Gummite-IMC is handed off as two levels, the lane partition ``imc_lane``
and the top ``imc_top``. Each release is one clean-checkout ``make
signoff`` of its commit with an empty ``build/``. Release 1.3 is the
current release, a new implementation of the top that recovers power.
Release 1.4 repairs four faults of release 1.3's RTL; its build of
``19cd5c9`` has signed off the partition and not the top, whose ECO stage
cannot yet route the buffer that its last transition miss needs (record
"Release 1.4: repairs of the estimator, the step window and TAPS").


1 Releases
----------

The releases are listed below with the verdicts of their release builds.

=======  ===========  ===================================  =========================================  =================================
Release  Commit       Change                               Sign-off                                   Record
=======  ===========  ===================================  =========================================  =================================
1.0      ``5b858a3``  first hand-off (RTL of ``826b608``)  ``imc_lane`` PASS (28), ``imc_top`` FAIL   "Sixth routed top: release 1.0"
                                                           (27 passed)
1.1      ``7900161``  clock tree, output ports, spare      ``imc_lane`` PASS (28), ``imc_top`` PASS   "Release 1.1: one build for the
                      cells, stand-alone SDC               (30), ``--release`` PASS at both           hand-off", section 12
1.2      ``379b860``  ``acq_valid`` held until the first   ``imc_lane`` PASS (28), release 1.1's      "Release 1.2: acq_valid held
                      swap, in metal only                  ``imc_top`` PASS (30), ``imc_top_eco1``    until the first swap, in metal
                                                           PASS (31), ``--release`` PASS on           only", section 4
                                                           ``imc_lane`` and ``imc_top_eco1``
1.3      ``f99f281``  power recovery at the top            ``imc_lane`` PASS (28), ``imc_top`` PASS   "Release 1.3: power recovery at
                                                           (30), ``--release`` PASS at both           the top", section 4
1.4      ``19cd5c9``  repairs of the estimator, the step   ``imc_lane`` PASS (28), ``--release``      "Release 1.4: repairs of the
         (build)      window and ``TAPS``                  PASS; ``imc_top`` not signed off: one      estimator, the step window and
                                                           transition miss left, its ECO route        TAPS", section 2
                                                           unfinished
1.4      ``4aed9b3``  the same and ``DECIM`` inside a      ``imc_lane`` PASS (28), ``--release``      the same, section 3
         (build)      pair; transition margin at global    PASS; ``imc_top`` not signed off: its
                      route                                ECO route of 31 cells unfinished
1.4      ``24bfcce``  the same; repairs at global route    ``imc_lane`` PASS (28); ``imc_top`` not    the same, section 4
         (build)      in rounds                            signed off: its detailed route held
                                                           280 violations after 13 passes
=======  ===========  ===================================  =========================================  =================================

Release 1.1 replaces release 1.0, which was marked with the top failing
sign-off and only the partition signed off. Release 1.2 was made in metal
alone on release 1.1's routed top with five of its spare cells. Its RTL,
model and testbench changes were patches applied to a copy, and it had a
sign-off level of its own, ``imc_top_eco1``. The patches and that level
left the build with release 1.3, whose RTL holds the change itself, and
their files are kept in ``eco/``, outside the build and CI, to be run at
``379b860``.

Releases 1.1 and 1.2 rebuild from their commits with ``git checkout
7900161 && make signoff`` and ``git checkout 379b860 && make signoff``,
each in a clean clone with an empty ``build/``. Their benches differ from
the bench that is locked for release 1.3, so in a checkout beside the
locked files their ``signoff run`` fails its lock check, while their
databases are unchanged.


2 Release 1.2 figures
---------------------

``runs/release_1_2/targets.md`` is the targets table of the release 1.2
build, unchanged as ``runs/targets.py`` printed it from that build's folder
with the script as it stood at ``e8320a3``. It gives the partition, release
1.1's top (rebuilt unchanged in that build) and release 1.2's top
(``imc_top_eco1``), with the build file behind every figure. The build
folder is not kept. On main the script prints the table of a build with
the partition and the top alone, so it cannot print this table again. The
README carries the same rows for the partition and release 1.2's top,
shortened.


3 Release 1.3 builds
--------------------

Two trial tops and a first release build were routed from the release 1.3
RTL before the release build (record "Release 1.3: power recovery at the
top", sections 2 and 4). The first release build was one ``make signoff``
in a clean clone of ``a6f6c8a``, started 2026-12-26 17:18 UTC, whose top
was not signed off. The table compares their routed core trees with the
release build's (project clock tree check, late latencies).

====================  ============  ============  ==============  ===========================
Routed top            Skew SS       Skew FF       Hold, flow      Hold after the ECO's swaps
                      before ECO    before ECO    before ECO
====================  ============  ============  ==============  ===========================
Trial 1               113.7 ps      98.9 ps       -11.2 ps        +0.8 ps
Trial 2               99.5 ps       89.7 ps       -18.2 ps        -4.1 ps
First release build   113.6 ps      98.9 ps       -22.6 ps        -8.5 ps
Release build         -             -             -4.6 ps         +5.1 ps
====================  ============  ============  ==============  ===========================

The release build is one ``make signoff`` of ``f99f281`` in a clean clone
with an empty ``build/`` (2026-12-27, 02:10 to 06:13 UTC). Its databases
equal, bit for bit, those of a second release build whose verdicts came
from three makes on one build folder (record, section 4.3). The release
build's clock tree reaches beyond 90 um through repeaters and
is balanced on a new global route in each pass. Its final top has 63.3 ps
of skew at SS and 59.6 ps at FF (the ECO's clock pass included), and its
sign-off gives +8.0 ps of setup at SS and +5.1 ps of hold at FF. Its ECO
stage needed no buffer, so the buffer step's route, which had not finished
on any earlier top, did not run.

3.1 Power
~~~~~~~~~

The table compares release 1.2's power at the workload with release 1.3's,
both from the project's power report (``checks/power_report.sh``) on the
final top of each release build, in mW at TT. Sign-off gave 111.72 and
85.69 mW.

=============================================  ============  ============
Part                                           Release 1.2   Release 1.3
=============================================  ============  ============
Eight partitions (release 1.1's)               42.08         42.08
Ten SRAM clock pins                            26.90         1.28
Ten SRAMs, leakage and other pins              1.33          1.30
Ten SRAMs, the limits' 3 mW each               30.00         30.00
Top's clock tree                               4.49          4.38
``u_estimator``                                3.58          3.49
``u_deskew``                                   1.23          1.23
``u_regs``                                     0.32          0.12
Other units of the top                         1.81          1.84
Total (goal at most 90.0)                      111.74        85.71
=============================================  ============  ============

Per SRAM, release 1.3 takes 0.029 mW at each coefficient SRAM's clock pin
(47 edges in 4,612 cycles) and 0.598 and 0.450 mW at the block SRAMs',
against 2.690 mW at each in release 1.2.


4 Closed items
--------------

The items below were closed on the way to the present main.

* **Release 1.2's change in the RTL.** The set-in-use bit and its term at
  ``acq_valid`` are in ``rtl/`` and ``model/``, and ``tb/`` is release
  1.2's patched bench with its twelve runs. The specification (sections
  5.5, 10, 11 and 13) and the interface notes state the behaviour as the
  block's own, and the RTL was frozen again at ``cdb52db``. The top's bench
  passes its twelve runs with line and branch coverage of 99.50% and
  98.70% and every mutant caught (CI). The model tests, the deskew
  simulation (20 resets, random lane phases, up to 12 samples of skew,
  with the bring-up swap) and the four-state reset check (``acq_valid``
  known and 0) run on the folded tree in CI, and
  ``tests/run_valid_bad_input.sh`` sees the ``acq_valid`` tests fail on
  three faulty copies of the RTL.
* **Where release 1.2's power goes.** ``checks/power_report.sh`` simulates
  the workload on the top's final netlist, dumps every pin as SAIF and runs
  ``sta``'s power report at TT with the final SPEF. On release 1.2's build
  it gives 111.744 mW against sign-off's 111.718 mW, by partition, SRAM
  and unit. It fails on a missing file, on more than 5% of pins
  unannotated and on an unparsed line (``tests/run_power_bad_input.sh``,
  in CI).
* **SRAM clock edges against accesses.** ``checks/sram_edges.sh`` counts,
  in the workload run on the RTL, each SRAM's clock edges and access cycles
  and fails unless they are equal. On ``rtl/`` each coefficient SRAM takes
  47 edges in 4,612 cycles and the block SRAMs 1,024 and 768, each equal to
  its accesses, where release 1.2 clocked every SRAM 4,612 times
  (``runs/release_1_3/sram_access.txt``,
  ``runs/power_release_1_2/sram_access.txt``). With a gate's enable tied
  high the check fails (``tests/test_sram_edges.py``). Both run in CI.
* **Loads of the top's register groups** per 1,000 workload cycles
  (``checks/register_loads.sh``, ``runs/release_1_3/register_loads.txt``),
  which chose the three groups that are gated in the RTL.
* **The ECO level leaves main.** ``eco/``, ``signoff/imc_top_eco1.toml``,
  the eco1 stage and its checks are gone, and no target names them.
  Release 1.2 rebuilds from ``379b860``.
* **Release 1.2**, ``acq_valid`` held until the first swap, in metal only,
  signed off at ``379b860`` (design review findings E1 to E5, Gummite-IMC
  Design Review, section 2).
* **CI time.** In one line of steps CI took 23 to 32 minutes with the ECO
  level's bench, over its aim of 20. The steps now run in four lanes side
  by side with the benches' thread count pinned (``tests/run_ci.sh``), and
  a step that leaves no result counts as failed (``tests/ci_summary.sh``,
  with its tests). CI passed 13 steps with none failed in 10.9 minutes with
  an empty HOME on a clean clone of ``e8320a3``
  (``runs/release_1_2/ci.txt``), and in 11.4 minutes beside the release
  build's partition flow.
* **Targets table** with every target of the specification, among them the
  SLVT share, channel width, routing layers, port budgets, cell counts and
  die areas, printed from a build by ``runs/targets.py``.
* **Both levels signed off from one build** (release 1.1), with the
  release runs, the views of both levels, the Gray pointer report, the
  deskew records and the pictures.
* **Core clock skew target before any ECO.** On the second build of
  release 1.1 the routed tree spread over 101.5 ps at SS before the ECO.
  The balance's global route overstated every default-width clock net by
  about 38 ps against the extraction, while the partition trunk's wide
  wires were estimated within 3 ps, so the west register tree came out
  earliest. The balance (``flow/imc_top/clock_balance.tcl``) then measured
  the register tree on clock-net layer values fitted to the extraction and
  the partition pins on the kit's, and release 1.1's routed tree read
  69.1 ps at SS and 68.0 ps at FF before the ECO, against the target of
  85 ps (record "Release 1.1: one build for the hand-off", sections 2, 10
  and 12). Two other attempts came first: a driver per trunk half and
  stray sinks moved (kept), and a balance on full global routes (100.0 ps,
  not taken in). Release 1.3 replaced the fitted values with the kit's less
  36 ps (section 3 and the open items of section 5).
* **Top's stand-alone SDC.** A port delay with a reference pin counts from
  the pin's late arrival for setup and from its early one for hold, while
  the committed SDC takes, at each corner, the register nearest the mean
  in the midpoint of the two. The writer now takes the register nearest
  each corner's choice in early and late arrival, lists the differences in
  the file, and holds each endpoint to them plus 0.01 ps in place of a
  flat 2 ps, which the second build's top had broken (2.53 ps). On release
  1.1's build both top files were handed over, every endpoint within
  2.76 ps of the committed file, and read back against sign-off within
  2.8 ps (same record, sections 11 and 12).
* **Output ports.** The flat timing check judges every output port of each
  level, its transition at the SDC's 10 fF against 320 ps and its slack
  against its output delay, and lists a port that has no budget in a mode
  with its reason. It failed the eighth top at ``scan_out[17]`` (619.4 ps
  at SS, from a buffer left beside its chain's last flop, 270 um from the
  pin). Every output of the top is now driven from a buffer at its pin
  (record "Output ports: transitions and budgets"). On release 1.1's build
  the worst output leaves at 91.1 ps (SS) and every port meets its budget.
* **East and west halves of the core clock.** On the eighth top's routed
  tree before the ECO, lanes 4 to 7 were clocked 45 ps before lanes 0 to 3,
  because the one net that fed both 128 um halves of the partition trunk
  ran on M4 to the west and mostly on M6 to the east. Each half now has a
  driver of its own and wide wires (kept off M5 and off the nets into the
  partition pins). On release 1.1's build the eight partitions' latest
  registers lie within 12.5 ps of each other before the ECO
  (``runs/release_1_1/clock_tree_before_eco.txt``).
* **Clock slew at TT.** The builder's clusters took in flops up to 65.6 um
  from their leaf buffer, which set the worst clock slew (59.3 ps). Such a
  flop now moves to a nearer leaf buffer under the same root. The worst
  clock slew at TT on release 1.1's build is 34.2 ps, inside the
  implementation's 55 ps.
* **Input target of the ECO** is derived from the tree that it works on.
  The ECO stage reads the flat reference register on the routed level
  (``checks/flat_reference.tcl``) and adds its shift against the views' to
  the setup target (18.2 ps on release 1.1's build, 17.9 ps on the seventh
  top).
* **Constraints by mode that stand alone.** ``make views`` hands over
  ``imc_lane_func.sdc``, ``imc_lane_shift.sdc``, ``imc_top_func.sdc`` and
  ``imc_top_shift.sdc``, written by ``constraints/standalone.sh`` with the
  reference registers as literal pins of the build, and reads each back in
  ``sta`` against sign-off's worst paths at SS and FF within 3 ps
  (``checks/handoff_sdc.sh``, seen failing with a clock or a port budget
  taken out, ``make test-views``). ``build/handoff/manifest.csv`` lists
  every hand-off file with its size, sha256, commit and date
  (``runs/release_1_1/handoff_views.txt``). ``make views`` runs every step
  (``flow/common/views.sh``) and fails at the end if one failed, and the
  manifest leaves a refused file out and names it.
* **Spare cells** in both levels: four groups of 12 or 13 at the top
  (gates, a tie cell and a scan flop on each clock of the unit) and two
  groups of five gates in each partition (Gummite-IMC Specification,
  section 9.3, and record "Spare cells in both levels").
* **Shift timing behind clock gates** in the flat timing check. With
  ``scan_en`` held, ``sta`` passed only the falling edge through the kit's
  clock gate and left 7,101 of the top's registers untimed in ``shift``.
  The check now holds the scan flops' SE pins instead (``b21153f``, with
  its tests).
* Run excerpts of earlier builds sit in their runs' folders with a first
  line that names run and commit, and a stage's hash no longer depends on
  the checkout's path.


5 Open items and weak points
----------------------------

The items below are open on main. The README lists each in one line.

* **Clock balance on an unstable route.** The balance measures each pass
  on a new global route, and a new route moved single sinks by up to 25 ps
  after 26 added buffers. The release build's tree came out within its
  target only after the ECO stage's clock pass on the routed parasitics
  (leaf groups from 457.0 to 531.5 ps, then 466.1 to 528.3 ps), so another
  placement can need more than that pass's flavour swaps can give.
* **ECO buffer step.** The ECO stage's buffer step, with its route of the
  changed nets, has not finished a route on any top. Release 1.3's build
  did not need it. On both builds of release 1.4 the route stopped at a
  scan enable pin without an access point (DRT-1231), on a net that no
  change touched: ``u_loader.coef_return[30]`` in the first build, where a
  route of the routed database with nothing changed stopped there too,
  and ``u_estimator.cancels[6]`` in the second. With that net freed, the
  first build's route held about 390 violations after its first pass. The
  second build's top needs 30 delay cells after its swaps (hold -6.7 ps)
  and a buffer on one net (332.4 ps).
* **Hold at the top's global route.** The second build's route stage
  read hold met at its 15 ps margin, while its saved global route gives
  -18.2 ps and its routed top -21.0 ps: the repair timed the nets that it
  changed before their global routes existed. ``24bfcce`` repairs in
  rounds, and the third build kept +0.3 ps of setup and +20.0 ps of hold
  on the routes of its changes. Its detailed route held 280 violations
  after 13 passes and was stopped, so its ECO stage and sign-off are open (record "Release 1.4: repairs of the estimator, the step window
  and TAPS", sections 3.4 and 4).
* **No build from an empty folder.** The third build took the partition
  and the top up to its clock tree from the second build's folder. A build
  of the current flow from an empty ``build/`` takes about six hours here,
  the second build's 4 h 11 min up to the top's final stage and then the
  ECO stage and both sign-offs.
* **Stand-alone SDC against sign-off.** A stand-alone file names one
  reference register for all corners, and sign-off takes another at each
  corner, so release 1.2's top timed ``core_clk`` port paths up to 2.76 ps
  apart from sign-off against a read-back allowance of 3 ps.
* **Partition utilization margin.** The partition sits within 0.01 points
  of its band (54.49%). Any growth of its cells fails the floorplan check,
  so release 1.3 leaves it as it is.
* **Top utilization margin.** Release 1.3's top uses 52.43% against its
  band's upper bound of 52.5%, as release 1.2's used 52.42%.
* **Shift timing views.** The partition's shift Liberty views are written
  with ``scan_en`` held, and the kit's clock gate then passes no rising
  edge in ``sta``, so they leave out the arcs of registers behind clock
  gates. Sign-off reads mended copies of the kit's Liberty and times those
  registers.
* **Clock-net offset of the balance.** The 36 ps rests on one trial's
  extraction and release 1.1's 38 ps, not on the kit's extraction rules.
* **SRAM pins in the clock tree check.** An SRAM clock pin that
  ``core_clk`` does not reach stops the check with an error that names the
  first such pin, before the table is printed, so a second pin of that kind
  and the rest of the table show only once the first is mended. Until the
  check merged its SRAM pins with ``all_registers``, which already returns
  the SRAM pins that ``core_clk`` reaches, each SRAM clock pin was counted
  twice, so the counts in the release 1.2 and release 1.3 excerpts (3,434
  top sinks, 12,730 and 12,731 in all) are likely ten high. They were not
  taken again.
* **Power report.** It counts each partition at its own sign-off's
  5.26 mW (the partitions run as RTL), at TT only and without glitches
  (record "Release 1.2: power at the workload", section 8).

* **Repair tests.** The 6-tap top test builds the top in simulation only,
  and a coefficient loader without ``TAPS`` passes it. Nothing checks that
  both levels are built with the same ``TAPS``, since the top does not
  pass it to the hardened partitions (record "Release 1.4: repairs of the
  estimator, the step window and TAPS", section 1.2).

The weak points below stand as they are.

* The reset-pin crossings into the partitions are listed with scheme
  ``other``.
* Before the first swap after a reset the outputs carry whatever set the
  banks hold, without ``acq_valid``.
* Three partition mutants are caught only by the partition's own bench.
* The top's own logic is about twice its planned size, mostly the
  estimator.
* The register loads are measured on the synthesized top before clock
  gating, not on the RTL source, and count enable cycles, not data
  changes.

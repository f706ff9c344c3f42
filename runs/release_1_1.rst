Release 1.1: one build for the hand-off
=======================================

This record covers the build of release 1.1 and the work that led to it:
the core clock tree, the output ports, the spare cells, the ECO's input
target and the stand-alone constraints. Times are UTC on 2026-12-25 and
2026-12-26, with 8 threads a flow step. The baseline is one clean-checkout
``make signoff`` of commit ``faf6c8f``, made at the start of the work,
11:09 to 13:58: ``imc_lane`` SIGNOFF PASS with 27 checks passed and
``imc_top`` SIGNOFF PASS with 29 (the lock check is not applicable in that
clone), the project's 11 checks passing at each level, and the same
figures as the eighth top (``runs/top_route_eighth.rst``).

Three release builds were made, each a clean-checkout ``make signoff``.
The first, of commit ``5cabc5d``, failed at the top on the router's
violations at the partitions' clock pins and at the partition on
utilization (section 4). The second, of commit ``c46278d``, signed off
both levels and was marked as release 1.1 first, but missed the core
clock skew target before the ECO and handed over no top SDC (section 5).
Release 1.1 is the third, of commit ``7900161``, which carries the fixes
of both misses (sections 10 and 11) and meets every item (section 12).
Its excerpts are in ``runs/release_1_1/``, those of the first build in
``runs/release_1_1_first/`` and those of the second in
``runs/release_1_1_second/``.


1 Changes since the eighth top
------------------------------

The changes below are all in the flow of commit ``7900161``, from which the
release was built. The table lists each change with its commit.

==========================================  ===========  ==============================
Change                                      Commit       Record
==========================================  ===========  ==============================
ECO input target from the flat reference    ``df6ac3a``  section 3
Core skew target 85 ps, clock slew 55 ps    ``df6ac3a``  section 2
Stage hash independent of the checkout      ``4963b43``  section 6
Output buffers at their pins                ``2740914``  ``runs/top_output_ports.rst``
Output ports in the flat timing check       ``3632d0d``  ``runs/top_output_ports.rst``
Spare cell groups at both levels            ``7a6d166``  ``runs/spare_cells.rst``
Partition trunk and stray sinks             ``5cabc5d``  section 2
Output buffers at their pins, top only      ``3a5a28a``  section 8
Trunk's wide wires off M5 and pin nets      ``f67436a``  section 8
Balance on fitted clock-net layer values    ``5835627``  section 10
Reference register by early and late        ``7900161``  section 11
arrival, ``make views`` runs every step
==========================================  ===========  ==============================

Between them, commits add the stand-alone constraints and their
read-back check (``make views``), the flat timing check's handling of
clock gates in ``shift`` (``b21153f``), tests and documents.


2 Core clock tree
-----------------

**Cause.** On the baseline's routed top before the ECO (base variant, flat
at SS, ``checks/clock_tree.tcl``), the core clock skew across the hierarchy
was 121.9 ps. The ECO's clock flavour swaps took it to 99.9 ps. Two causes
were found.

* *The trunk's route.* One buffer at the centre of the channel drove both
  128 um halves of the partition trunk on one net. The router put the west
  half on M4 (153.7 um of the net) and the east half mostly on M6
  (102.1 um), which has 58% of M4's resistance, and likewise split the
  east quarter's net between M4 and M6. The partition pins came out at 317
  to 322 ps for lanes 0 to 3 and 271 to 280 ps for lanes 4 to 7, where the
  global route's estimate, on which the tree is balanced, had them 17 ps
  the other way round.
* *Stray sinks.* The builder's clusters took in flops far from their leaf
  buffer: 65.6 um at the worst. Such a flop gets a long leaf wire, the
  leaf's earliest or latest arrival, and the slowest clock edges. The
  worst clock slew at TT, 59.3 ps at ``u_estimator.u_decimator.vector[76]``,
  came from a leaf buffer 32 um east of it, and 54.7 ps at
  ``g_phase[1].u_slice.coef_data[2]`` from one 53 um west of it.

The top's own registers spread from 395.1 to 485.7 ps before the ECO. The
earliest two leaves (``clkbuf_leaf_11`` and ``clkbuf_leaf_21``, 27 flops of
``u_regs``) sat 58 ps earlier routed than on the global route, where the
tree was balanced: the estimate of the global route overstates the wire
delay of the register tree by 25 to 60 ps in all.

**Fix** (``5cabc5d``). Each half of the trunk gets a driver of its own at
the split, so that every trunk net runs one way, and the trunk's nets take
wide wires (0.12 um on M4 and M5, 0.16 um on M6 and M7, the widths that
the kit's width tables allow). A flop more than 20 um from its leaf buffer
moves to the nearest leaf buffer under the same root where that is at most
half as far. On the baseline's placement, in a scratch run of the tree
stage: 38 flops moved, the farthest sink 42.5 um from its leaf buffer, the
eight partition pins within 1.5 ps of each other on the global route, and
the balanced spread on the global route 33 ps (44 ps before).

**Result.** On the first release build (``5cabc5d``) both halves of the
trunk ran on M4 (118.7 and 118.4 um), every quarter net on M4 (57.7 to
60.9 um), and the eight partitions' core clocks lay within 5.1 ps of each
other before the ECO. Its wide M5 wires broke the routing rules at the
partition pins, which ``f67436a`` mended (section 8). On the second
build (``c46278d``) the tree routed clean, and read flat on the base
variant before the ECO (``checks/clock_tree.tcl``,
``runs/release_1_1_second/clock_tree_before_eco.txt``) the partitions' latest
registers lie within 8.0 ps of each other:

=============================  ======================  ==========================  ==========================
Core clock, flat, before ECO   Baseline (``faf6c8f``)  First build (``5cabc5d``)   Second build (``c46278d``)
=============================  ======================  ==========================  ==========================
Skew across the hierarchy, SS  121.9 ps                104.7 ps                    101.5 ps
Skew across the hierarchy, FF  not read                79.3 ps                     81.0 ps
Insertion, SS                  516.9 ps                563.2 ps                    539.8 ps
Top's own registers, SS        395.1 to 485.7 ps       458.5 to 550.5 ps           438.3 to 527.6 ps
Lanes 0 to 3, SS               490.7 to 516.9 ps       541.4 to 563.2 ps           512.7 to 535.5 ps
Lanes 4 to 7, SS               445.8 to 475.3 ps       541.0 to 559.0 ps           518.0 to 539.8 ps
Skew in a partition, SS        19.7 ps                 16.8 ps                     19.2 ps
=============================  ======================  ==========================  ==========================

The split between the halves is gone, but the implementation's target of
85 ps at SS is missed before the ECO on the first two release builds. The top's own
registers alone spread over 89.3 ps on the second build, and the
partitions sit at the late end. The estimate of the global route, on
which the tree is balanced, overstates the routed delay of the register
tree by 25 to 60 ps, and not evenly, so a tree balanced on it spreads once
routed.

The ECO's clock flavour swaps (``ECO_CLOCK_WINDOW_PS`` = 40) took the
leaf groups of the second build from 439.1 to 527.6 ps to 447.0 to
524.4 ps. Read flat after the ECO, the skew across the hierarchy is
78.1 ps at SS (top's own registers 446.3 to 524.4 ps) and 75.3 ps at FF,
inside the target, with an insertion of 524.4 ps
(``runs/release_1_1_second/imc_top_checks.txt``; the first build gave 82.7 and
69.5 ps). So the target is met only with the ECO's swaps, not by the
routed tree alone, and stays open with one attempt made.

**Cause of the spread on the second build.** The top's leaves were read
at SS on the tree stage's database and on the routed one, with the
partitions' slow view. The balance measures on the global route of the
tree stage, to which it adds its buffers by incremental routes, while the
route stage routes the die afresh. The table gives the sinks' arrivals on
each parasitic estimate. The balance's own route was not saved, so it was
rebuilt (its first pass came out within 1.1 ps of the log's).

========================================  =================  ==================
Parasitics                                Top's own sinks    Partition pins
                                                             with their view
========================================  =================  ==================
Balance's route, rebuilt                  486.8 to 546.9 ps  514.0 to 515.4 ps
Route stage's global route                485.3 to 581.0 ps  513.9 to 516.6 ps
Routed and extracted                      438.3 to 527.6 ps  510.8 to 518.4 ps
========================================  =================  ==================

Two effects set the spread. First, the route stage's global route is not
the balance's: per leaf the two differ by 13.6 ps on average with a
standard deviation of 18.4 ps (up to 64 ps), where two full routes of the
same database differ by 6.1 ps. Long trunk and branch nets changed layer
and length between them (``clknet_leaf_10_core_clk`` 87 um on M4 and M6
against 131 um on M4 and M5, 22 ps more), so the gated branches came out
late. Second, on the kit's layer values and the global route's lengths
(44% long on leaf nets) every default-width clock net is overstated:
root 17.5 ps, trunk 10.7, branch 8.8, leaf 1.2, in all 38.1 ps a leaf
(standard deviation 6.4 ps), while the partition trunk's wide wires are
estimated within about 3 ps. The west register tree, whose routes did not
change, keeps the whole overstatement and is earliest (438.7 ps,
``g_phase[0..2]`` and ``u_regs``, behind two or three balance buffers);
the estimator's and register file's gated branches behind seven or eight
balance buffers are latest (527.4 ps). ``set_wire_rc -clock`` does not
change the global route's estimate.

The fixes that follow, in order: measure each balance pass on a full
global route; give the balance clock-net layer values fitted to the
extraction (a fit over the 874 routed clock nets gave M4 17.9 ohm/um and
0.145 fF/um against the kit's 20.3 and 0.189, with the wide trunk kept
on its own values); and hold the long nets of the builder's tree to fixed
layers. The first was tried after the release (section 9).


3 Input target of the ECO
-------------------------

An input's budget counts from the register clocked nearest the mean
arrival of its clock. Flat, with the partitions' registers counted, that
register is a different one from the one on the views. The ECO stage now
reads it flat on the routed level before it starts
(``checks/flat_reference.tcl`` through ``checks/run_sta.sh``, about two
minutes), compares it with the views' reference in its own session, and
aims the input paths at its setup target plus that shift. On the
baseline's routed top the flat reference was ``u_regs.staging[69]`` at
474.6 ps and the views' ``u_deskew.bcast_data[83]`` at 450.0 ps, a shift of
24.6 ps against the fixed 17.9 ps that the ECO carried before (a scratch
run of the ECO stage on that database).

On the first release build (``5cabc5d``) the flat reference was ``u_regs.lane_err[2]`` at
534.3 ps and the views' ``u_deskew.marker_seen[3]`` at 496.2 ps, a shift of
38.1 ps, and the input target 43.1 ps. No input path was under it, so the
input pass swapped nothing; flat setup at SS is met in both modes
(section 4).

On the second build the flat reference was
``g_phase[4].u_slice.coef_data[17]`` at 512.0 ps and the views'
``g_phase[6].u_slice.beat_index_late[1]`` at 480.2 ps, a shift of 31.9 ps
and an input target of 36.9 ps. Again no input path was under it.

On the release build (``7900161``) the flat reference was
``u_lane2/u_fir.product_carry[35]`` at 472.6 ps and the views'
``g_phase[6].u_slice.coef_data[18]`` at 454.4 ps, a shift of 18.2 ps and an
input target of 23.2 ps. Three cells on input paths under it were swapped
to a faster flavour.


4 First release build
---------------------

``make signoff`` in a fresh clone of ``5cabc5d`` with an empty ``build/``,
13:19 to 16:33 (the project checks of the top last). Stage times: partition 28 minutes to its views; top
synthesis 2.1 minutes, floorplan 1.3, placement 9.8, tree 3.4, global and
detailed route 89.9 (beside other runs), final 4.2, ECO 9.8 (the flat
reference included), views 2.4. The detailed route of the top stopped at 24
violations and kept them through its 64 passes.

Sign-off (by ``make signoff``, ``runs/release_1_1_first/imc_*_signoff.txt``):

::

    imc_lane  SIGNOFF PASS, 27 passed (lock not applicable in the clone)
    imc_top   SIGNOFF FAIL, 27 passed; failed: routing, drc
              fail rules/Metal_Spacing/M5: 6 ... clknet_clktrunk_3 and inst:u_lane0 at 44.940 72.928 um
              fail rules/Rect_Only/M5: 18 ... clknet_clktrunk_10 at 428.544 72.969 um
              drc: 2 of 'M5 may not bend' at (428.54, 72.96) in imc_top

Every violation lies where a trunk net with the wide-wire rule meets the
narrow M5 ``core_clk`` pin of a partition, against the partition's
obstruction; the rule's 0.12 um M5 wire cannot join the 0.024 um pin in
one rectangle. ``signoff run --only lock`` passed on the same files from a
checkout of ``9944a00``.

Top figures: setup +9.3 ps at SS, hold +0.8 ps at FF, clock slew at TT
31.6 ps (target 55 ps, limit 60), port skew 25.4 ps, static drop 0.73%,
utilization 52.49%, power 112.2 mW, coverage 98.99% of lines and 98.01%
of branches, mutants 100%. Partition: setup +27.3 ps, hold +6.4 ps, clock
slew 18.7 ps, drop 0.34%, utilization 54.54%.

Project checks. The partition's were run again from a checkout of
``edd0605`` (the same checks as the later commits), since those of
``5cabc5d`` left the registers behind clock gates untimed in ``shift``
and failed there: 10 passed, 1 failed, the floorplan check on
utilization (54.54% against the band below 54.5%). At the top the run of
``make signoff`` passed the floorplan (52.49%), scan shift, both clock
tree runs, both Gray pointer runs and flat timing in ``func``
(``runs/release_1_1_first/imc_top_checks.txt``); the two ``shift`` runs failed
for the same reason and passed when run again with the checks of
``9944a00``: hold +14.4 ps at SS and +0.8 ps at FF, the worst output
88.2 ps at ``scan_out[1]`` (SS), every output within its budget. Flat in
``func``: setup +9.3 ps at SS, hold +0.8 ps at FF, no pin over its
transition limit.

The partition's cells grew by 2.3 um2 over the baseline's: the spare
cells (0.76 um2), the second ``scan_out`` buffers (0.15 um2), and a tree
and hold repair that changed with the buffers moved to the pins (6 clock
cells and 7 hold buffers more, 1.44 um2). The partition had 0.03 points
of room.

Hand-off views (``make views`` from a checkout of ``9944a00``): the partition's stand-alone constraints were written and read back
against its sign-off within the 3 ps of the check (``HANDOFF_SDC PASS``).
At the top the writer's own comparison failed in ``func`` at SS: 235
setup endpoints moved by up to 2.03 ps against its allowance of 2.00 ps,
which comes from the ``faf6c8f`` build's figures and not from a proof, so
no top SDC and no manifest were handed over from this build.

The release runs (``--release``), the Gray pointer report, the deskew
records and the views' manifest as a release were not made on this
build, since it failed sign-off at the top.


5 Second release build
----------------------

``make signoff`` in a fresh clone of ``c46278d`` with an empty
``build/``, 17:12 to 19:16. Stage times: partition 20.9 minutes to
its views (detailed route 13.8); top synthesis 1.6 minutes, floorplan 1.2,
placement 7.2, tree 3.2, global and detailed route 52.8, final 3.5, ECO
8.1 (the flat reference included), views 2.0. The top's detailed route
ended with no violation.

Sign-off, the project's checks and the release runs are listed below
(excerpts in ``runs/release_1_1_second/``).

===========================================  =====================================
Run                                          Result
===========================================  =====================================
``imc_lane`` sign-off (``make signoff``)     SIGNOFF PASS, 28 passed
``imc_top`` sign-off (``make signoff``)      SIGNOFF PASS, 30 passed
``imc_lane`` project checks                  11 passed, 0 failed
``imc_top`` project checks                   11 passed, 0 failed
``imc_lane`` ``--release``                   SIGNOFF PASS, 28 passed
``imc_top`` ``--release``                    SIGNOFF PASS, 30 passed
Gray pointer report                          pass at SS and FF, 16 buses
Deskew record, RTL and routed netlists       pass, 9 cycles after each of 20 resets
``make views``                               stopped at the top's ``func`` SDC
Partition SDC read-back (by hand)            HANDOFF_SDC PASS
``make test-views``                          3 passed
``make pictures``                            both levels drawn
===========================================  =====================================

Both ``--release`` runs read ``signoff/pending`` of ``c46278d``, which
holds only the project's own rows (the record check passed on
``runs/signoff.csv``, within 2% of its figures). The top's figures:
setup +6.7 ps at SS, hold +3.9 ps at FF, clock slew at TT 32.9 ps (target
55 ps), port skew 27.0 ps, static drop 0.84%, utilization 52.45%, power
111.9 mW, 32,001 synthesised cells, coverage 98.99% of lines and 98.01% of
branches, mutants 100%. The partition's: setup +29.6 ps, hold +6.4 ps,
clock slew 19.3 ps, port skew 8.3 ps, drop 0.37%, utilization 54.49%,
power 5.26 mW. Flat at the top, after the ECO: setup +6.7 ps at SS, hold
+3.9 ps at FF in both modes, no pin over its transition limit, the worst
output 87.8 ps at ``scan_out[1]`` (SS), every output within its budget,
core clock skew 78.1 ps (SS) and 75.3 ps (FF), insertion 524.4 ps, rx
clocks 186.6 ps with 17.0 ps of skew (section 2).

The ECO swapped 200 cells' flavours (clock passes, one setup pass from
-11.7 ps, one hold pass from -5.6 ps, 14 drivers of slow transitions) and
inserted no buffer, so its buffer step is still untried on a clean route.

**Hand-off views.** ``make views`` copied both levels' views and wrote
and checked the partition's two stand-alone SDC files (every endpoint
within 0.30 ps of the committed file). At the top the writer's read-back
of ``func`` moved 138 hold endpoints at FF by up to 2.53 ps against its
allowance of 2.00 ps, so it kept the file as ``imc_top_func.sdc.unverified``
and ``make views`` stopped before the ``shift`` file, the read-back checks
and the manifest. ``checks/handoff_sdc.sh imc_lane`` was then run on its
own: HANDOFF_SDC PASS, worst setup and hold of each mode at SS and FF
within 0.1 ps of sign-off's (tolerance 3 ps), and ``make test-views``
passed its three tests (the check failing with a clock or a budget taken
out of the partition's files). ``flow/common/manifest.sh``
refuses the unverified file, so the manifest was written on a copy of
``build/handoff`` without it: 22 files
(``runs/release_1_1_second/handoff_views.txt``).

The writer's miss has the same cause on the first two release builds. The
committed SDC takes, at each corner, the register clocked nearest that
corner's mean arrival, and a stand-alone file can name one register for
all corners. On the first build's database the writer was run again with
other registers: the next three in latency order moved the setup
endpoints at SS by 2.44, 2.54 and 2.62 ps, the SS corner's own register
moved those at FF by 2.95 ps, and the FF corner's moved those at SS by
3.23 ps. OpenSTA keeps one reference pin for both the ``-max`` and the
``-min`` delay of a port, so a file cannot take the SS register for setup
and the FF register for hold (a two-flop case in sta). This section first
put the shift down to clock pessimism removal. Section 11 shows that it
is the difference between the registers' early and late arrivals, and
gives the writer that followed.

Pictures: ``runs/imc_top_layout.png`` and ``runs/imc_lane_layout.png``
were drawn from this build's GDS.


6 What failed or was not checked on the second build
----------------------------------------------------

* The top's stand-alone SDC was not handed over from the second build
  (section 5). Its ``shift`` file was not written, the read-back check
  ``checks/handoff_sdc.sh imc_top`` did not run, and the manifest was
  written by hand on a copy of the hand-off folder without it.
* The core clock skew target of 85 ps at SS is met only after the ECO's
  clock swaps (78.1 ps), not by the routed tree (101.5 ps).
* The ECO's buffer step did not run (no hold miss or slew left after the
  swaps), so its route is still untested on a clean trial.
* The partition's shift timing views leave out the registers behind clock
  gates (the kit's clock gate passes no rising edge with SE held in sta);
  sign-off's mended copies of the Liberty time them.
* On the first release build the top failed sign-off on routing and DRC
  and the partition its floorplan check (section 4).


7 Stage hash
------------

A stage's hash counted the absolute paths of its inputs, so the same files
in another checkout ran every stage again. Paths now count from the
project (``4963b43``).


8 After the first build
-----------------------

Two commits after the first build fix its two misses, and the second
build (section 5) takes both.

* ``3a5a28a``: output buffers move to their pins at the top only
  (``SCAN_PORT_AT_PIN``). The partition's outputs were within a few
  microns of their pins already (worst transition 146.8 ps on the
  baseline). Built alone from a clean clone at 8 threads, the partition
  routes at 54.49% and its floorplan check passes; its tree and repairs
  are the baseline's, with the spare cells added after detailed placement.
* ``f67436a``: the trunk's wide-wire rule covers M4, M6 and M7 only, and
  only the trunk nets that do not reach a partition pin. The top's tree
  and route stages were run again with it on the second build's placed
  database (8 threads, 15:17 to 16:29): the detailed route ended with no
  violation, both halves of the trunk on M4 (117.1 and 118.4 um) and
  every quarter net on M4. Its timing, ECO and sign-off were not run.


9 Balance on full global routes
-------------------------------

The first fix of section 2 was tried on the top after the release, in a
scratch clone of ``1c45f58`` with the second build's partition and the
top's stages up to placement copied in, so that the flow began at the
tree stage. Each balance pass routed the die in full, in place of the
incremental route (``flow/imc_top/clock_balance.tcl``, 8 threads, 19:59
to 21:01). The balance no longer converged on its own estimate: each full
route moved the latest sinks later (536.2, 540.4 and 548.7 ps against the
target of 526.6 ps), and it ended at 495.7 to 559.4 ps, where the second
build's ended at 494.4 to 523.7 ps. The top routed with no violation.
Read flat on the routed tree, before any ECO, the result is listed
below (``runs/release_1_1_second/trial_full_route_balance.txt``).

=================================  ==================  ==================
Core clock, flat, before ECO       Second build        Full-route balance
=================================  ==================  ==================
Skew across the hierarchy, SS      101.5 ps            100.0 ps
Skew across the hierarchy, FF      81.0 ps             83.9 ps
Top's own registers, SS            438.3 to 527.6 ps   444.2 to 527.1 ps
Partitions, SS                     512.7 to 539.8 ps   516.2 to 544.2 ps
=================================  ==================  ==================

The top's own spread fell by 6.4 ps, and the skew across the hierarchy
by 1.5 ps, so the change was not taken into the flow. The west register
tree is still earliest: the overstatement of every default-width clock
net, which the partition trunk's wide wires do not share, is left, and
the next attempt is the balance on clock-net layer values fitted to the
extraction (section 10).


10 Balance on fitted clock-net layer values
-------------------------------------------

The third attempt keeps the incremental routes and changes what the
balance reads. Each pass measures the partition pins on the kit's layer
values, which estimate the wide trunk within about 3 ps, and every other
sink on clock-net layer values fitted to the second build's extraction
(section 2), and then puts the kit's values back
(``flow/imc_top/clock_balance.tcl``). It was run as the trial of section
9, from a scratch clone of ``d280824`` with the change, 21:14 to 22:09.
The balance converged in four passes, from 214.0 to 471.7 ps to 440.7 to
470.5 ps against a target of 471.7 ps, with 319 buffers, and the top
routed with no violation. Read flat on the routed tree before any ECO
(``runs/release_1_1_second/trial_fitted_balance.txt``):

=================================  ==================  ==================
Core clock, flat, before ECO       Second build        Fitted balance
=================================  ==================  ==================
Skew across the hierarchy, SS      101.5 ps            69.1 ps
Skew across the hierarchy, FF      81.0 ps             68.0 ps
Insertion, SS                      539.8 ps            502.5 ps
Top's own registers, SS            438.3 to 527.6 ps   433.3 to 502.5 ps
Partitions, SS                     512.7 to 539.8 ps   462.3 to 494.0 ps
Skew in a partition, SS            19.2 ps             19.2 ps
=================================  ==================  ==================

So the routed tree meets the implementation's 85 ps at SS and FF before
any ECO swap, with 15.9 ps to spare at SS, and the insertion falls by
37.3 ps. The flat timing check on the same routed tree, before the ECO,
found setup -5.4 ps at SS on one endpoint and three pins up to 13.3 ps
over the transition limit, which is the ECO's work (on the second
build the ECO began from -2.9 ps of setup and 14 slow drivers); hold was
+8.6 ps at SS and +3.2 ps at FF. The ECO, sign-off and the project's
other checks were not run on the trial. The change is in the flow from
the commit that adds this section on, outside the second build, and the
release build judged it (section 12). The fitted values come from one
build's extraction and are not derived from the kit's extraction rules.


11 Reference register by early and late arrival
-----------------------------------------------

**Cause.** The clock paths of the file's register
(``g_phase[6].u_slice.beat_index_late[1]``, on the register tree) and of
the FF corner's own choice (``u_estimator.correlations[96]``, behind the
estimator's clock gate on the main tree) were traced at FF on the second
build. They part at the clock port, so no pessimism removal is shared. In
midpoint the two lie 0.46 ps apart (270.74 and 270.27 ps), but the file's
register arrives from 254.74 to 286.74 ps and the FF choice from 252.20 to
288.34 ps, since the gated branch is deeper and its derates open a wider
window. A port delay with a reference pin counts from the pin's late
arrival for setup and its early one for hold, so the FF hold endpoints of
the clock move by 254.74 less 252.20 ps, which is the 2.53 ps read, and
the setup endpoints by 1.61 ps, which is what the writer read too.
``at_mean_arrival`` ranks registers by the midpoint, so the writer's rule
of least distance in midpoint and its flat 2 ps allowance could not
predict this.

**Fix** (``7900161``). The measure step records each register's early and
late arrival beside its midpoint. Where the corners chose apart, the
writer takes the register whose early and late arrivals lie least far,
at its worst corner, from those of each corner's own choice, and lists
the differences in the file. The read-back holds every endpoint at a
corner to the larger of the two differences there, plus 0.01 ps of
timer precision, in place of 2 ps at SS and FF and 4 ps at TT. A test
with made-up measurements checks the choice; under the old rule it
takes the register nearest in midpoint and fails. ``make views`` now
runs every step and fails at the end, and the manifest leaves a refused
file out and names it.

**Result.** The writer was run by hand on the second build's database
(22:59 to 23:05, ``runs/release_1_1_second/standalone_early_late.txt``). It
kept the same register for ``core_clk``, since no register of the top
lies nearer both the SS and the FF choice, and every endpoint moved by
exactly its register's difference, as the table lists.

==================  ==============  ============  ===============
Corner, ``func``    Setup moved     Hold moved    Allowed
==================  ==============  ============  ===============
SS                  0.26 ps         0.19 ps       0.27 ps
TT                  0.60 ps         1.21 ps       1.22 ps
FF                  1.61 ps         2.53 ps       2.54 ps
==================  ==============  ============  ===============

Both top files were written and passed, ``shift`` alike.
``checks/handoff_sdc.sh imc_top`` then passed: the worst setup and hold of
each mode at SS and FF lie within 1.6 ps of sign-off's (``func`` setup at
FF, 166.6 against 168.2 ps), against its tolerance of 3 ps. The
partition's files moved by up to 0.30 ps, each within its allowance.
At an input port of ``core_clk`` the file's register arrives later, so
hold at FF reads up to 2.53 ps better from the file than at sign-off.


12 Release build
----------------

``make signoff`` in a fresh clone of ``7900161`` with an empty
``build/``, 2026-12-25 23:11 to 2026-12-26 01:12. Stage times: partition
18.5 minutes to its views (detailed route 12.7); top synthesis 1.2
minutes, floorplan 0.9, placement 6.7, tree 3.6, global and detailed
route 47.8, final 3.9, ECO 9.1 (the flat reference included), views 2.3.
The top's detailed route ended with no violation. The partition's stages
had the same inputs as the second build's and gave the same figures.

Sign-off, the project's checks and the release runs are listed below
(excerpts in ``runs/release_1_1/``).

===========================================  =====================================
Run                                          Result
===========================================  =====================================
``imc_lane`` sign-off (``make signoff``)     SIGNOFF PASS, 28 passed
``imc_top`` sign-off (``make signoff``)      SIGNOFF PASS, 30 passed
``imc_lane`` project checks                  11 passed, 0 failed
``imc_top`` project checks                   11 passed, 0 failed
``imc_lane`` ``--release``                   SIGNOFF PASS, 28 passed
``imc_top`` ``--release``                    SIGNOFF PASS, 30 passed
Gray pointer report                          pass at SS and FF, 16 buses
Deskew record, RTL and routed netlists       pass, 9 cycles after each of 20 resets
``make views``                               both levels, 24 files, exit 0
SDC read-back, both levels                   HANDOFF_SDC PASS at each
``make test-views``                          3 passed
``make pictures``                            both levels drawn
===========================================  =====================================

The top's figures: setup +12.8 ps at SS, hold +0.5 ps at FF (at the
enable of ``g_phase[0].u_slice.u_sram``), clock slew at TT 34.2 ps
(target 55 ps), port skew 26.1 ps, static drop 0.78%, utilization 52.42%,
power 111.7 mW, 32,001 synthesised cells, coverage 98.99% of lines and
98.01% of branches, mutants 100%. The partition's equal the second
build's: setup +29.6 ps, hold +6.4 ps, clock slew 19.3 ps, port skew
8.3 ps, drop 0.37%, utilization 54.49%, power 5.26 mW. Flat at the top,
after the ECO: setup +12.8 ps at SS, hold +0.5 ps at FF in both modes, no
pin over its transition limit, the worst output 91.1 ps at
``scan_out[7]`` (SS), every output within its budget, rx clocks 186.6 ps
with 17.0 ps of skew.

**Core clock tree.** The balance converged in four passes as on the
trial of section 10 (440.7 to 470.5 ps on its estimate, 319 buffers).
Read flat on the base variant before the ECO
(``runs/release_1_1/clock_tree_before_eco.txt``) and after it
(``runs/release_1_1/clock_tree_after_eco.txt``):

=================================  ==================  ==================
Core clock, flat                   Before the ECO      After the ECO
=================================  ==================  ==================
Skew across the hierarchy, SS      69.1 ps             56.4 ps
Skew across the hierarchy, FF      68.0 ps             65.6 ps
Insertion, SS                      502.5 ps            497.5 ps
Top's own registers, SS            433.3 to 502.5 ps   441.1 to 497.5 ps
Partitions, SS                     462.3 to 494.0 ps   462.3 to 494.0 ps
Skew in a partition, SS            19.2 ps             19.2 ps
=================================  ==================  ==================

So the routed tree meets the implementation's 85 ps at SS and FF before
any ECO swap, and the clock slew at TT meets its 55 ps target.

**ECO.** It swapped 210 cells' flavours: three clock passes (leaf
groups from 434.8 to 502.5 ps to 442.2 to 497.5 ps), one setup pass from
-8.0 ps, three cells on input paths (section 3) and 11 drivers of slow
transitions. It found no hold miss and inserted no buffer, so its buffer
step is still untried on a clean route. Hold at FF came out at +0.5 ps,
the least margin of any release build.

**Hand-off views.** ``make views`` wrote both levels' views and all four
stand-alone SDC files, and exited 0
(``runs/release_1_1/handoff_views.txt``). At the top the file's
``core_clk`` register (``u_estimator.correlations[88]``) is none of the
corners' own choices. Its early and late arrivals lie up to 2.36 and
2.76 ps from the SS choice's, 1.25 and 1.66 ps from the TT choice's and
0.42 and 2.73 ps from the FF choice's, and every endpoint moved by at
most that (2.76 ps for setup at SS). The ``hclk`` register lies within 0.32 ps of
each corner's choice, and the partition's files moved by up to 0.30 ps. Read back against sign-off
(``checks/handoff_sdc.sh``), both levels passed within the check's 3 ps:
at the top the worst setup in ``func`` at FF reads 175.8 ps against
sign-off's 173.1 ps (2.7 ps apart), every other worst figure within
0.1 ps, and the five listed paths of each path group within 2.8 ps (the
``core_clk`` setup paths); at the partition every figure within 0.1 ps. The manifest lists 24
files.

Pictures: ``runs/imc_top_layout.png`` and ``runs/imc_lane_layout.png``
were drawn from this build's GDS.


13 What failed or was not checked
---------------------------------

* The top's hold at FF is +0.5 ps, at an SRAM enable. It passes, with
  less margin than the 3.9 ps of the second build.
* The top's stand-alone SDC times ``core_clk`` port paths up to 2.76 ps
  apart from sign-off, since sign-off takes another reference register
  at each corner. The worst setup in ``func`` at FF reads 2.7 ps better
  than sign-off's and the listed ``core_clk`` setup paths up to 2.8 ps
  apart, within the read-back's 3 ps.
* The ECO's buffer step did not run (no hold miss or slow pin left after
  the swaps), so its route is still untested on a clean trial.
* The partition's shift timing views leave out the registers behind clock
  gates (the kit's clock gate passes no rising edge with SE held in sta);
  sign-off's mended copies of the Liberty time them.
* Sign-off's record check passed against ``runs/signoff.csv`` as it was
  committed (figures of an earlier top). The file was then renewed from
  this build (``signoff run signoff/NAME.toml --record``, 01:51 to 02:14,
  SIGNOFF PASS at both levels with the record check not compared), so the
  record check of the next build compares against the release's figures.

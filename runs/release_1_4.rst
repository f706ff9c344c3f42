Release 1.4: repairs of the estimator, the step window and TAPS
================================================================

Release 1.4 repairs five faults of release 1.3's RTL that showed at the
ports of ``imc_top`` and ``imc_lane``, and implements the top again from
the repaired RTL. The partition's netlist at 8 taps is unchanged, so its
layout is release 1.3's. Times are UTC on 2026-12-27, with 8 threads a
flow step. Excerpts of the release build are in ``runs/release_1_4/``.


1 The change
------------

1.1 RTL
~~~~~~~

The five repairs are listed below with the rule of the specification or
the interface that release 1.3 broke (commits ``19cd5c9`` for the first
four and ``4c47141`` for the fifth).

====  ==========================================  ============================================  ==========================================
No.   Release 1.3                                 Cause                                         Repair
====  ==========================================  ============================================  ==========================================
1     At ``TAPS`` = 6 every lane p gives          ``imc_lane`` passed no ``TAPS`` to            Each level passes its ``TAPS`` to every
      16 x[8m+p-1] for a unity set, the           ``coef_bank``, ``tap_window`` and ``fir``,    module whose logic depends on it
      formula with j = p + k - 4                  and ``imc_top`` none to ``coef_slice`` and    (specification, section 8)
                                                  ``coef_loader``
2     A load or an ``EST_EN`` clear one cycle     ``CAPTURE`` tested the ending conditions      ``block_done`` first in ``CAPTURE``, and
      after the completing edge drops a           before ``block_done``, and the decimator      the ending conditions keep the decimator
      completed block whose SRAMs alternated;     completed a block in the cycle in which the   from completing a block in their cycle
      one in the completing cycle alternates      estimator left ``CAPTURE``                    (specification, section 6.1)
      the SRAMs for a discarded block
3     A load that lands while the step's swap     ``WAIT_SWAP`` ended only with no load         ``WAIT_SWAP`` ends at the first applied
      is in flight holds ``EST_BUSY`` until the   running and no set pending                    swap after the step's own set became
      host's set is swapped too                                                                 pending
4     A conflicting write in the step's read      The read waited for a cycle without a         The window opens in the cycle in which
      cycle delays the read and is stepped, so    conflict, and the window opened the cycle     the step would read, so each kind cancels
      each kind cancels in one landing cycle      after the read                                in two landing cycles
5     A ``DECIM`` lowered inside a pair takes a   The count within a pair wrapped under the     A pair ends once its count reaches or
      second vector without its first, or the     new spacing without ending the pair           passes the spacing, and the next valid
      same pair index twice (65 pairs summed)                                                   vector starts the next pair
                                                                                                (specification, section 6.1)
====  ==========================================  ============================================  ==========================================

At 8 taps the partition's synthesized netlist equals release 1.3's once
the source paths in its ``src`` attributes are set aside (both synthesized
with ``make imc_lane-synth``, SHA-256 of the edited netlists
``1cde4011``), and the release build's routed netlist of the partition
has release 1.3's SHA-256 (``50a27998``). Sign-off's equivalence check
passes at both levels on the release build.

1.2 Tests
~~~~~~~~~

Each repair has a test in a bench of its own beside release 1.3's twelve
runs, which are kept as they are (``tests/run_repairs.sh``). Each
``tests/cases/repair_*`` patch puts release 1.3's code back for one fault,
and ``tests/run_repair_cases.sh`` requires the matching test to fail
there. Both scripts run in CI.

=============  ==========================================  ======================================  ===============
Test           Checks                                      Release 1.3 (``f99f281``)               Repaired RTL
=============  ==========================================  ======================================  ===============
taps6          Eight partitions at ``TAPS`` = 6, one per   FAIL: lane 0 gives 27808 for 32368,     PASS
               ``lane_index``, a unity and eight random    16 x[8m-1] (6,354 failures)
               sets against the filter formula
block_end      ``LOAD``, ``LOAD`` with ``SWAP_NOW``, two   FAIL: at two distances a kind gives     PASS
               ``LOAD`` writes and an ``EST_EN`` clear,    STEPS +0 with the SRAMs alternated
               each swept over ten core cycles across a    (9 failures)
               block end at non-zero step sizes, then
               ``LOAD`` over the twenty cycles after it
est_busy       A ``LOAD`` swept from F-6 to F+10 against   FAIL: F+1 to F+4 read ``STATUS``        PASS
               the record end that swaps the step's set    0xF (4 failures)
cancel_window  ``OFFSET[5]``, ``SET_SELECT`` and a         FAIL: one cancelling cycle a kind       PASS
               selected-entry commit, each swept over      (3 failures)
               ten core cycles across a step
decim_pair     ``DECIM`` 4 lowered to 2 at each of the     FAIL: at counts 4, 8 and 12 every       PASS
               16 vector counts of pair 16, four sweeps,   ``OFFSET`` moves by one step; at 7,
               on a stream whose pairs all sum to 0        11 and 15 the block sums 65 pairs
                                                           (72 failures)
taps6_top      The top at ``TAPS`` = 6: a unity and a      FAIL: the step moves the gain tap of    PASS
               random set over AHB, and one step from      phase 0 by 1, expected 2 (24
               the unity set, against the filter formula   failures)
=============  ==========================================  ======================================  ===============

The block_end sweeps of the repaired RTL give five discarded and five
stepped trials for each kind of load and six and four for the ``EST_EN``
clear, with the SRAMs alternating exactly for the stepped blocks. The
cancel_window sweeps give exactly two cancelling cycles for each kind, with
nothing of a cancelled step written.

The decim_pair test reads the decimator's capture strobes in the bench as
well as the offsets, since on its stream a pair index taken twice still
sums to 0. It lowers ``DECIM`` from 4 to 2 inside pair 16 only: it raises
no ``DECIM``, changes none in the first or last pairs, and puts no invalid
vector beside the change. The model's decimator counts the vectors of a
pair in the same way (``tests/test_model.py``, a block with the spacing
lowered from 16 to 4 at each count).

The block_end trials run with ``OFF_STEP`` 3, ``GAIN_STEP`` 2 and
``TIME_STEP`` 1, on a stream whose offset in lane 5 and gain in lane 2 fix
the sign of those terms. Each trial reads back every entry and offset after
the block, and after the next swap the filter output must follow the
stepped set where the block was stepped and the unstepped set where it was
discarded. A last sweep moves a ``LOAD`` over the twenty core cycles after
the block end. Every one of its trials must be stepped, and at least one
must have the step's load restart a running host load (13 of 20 on the
repaired RTL). A throw-away copy of the loader in which the step's load
does not restart a running one failed the test with 280 failures. It is not
kept in the tree.

The taps6_top test builds the top's repair bench at ``TAPS`` = 6 with a
copy of the partition whose default is 6, because the top does not pass
``TAPS`` to the hardened partitions (specification, section 8). It checks
the outputs of four sets, 241 to 259 vectors each, against the formula with
j = p + k - 3, and one random set carries a non-zero beat 3. Its repair
case takes ``TAPS`` off the top's coefficient slices and loader, as release
1.3 had them.

Gaps of these tests:

* A loader without ``TAPS`` passes taps6_top, since at 6 taps it only
  sends beat 3 as well, which no port shows. The slices' ``TAPS`` is seen
  only through the centre tap that the step moves.
* The flow builds both levels at 8 taps only, and nothing checks that both
  levels are built with the same ``TAPS``.
* The block_end signs rest on the stream's statistics, about four standard
  deviations of a block sum at the end of the run. CI runs seed 1, and seeds
  2 to 9 passed once. An immediate ``SWAP_NOW`` swap is not reached.
* The runner's time-out and missing-verdict paths have not been seen to
  fail a run.


2 Release build
---------------

2.1 The build of ``19cd5c9``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is built by ``make signoff`` of ``19cd5c9`` in a clean clone
with an empty ``build/``, started on 2026-12-27 at 15:08 UTC, with 8
threads a flow step. The partition ran from 15:08 to 15:50 and signed off
in that ``make``, and its ``--release`` run followed beside the top's
route (16:32 to 17:14).

============  ========================  ====================  ========================
Level         ``make signoff``          Project checks        ``--release``
============  ========================  ====================  ========================
``imc_lane``  SIGNOFF PASS, 28 passed   11 passed, 0 failed   SIGNOFF PASS, 28 passed
``imc_top``   not signed off            not run               not run
============  ========================  ====================  ========================

The partition's routed netlist has release 1.3's SHA-256 (``50a27998``),
and its sign-off figures are release 1.3's (setup +29.6 ps, hold +6.4 ps,
5.26 mW, ``runs/release_1_4/imc_lane_release.txt``). Its sign-off passed
again, with the same figures, in each later ``make signoff`` on the same
build (section 2.3).

The top's stages took the times below. Its place and clock tree steps ran
beside CI, which slowed them against release 1.3's 1,006 and 617 s.

==========  ==========  ==========================================================
Stage       Time        Result
==========  ==========  ==========================================================
synth       166 s
floorplan   140 s
place       872 s
cts         849 s       balance from 200.7 to 527.5 ps in pass 1 to 493.8 to 551.8
                        ps in five passes (383 buffers); setup +0.7 ps, hold +15.0
                        ps on placement parasitics after the repair
route       9,391 s     global route without overflow; the detailed route left 3
                        Rect Only markers on M4 of ``clknet_4_10__leaf_core_clk_regs``
                        from its 39th to its 63rd iteration and ended with none
final       439 s       0 router markers
eco         see 2.3     no run has ended with its buffers routed
==========  ==========  ==========================================================

2.2 The routed top
~~~~~~~~~~~~~~~~~~

Before the ECO the routed top had -68.2 ps of setup, -11.8 ps of hold and
-275.8 ps of TNS on the flow's own timing, with its leaf groups from 455.4
to 557.7 ps (release 1.3: -14.2 ps, -4.6 ps, 457.0 to 531.5 ps). Its paths
were read in OpenROAD from the routed database and its SPEF
(``runs/release_1_4/top_routed_paths.txt``):

* The worst setup path runs from ``u_handshake.access_address[2]``
  through the register read multiplexer to
  ``u_handshake.response_data[31]``. Its launching register's clock
  arrives at 544.4 ps and the capturing one's at 464.6 ps, so 79.8 ps of
  skew between two leaf groups makes the whole miss. The eight worst
  endpoints are ``response_data`` bits and four estimator ``sums`` bits.
  The ECO stage's clock pass and setup swaps take setup to +9.3 ps.
* After the ECO's data swaps, one endpoint missed hold:
  ``u_estimator.u_decimator.vector[2]``'s scan input, at -6.0 ps at FF,
  fed straight from ``vector[10]``'s output, already at the slowest
  flavour. Its launching clock arrives at 279.6 ps and the capturing one
  at 333.1 ps. The clock pass had given the launching leaf group's chain
  (``clkbuf_leaf_23_core_clk_regs`` and four balance buffers) the fastest
  flavour for its late arrival at SS. The next endpoints were at +3.0 ps
  (``slot[0]``'s scan input) and +4.9 ps, under the stage's 5 ps target.
* One pin is over the transition limit at SS: ``_36009_/A1``, at
  323.1 ps against 320 ps, at the end of a 128 um net that
  ``place8880`` (``BUFx2``, already at the fastest flavour) drives. No
  flavour swap mends it, and ``BUFx2`` has no stronger cell of its width.

2.3 ECO stage changes and their runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage gained a hold pass on the clock (``3c364dc``): a hold miss
whose data part has no cell left to slow takes the slower flavour on its
launching register's leaf chain, one step at a time, and a step stays only
where the sum of hold shortfalls under the target shrinks, the worst hold
does not fall and setup keeps its target. On this top four steps took hold
from -6.0 to +5.3 ps with setup unchanged at +9.3 ps, in 362 swaps in all,
so the stage needs no hold buffer (``runs/release_1_4/eco_stage.txt``).
The transition miss above still needs a buffer, and so a route.

Each run below is ``make signoff`` on the build of section 2.1, which
redid only the stages whose inputs had changed: the top's ECO stage and
what follows it. Times are UTC, 2026-12-27 and 28; the router's lines
are in ``runs/release_1_4/eco_route.txt``.

====  ============  ===========  ==================================================================
Run   Commit        Time         ECO route and result
====  ============  ===========  ==================================================================
1     ``3c364dc``   21:48-23:35  2 buffers for transition, 4 nets routed again. Try 1 stopped
                                 3 minutes into the router's first pass at the scan enable pin
                                 of ``u_loader.coef_return[30]`` without an access point
                                 (DRT-1231), on net ``net9073``, which no change touched. Try 2
                                 freed that net and 49 nets within 1 um of the cell: 524
                                 violations after the first pass (M1 and M2 spacing mostly), 376
                                 after the second and 377 at 60% of the third. Stopped.
2     ``7d5e62d``   23:36-00:15  a stop now frees the pin's own net first, and its neighbours'
                                 nets only at the next stop, clock nets kept. Try 1 stopped at
                                 the same pin; stopped in try 2's pin access for the trials below.
3     ``914be67``   00:22-01:59  trial with ``ECO_BUFFER_STEP=0``: the swaps alone, no route.
                                 Sign-off of the top below.
4     ``914be67``   00:23-01:53  default settings, on a copy of the same build. Try 1 stopped at
                                 the same pin; try 2 freed ``net9073`` alone: 391 violations
                                 after the first pass (149 M1 and 220 M2 spacing). Stopped.
====  ============  ===========  ==================================================================

Four route trials were made from the routed database in sessions of their
own, apart from the flow. A detailed route of the routed database with
nothing changed stopped at the same pin (DRT-1231), so as the router
stands no detailed route of this database ends unless that pin's net is
routed again. With ``net9073`` and the two transition nets freed and no
swap, the first pass had 215 violations at 50%. With ``detailed_route
-no_pin_access``, so that the router kept the access points that the
database stores from the flow's route, and a new buffer given those of a
placed cell of its master, orientation and site phase, the route stopped
at the same pin (DRT-1231). With the ECO's swaps as well, that router
aborted while it built the guides, since a swapped cell's new master has
no stored access points. The router reports this error when none of a
pin's access points lies inside the box of the worker that handles the
pin's net, as the router's source has it.

The trial of run 3 gives the top's sign-off on the swaps alone
(``runs/release_1_4/imc_top_trial_signoff.txt``): SIGNOFF FAIL, 29 checks
passed and the electrical check failed on that one pin, 0.3231 ns against
0.32 ns at SS in the functional and the shift mode. Its figures are below
(``report.json`` of that run).

=================================  ================  ====================================
Figure                             Trial (run 3)     Target or limit
=================================  ================  ====================================
Setup slack, SS                    +9.3 ps           not negative
Hold slack, FF                     +5.3 ps           at least +3 ps (goal)
Transition, ``_36009_/A1`` at SS   323.1 ps          320 ps
Power at the workload              85.79 mW          at most 90.0 mW (goal)
Port skew at port registers        20.8 ps           50 ps
Static drop                        0.55%             1.5%
Utilization                        52.44%            51.0 to under 52.5%
DRC                                PASS, 206 of the  clean
                                   die's 1,026
                                   windows
=================================  ================  ====================================

Its ``record`` check passed all 17 items against the figures that
``runs/signoff.csv`` holds from release 1.3. Its project checks were stopped at
01:17, so that run 4's route had the memory it needed, and did not end.


2.4 State after the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build's top was not signed off. Its one transition miss needed a
buffer, and no ECO route finished on that top. Every route stopped at the
scan enable pin of ``u_loader.coef_return[30]`` (DRT-1231), whether or not
cells were added or swapped, with the stored access points too, and also
with nothing changed at all. Freeing that pin's scan enable net let the
route go on, and its new route then held about 390 violations, 149 of them
M1 and about 220 M2 spacing, whether or not 49 nets around the pin were
freed as well. The cause of DRT-1231 at that pin is not known. The top's
sign-off in the default settings, its project checks and ``--release``
run, the views, the power and Gray pointer reports, the deskew simulation
of the routed netlists, the pictures and the targets table were not made
on that build. The deskew simulation of the repaired RTL passed (9 cycles
after each of 20 resets, 2026-12-27 16:42 UTC, and in CI).


3 Second build
--------------

3.1 Changes
~~~~~~~~~~~

The second build adds the fifth repair (``4c47141``) and changes the top's
route stage and floorplan (``4aed9b3``).

* The global route step's transition repair aims at 35% under the limit
  (``ROUTE_SLEW_MARGIN``, 208 ps), where 20% (256 ps) had left the first
  build's worst pin at 254.1 ps on global route parasitics and 347.3 ps
  once detailed routing was extracted. Over the first build's pins above
  200 ps on global route parasitics, detailed routing read up to 1.5 times
  the estimate (``runs/release_1_4/top_grt_slew.txt``).
* The route stage runs at 14 threads (``ROUTE_CORES``), a fixed count that
  enters the stage's hash.
* ``CORE_GROWTH`` is 1.19, the growth that the first build measured from
  the scan netlist to the routed top (4,031 to 4,793 um2). At 1.10 that
  top ended at 52.44%, 0.06 points under its band's upper bound. The core
  is now 530.50 x 177.12 um (first build 528.77 x 177.12 um).

3.2 The build of ``4aed9b3``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second build is ``make signoff`` of ``4aed9b3`` in a clean clone with
an empty ``build/``, started on 2026-12-28 at 03:17 UTC. CI of ``edf5f97``
ran beside its first hour. The partition's stages repeated the first
build's, with the same routed netlist (SHA-256 ``50a27998``), and its
sign-off passed again: SIGNOFF PASS with 28 checks in the ``make``, 11
project checks passed and 0 failed, and its ``--release`` run SIGNOFF PASS
with 28 checks (04:27 to 05:11 UTC).

==========  ==========  ==========================================================
Stage       Time        Result
==========  ==========  ==========================================================
synth       315 s
floorplan   143 s       core 530.50 x 177.12 um
place       1,191 s     beside CI
cts         941 s       balance from 324.3 to 509.7 ps in pass 1 to 477.2 to 547.7
                        ps in five passes (406 buffers); 3,717 hold buffers
route       9,089 s     global route without overflow; the detailed route (1 h 47
                        min at 14 threads, 25.0 GB) left 3 Rect Only markers on M4
                        from its 7th iteration and ended with none in its 57th
final       436 s
eco         see below   the route of its buffers stopped (DRT-1231)
==========  ==========  ==========================================================

In the global route step the transition repair inserted 783 buffers in 444
nets (first build 275 in 162), and the timing repair then met setup
(+0.9 ps) and took hold from -48.1 ps to its 15 ps margin with 87 buffers
in 1,621 s. The routes had no overflow. Read afterwards on global route
parasitics, 17 pins were over the 320 ps limit, all but two on one net:
``net7498``, driven by ``place7498`` (``BUFx5``) at 99 ps to 18 loads
about 90 um away, whose global route is 195.5 um long, 64.4 um on M2 and
76.4 um on M3, and gives 418.7 ps at its loads. The first build had no pin
over 256.9 ps at the same point (``runs/release_1_4/top_grt_slew.txt``).
The transition repair had aimed at 208 ps before the timing repair, so
the timing repair and its incremental routes left these nets as they are.

Before the ECO the routed top had -3.7 ps of setup and -21.0 ps of hold on
the flow's own timing, with its leaf groups from 460.8 to 550.6 ps. Sixteen
pins of ``net7498`` were over the transition limit, up to 334.5 ps once
extracted. The ECO stage's clock pass took the leaf groups to 473.4 to
534.5 ps, and its 397 flavour swaps took setup to +0.7 ps and hold to
-6.7 ps (32 endpoints, mostly scan inputs in the decimator). Its hold
clock pass undid each of its steps, since none shrank the sum of hold
shortfalls, and twelve pins stayed over the transition limit. The buffer
step then added 30 delay cells and one buffer (31 cells, 62 nets routed
again), and the first try of their route stopped in the router's first
pass at the scan enable pin of ``u_estimator.cancels[6]`` without an
access point (DRT-1231), on ``net8976``, as the first build's stopped at
another scan enable pin. The second try, with ``net8976`` routed again, reported DRT-1231 at the scan enable pin of ``u_regs.command_address[0]`` at 30% of its first pass, with 239 violations, and went on to 40% with 239 violations at 08:23 UTC, when the build was stopped so that this record could land. Lines of the stage are in
``runs/release_1_4/eco_stage_2.txt``.

3.3 Transition repair after the timing repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``c6ce171`` runs the transition repair once more at the end of the global
route step (``flow/imc_top/post_grt.tcl``), on the final global route, and
routes the changed nets incrementally. It was judged at global route on a
copy of the second build's clock tree database, whose global route step
repeated the build's to the same repair counts: the new pass inserted 16
buffers in 11 nets in 65 s, and no pin was left over 208 ps (worst
207.9 ps on global route parasitics), with every net guided. Its detailed
route, ECO stage and sign-off have not run.


3.4 Hold on the saved global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second build's route stage ended its timing repair at +0.9 ps of setup
and +15.0 ps of hold, and the routed top read -21.0 ps of hold. Its saved
global route database, read again with the flow's constraints and
``estimate_parasitics -global_routing``, gives -24.4 ps of setup and
-18.2 ps of hold, with the routed database's worst hold endpoints near the
top of its list. Detailed routing therefore took about 3 ps of hold, and
the rest was lost inside the global route step, after its repair had read
its figures. The table below gives the readings, read with
``runs/release_1_4/grt_hold.tcl`` (lines in
``runs/release_1_4/top_grt_hold.txt``).

=========================================================  =========  ========
Database                                                   Setup      Hold
=========================================================  =========  ========
Second build, the repair's own reading                     +0.9 ps    +15.0 ps
Second build, saved global route read again                -24.4 ps   -18.2 ps
Second build, routed and extracted                         -3.7 ps    -21.0 ps
Trial, repair on the same clock tree database              +0.6 ps    +15.0 ps
Trial, after the global routes of its changes              -36.3 ps   -20.5 ps
Trial, second round of repair and its routes               +0.2 ps    +14.9 ps
Trial, third round                                         +0.2 ps    +14.9 ps
Trial, its saved database read again                       +0.2 ps    +14.9 ps
=========================================================  =========  ========

The trial ran the stage's repairs from ``post_grt.tcl`` on a copy of the
second build's clock tree database, with every existing cell locked while
the new ones were legalised. Its legalisation moved no cell, so the change
after its repair came from the global routes of the nets that the repair
had changed, which the repair had timed without those routes. A second
round of ``repair_timing`` on the routed changes took 90 s and its own
routes moved neither figure, and the saved database read again gives the
figures of the session. The worst hold paths are scan shifts between
flops on different clock leaves. At ``u_estimator.odd_a[14]`` the capture
leaf's buffer took 69.1 ps, against 15.4 ps at the launch leaf.


4 Third build
-------------

4.1 Changes
~~~~~~~~~~~

``c28b6ae`` raised the route stage's hold margin to 40 ps in the stock
repair. A ``make signoff`` of it, resumed on the second build's folder,
found 4,598 endpoints under that margin, against 965 at 15 ps, and its
repair had reached iteration 3,910 of the hold loop after about two hours
when it was stopped (17:13 UTC). It went no further.

``24bfcce`` moves the route stage's repairs to ``post_grt.tcl``
(``SKIP_INCREMENTAL_REPAIR``). The transition repair, then rounds of
``repair_timing`` at a 20 ps hold margin (``ROUTE_HOLD_MARGIN``), each
followed by the incremental global route of its changes and a new reading,
until the routed changes keep the margins or three rounds have run
(``ROUTE_REPAIR_ROUNDS``), and a last transition repair. Every existing
cell is locked while the new ones are legalised.

4.2 The build of ``24bfcce``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of ``24bfcce`` ran in a clone whose ``build/`` held the
second build's folder, from 17:29 UTC. Every stage of the partition and the
top's stages up to the clock tree had unchanged inputs and were taken from
the second build, so this is not a build from an empty folder. The
partition's sign-off passed again (SIGNOFF PASS, 28 passed). The top's
global route step took 43.7 minutes, with no overflow. Its readings are
below.

==================================  =========  ========  ==========================
Point                               Setup      Hold      Repair
==================================  =========  ========  ==========================
Global route                        -182.5 ps  -41.5 ps
Round 1, repaired                   +0.6 ps    +20.0 ps  1,492 s, 1,521 hold
                                                         endpoints at the start
Round 1, routed                     -42.2 ps   -30.2 ps
Round 2, repaired                   +0.3 ps    +20.0 ps  234 s, 173 hold endpoints
Round 2, routed                     +0.3 ps    +20.0 ps
Final, after the transition repair  +0.3 ps    +20.0 ps  4 buffers in 4 nets
==================================  =========  ========  ==========================

The detailed route started at 18:00 UTC at 14 threads and did not
converge. The table gives the router's violation counts after its passes,
against the second build's. The build was stopped at 19:45 UTC in the 14th
pass, and its final and ECO stages and the top's sign-off did not run.

====================  ======  =====  =====  ====  ====  ====  ====  ====
Pass                  0       1      2      3     4     5     9     12
====================  ======  =====  =====  ====  ====  ====  ====  ====
Second build          13,443  1,535  1,069  65    14    10    3     3
Third build           13,862  2,161  1,793  445   345   317   299   280
====================  ======  =====  =====  ====  ====  ====  ====  ====

After the 10th pass, 86 of the 290 violations lay in one 40 x 30 um window
over ``u_estimator`` (x 240 to 280 um, y 120 to 150 um), mostly shorts and
spacing on M1 and M2, and the rest were spread over the core. The cells in
that window fill 43.3% of it on this build's global route database and
42.5% on the second build's, with 911 and 824 hold cells, so density there
changed little. Why the router converges worse than on the second build is
not known.

5 Open
------

The top of release 1.4 is not signed off, so the records of release 1.3
stand for the current release. What is open:

* The third build's top. Its detailed route held 280 violations after
  13 passes and was stopped, and its final and ECO stages and sign-off did
  not run. The cause of the slower convergence is not known.
* No ECO route of buffers has finished on a top. On the first two builds
  the route stopped at a scan enable pin without an access point
  (DRT-1231), on a net that no change touched, and the cause is not known.
  Freeing the pin's net moved the error to another pin. The third build's
  route stage keeps 20 ps of hold on global route parasitics so that its
  ECO stage can end with swaps, which the second build's figures (3 ps
  lost in detailed routing) support but no routed top of this flow shows
  yet.
* No build of the current flow has run from an empty ``build/``. The third
  build took the partition and the top up to the clock tree from the
  second build's folder, whose inputs are unchanged. From an empty folder
  the second build took 4 h 11 min to the top's final stage, and the ECO
  stage and both sign-offs follow, about six hours in all.
* The top's standard cells take 4,886 um2 on the second build's global
  route, against the 4,773.4 um2 that ``runs/signoff.csv`` records from
  release 1.3 (its 2% allows up to 4,868.9 um2), so sign-off's record
  check will fail until ``signoff run --record`` renews the figure from a
  routed top of this flow. The top's utilization there is about 52.37%
  against the band's upper bound of 52.5%.
* Not run on any build of release 1.4: the top's sign-off, its project
  checks and ``--release`` run, ``make views`` and ``make test-views``,
  the power and Gray pointer reports, the deskew simulation of the routed
  netlists, the layout pictures and the targets table.
* The partition's ``--release`` run and sign-off passed on every build.
  The repair tests' gaps are listed in section 1.2.

The documents name the new rules where a reader looks for them
(specification, sections 6.1, 6.3, 6.4 and 8, and the interface,
sections 3, 6 and 7).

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
               block end
est_busy       A ``LOAD`` swept from F-6 to F+10 against   FAIL: F+1 to F+4 read ``STATUS``        PASS
               the record end that swaps the step's set    0xF (4 failures)
cancel_window  ``OFFSET[5]``, ``SET_SELECT`` and a         FAIL: one cancelling cycle a kind       PASS
               selected-entry commit, each swept over      (3 failures)
               ten core cycles across a step
decim_pair     ``DECIM`` 4 lowered to 2 at each of the     FAIL: at counts 4, 8 and 12 every       PASS
               16 vector counts of pair 16, four sweeps,   ``OFFSET`` moves by one step; at 7,
               on a stream whose pairs all sum to 0        11 and 15 the block sums 65 pairs
                                                           (72 failures)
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

The block_end test runs at zero step sizes, so it does not show that a
step's load restarts a host load with the stepped set. No test builds a
6-tap top. The runner's time-out and missing-verdict paths have not been
seen to fail a run.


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


3 Open
------

The top of release 1.4 is not signed off, so the records of release 1.3
stand for the current release. What is open:

* The top's one transition miss needs a buffer, and no ECO route has
  finished on this top. Every route stopped at the scan enable pin of
  ``u_loader.coef_return[30]`` (DRT-1231), whether or not cells were
  added or swapped, with the stored access points too, and also with
  nothing changed at all. Freeing that pin's scan enable net lets the
  route go on, and its new route then holds about 390 violations, 149 of
  them M1 and about 220 M2 spacing, whether or not 49 nets around the
  pin are freed as well. The next build can remove the need: the route
  stage's repair left this net at 323.1 ps after detailed routing, and a
  tighter transition margin there, or a buffer on such a long net before
  detailed routing, would leave the ECO stage with swaps alone, as
  release 1.3's was.
* Not run on this build: the top's sign-off in the default settings, its
  project checks and ``--release`` run, ``make views`` and ``make
  test-views``, the power report, the Gray pointer report, the deskew
  simulation of the routed netlists, the layout pictures and the targets
  table. The trial's project checks were stopped, to leave memory to run
  4's route. The deskew simulation of the repaired RTL passes (9 cycles
  after each of 20 resets, on this build's clone, 2026-12-27 16:42 UTC,
  and in CI).
* A ``DECIM`` lowered inside a pair can give one pair a second vector
  without its first, found by reading the decimator and not simulated.

The documents name the new rules where a reader looks for them
(specification, sections 6.1, 6.3, 6.4 and 8, and the interface,
sections 3, 6 and 7).

Release 1.4: repairs of the estimator, the step window and TAPS
================================================================

Release 1.4 repairs four faults of release 1.3's RTL that showed at the
ports of ``imc_top`` and ``imc_lane``, and implements the top again from
the repaired RTL. The partition's netlist at 8 taps is unchanged, so its
layout is release 1.3's. Times are UTC on 2026-12-27, with 8 threads a
flow step. Excerpts of the release build are in ``runs/release_1_4/``.


1 The change
------------

1.1 RTL
~~~~~~~

The four repairs are listed below with the rule of the specification or
the interface that release 1.3 broke (commit ``19cd5c9``).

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
=============  ==========================================  ======================================  ===============

The block_end sweeps of the repaired RTL give five discarded and five
stepped trials for each kind of load and six and four for the ``EST_EN``
clear, with the SRAMs alternating exactly for the stepped blocks. The
cancel_window sweeps give exactly two cancelling cycles for each kind, with
nothing of a cancelled step written.

The block_end test runs at zero step sizes, so it does not show that a
step's load restarts a host load with the stepped set. No test builds a
6-tap top. The runner's time-out and missing-verdict paths have not been
seen to fail a run.


2 Release build
---------------

Release 1.4 is built by one ``make signoff`` of ``19cd5c9`` in a clean
clone with an empty ``build/``, started on 2026-12-27 at 15:08 UTC, with
8 threads a flow step. The partition ran from 15:08 to 15:50 and signed
off in that ``make``, and its ``--release`` run followed beside the top's
route (16:32 to 17:14).

============  ========================  ====================  ========================
Level         ``make signoff``          Project checks        ``--release``
============  ========================  ====================  ========================
``imc_lane``  SIGNOFF PASS, 28 passed   11 passed, 0 failed   SIGNOFF PASS, 28 passed
``imc_top``   not yet run               not yet run           not yet run
============  ========================  ====================  ========================

The partition's routed netlist has release 1.3's SHA-256 (``50a27998``),
and its sign-off figures are release 1.3's (setup +29.6 ps, hold +6.4 ps,
5.26 mW, ``runs/release_1_4/imc_lane_release.txt``).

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
eco         running     hold buffers routed again (below)
==========  ==========  ==========================================================

Before the ECO the routed top had -68.2 ps of setup, -11.8 ps of hold and
-275.8 ps of TNS on the flow's own timing, with its leaf groups from 455.4
to 557.7 ps (release 1.3: -14.2 ps, -4.6 ps, 457.0 to 531.5 ps). The ECO
stage's clock pass took the groups to 462.6 to 554.0 ps, and its 348
flavour swaps took setup to +9.3 ps and hold to -6.0 ps, with one pin over
the transition limit. The paths behind the -68.2 ps were not read. The
stage then added 14 hold buffers and 2 buffers for slew, and routed their
32 nets again. The first try stopped on a scan enable pin without an access
point (DRT-1231 at ``u_loader.coef_return[30]``), and the second try routed
that net and 49 nets around it again. That route was still running when
this record was written: its first pass ended with 615 markers, and at
20:34 UTC its second pass was at 30% with 558, against the flow's route of
the whole die, whose second pass took 42 minutes. The top therefore has no
sign-off yet, and the ECO stage's buffer step has again not finished a
route within a session.


3 Open
------

The top's ECO stage had not ended when this record was written. The records
of release 1.3 stand for the current release until the top of this build
signs off. The items below were not run on this build: the top's sign-off,
project checks and ``--release`` run, ``make views`` and ``make
test-views``, the power report, the Gray pointer report, the deskew
simulation of the routed netlists, the layout pictures and the targets
table. The deskew simulation of the repaired RTL passes (9 cycles after
each of 20 resets, on this build's clone, 16:42 UTC, and in CI).

The documents name the new rules where a reader looks for them
(specification, sections 6.1, 6.3, 6.4 and 8, and the interface,
sections 3, 6 and 7). A ``DECIM`` lowered inside a pair can give one pair
a second vector without its first, found by reading the decimator and
not simulated.

Runs
====


1 Flow runs
===========

Each row is one flow run that reached the stage named, with the figures of
its own report. Setup slack is the worst over all clocks at the slow
corner, hold slack at the fast corner. Before the clock tree, clocks are
ideal and hold is not yet repaired. Figures at the top rest on the
partition's abstract and the SRAMs' single-corner views, so they are
estimates. DRC is the router's own count; the sign-off decks were not run.

The table lists the runs in the order they were made.

=====  ======  ==========  ==========  ==========  ==========  ========  ===  ======  ==========================
Level  Stage   Parasitics  Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC  Util    Record
=====  ======  ==========  ==========  ==========  ==========  ========  ===  ======  ==========================
lane   synth   none        282         0           n/a         n/a       n/a  n/a     lane_synthesis_vt_mix
lane   synth   none        264         0           n/a         n/a       n/a  n/a     lane_synthesis_vt_mix
lane   place   placement   100.9       0           no path     0         n/a  48.5%   lane_scan_swap_exceptions
lane   place   placement   52.8        0           -2.6        0         n/a  48.5%   lane_scan_swap_exceptions
lane   place   placement   123.1       0           -2.6        0         n/a  48.5%   lane_outline
top    place   global      -189.0      -7,638.9    -13.2       0         n/a  51.7%   top_placement
lane   cts     placement   stopped     n/a         n/a         n/a       n/a  n/a     lane_cts_hold
lane   final   extracted   88.0        0           5.4         0         0    52.1%   lane_route_utilization
top    place   global      -120.6      -5,106.6    -13.6       0         n/a  51.7%   top_placement
lane   place   global      55.4        0           -2.2        0         n/a  50.5%   lane_route_utilization
lane   final   extracted   44.1        0           4.8         0         0    54.4%   lane_route_utilization
top    place   global      -195.1      -10,126.0   -13.5       0         n/a  51.7%   top_placement
lane   final   extracted   36.2        0           6.0         0         0    54.5%   lane_signoff_pass
top    place   placement   45.3        0           -14.6       n/a       n/a  51.8%   top_route_first
top    final   extracted   -3.8        -4.9        -12.6       0         0    52.2%   top_route_first
top    final   extracted   -12.8       -33.2       -10.4       0         0    52.4%   top_route_second
top    final   extracted   -14.9       -41.2       -7.8        0         0    52.4%   top_route_fourth
top    eco     extracted   7.8         0           -7.8        0         0    52.4%   top_route_fourth
top    final   extracted   -88.4       -4,148.8    -12.3       0         0    52.6%   top_route_fifth
top    eco     extracted   2.8         0           -12.6       0         0    52.6%   top_route_fifth
top    final   extracted   -37.6       -712.6      -15.5       0         0    52.5%   top_route_sixth
top    eco     extracted   2.2         0           -7.6        0         0    52.5%   top_route_sixth
top    final   extracted   -50.1       -540.9      -12.9       0         0    52.4%   top_route_seventh
top    eco     extracted   2.2         0           -2.0        0         0    52.4%   top_route_seventh
top    eco     extracted   7.4         0           4.9         0         0    52.4%   top_route_seventh
top    final   extracted   -50.1       -540.9      -12.9       0         0    52.4%   top_route_eighth
top    eco     extracted   7.4         0           4.9         0         0    52.4%   top_route_eighth
top    cts     placement   6.7         0           15.0        n/a       n/a  52.3%   top_output_ports
lane   final   extracted   27.3        0           6.4         0         0    54.54%  release_1_1, first build
top    final   extracted   -31.4       -254.5      -3.4        0         24   52.49%  release_1_1, first build
top    eco     extracted   9.3         0           0.8         0         24   52.49%  release_1_1, first build
lane   final   extracted   n/a         n/a         n/a         0         0    54.49%  release_1_1, first build
lane   final   extracted   29.6        0           6.4         0         0    54.49%  release_1_1, second build
top    final   extracted   -2.9        -2.9        -0.4        0         0    52.45%  release_1_1, second build
top    eco     extracted   6.7         0           3.9         0         0    52.45%  release_1_1, second build
lane   final   extracted   29.6        0           6.4         0         0    54.49%  release_1_1
top    final   extracted   -5.4        -5.4        3.2         0         0    52.42%  release_1_1
top    eco     extracted   12.8        0           0.5         0         0    52.42%  release_1_1
lane   final   extracted   29.6        0           6.4         0         0    54.49%  release_1_2
top    eco     extracted   12.8        0           0.5         0         0    52.42%  release_1_2
top    eco1    extracted   12.8        0           0.5         0         0    52.42%  release_1_2
lane   final   extracted   29.6        0           6.4         0         0    54.49%  release_1_4
top    cts     placement   0.7         0           15.0        n/a       n/a  n/a     release_1_4
top    final   extracted   -68.2       -275.8      -11.8       0         0    52%     release_1_4
top    eco     extracted   9.3         0           5.3         0         0    52.44%  release_1_4, trial
lane   final   extracted   29.6        0           6.4         0         0    54.49%  release_1_4, second build
top    final   extracted   -3.7        -3.7        -21.0       0         0    52%     release_1_4, second build
top    eco     extracted   0.7         0           -6.7        0         0    n/a     release_1_4, second build
top    route   global      -24.4       n/a         -18.2       0         n/a  n/a     release_1_4, second build
top    route   global      0.3         n/a         20.0        0         n/a  n/a     release_1_4, third build
=====  ======  ==========  ==========  ==========  ==========  ========  ===  ======  ==========================

The release 1.2 rows' partition and release 1.1 top are those of the
release 1.2 build of ``379b860`` (``runs/release_1_2.rst``, section 4),
which rebuilt them unchanged, with the same databases as the first release
build. The release 1.4 rows come from its build of ``19cd5c9``: the
partition's from its sign-off, the top's clock tree row from the flow's
repair after the balance, and its final row from the ECO stage's reading
of the routed database, whose utilization the flow reports as 52%
(``runs/release_1_4.rst``, section 2). Its trial row is the ECO stage's
own reading after its swaps, in the trial that leaves the buffer step out
(``make signoff`` of ``914be67`` with ``ECO_BUFFER_STEP=0``), which routed
nothing. The second build's rows come from its build of ``4aed9b3``
(section 3 of the same record): the final row is the ECO stage's reading
of the routed database, and the eco row its reading after the swaps, ahead
of the buffer step whose route did not finish. Its route row is its saved
global route database read again (section 3.4), and the third build's
route row is the reading at the end of its global route step, worst over
both corners (section 4). The ``eco1`` row gives the
flat timing of the ECO's run record and the router's count of the stage's
own routing (``runs/release_1_2/eco1_record.txt``, ``eco1_stage.txt``).


2 Deskew simulation
===================

``runs/release_1_1/deskew_seed1.txt`` is the record of the deskew
simulation on the released RTL (commit ``826b608``), written by
``DESKEW_RECORD=1 bash tests/run_deskew.sh +seed=1``. It gives the seed, for
each of the 20 resets the skew that the bench drew for each lane and the
phase of each ``rx<n>_clk`` against ``core_clk``, the latency after each
reset, and the commit of the checkout, or ``uncommitted`` where the bench,
the RTL or the script differ from it. Every lane aligned after every reset,
with skews of up to 12 samples, and the latency from the marker sample's
read to ``acq_data`` was 8 edges (9 cycles) each time, against the
specification's limit of 11 cycles.

The same simulation was then run on the routed netlists
(``DESKEW_NETLIST=1``). Both records were written on the release 1.0
build, in its clone at commit ``5b858a3``, on the eighth top, in its clone
at commit ``286bba4``, on the second release 1.1 build, of commit
``c46278d`` (``runs/release_1_1_second/``), and on the release 1.1 build,
in its clone of commit ``7900161``
(``runs/release_1_1/deskew_netlist_seed1.txt``), each time with the same
seed, skews, phases and latencies; the netlist run took
506 s on the release 1.0 build and 484 s on the signed-off one. The first
netlist runs used the second routed top's netlist, the signed-off
partition's netlist, the platform's ASAP7 cell models and the project's
fakeram models. The kit's models exist for RVT only, so the script copies
them under the LVT and SLVT names. Verilator built the netlists in 712 s on
4 threads and ran the 13 us of the simulation in 514 s, within the limit of
30 minutes. That first record is ``runs/deskew_netlist_seed1.txt`` of commit
``4fe5863``, and the present one
``runs/release_1_1/deskew_netlist_seed1.txt``. Every lane aligned after
each of the 20 resets, with the same skews and phases as on the RTL, the
latency was 8 edges (9 cycles) each time, 6,699 output vectors were checked
and the ``SWAP_BUSY`` check passed. The 36 reset synchronizer checks ran on
the RTL only, because each level's netlist is flat.

Two runs on the netlists failed first. The cell models and the netlists carry
no delay, so every clock buffer switches in the same time step as its input,
and a flop on a deeper branch of the tree took its neighbour's new value at
the same edge. The lanes aligned, but no output vector matched its inputs:

::

    [1076001] FAIL output at vector time 1056 matches no recent input vector
    DESKEW FAIL output at vector time 1056 matches no recent input vector (124 failures)

A delay of 10 ps on every flop, latch and SRAM output removed the race. The
bench reads ``SWAP_BUSY`` 10 ps after each core edge, however, so it saw the
bit fall one cycle late:

::

    DESKEW FAIL word launched one edge before SWAP_BUSY fell is of set 1, expected the old set 0 (1 failures)

With 5 ps the run passed. The runs are compared below.

==========================  ==============  ================  ============
Figure                      No delay        10 ps             5 ps
==========================  ==============  ================  ============
Resets aligned              20 of 20        20 of 20          20 of 20
Latency after each reset    none measured   8 edges           8 edges
Output vectors checked      0               6,700             6,699
Failures                    124             1 (bench read)    0
Run time                    not recorded    495 s             514 s
==========================  ==============  ================  ============

The delays stand in for the clock-to-output time and are the same for every
cell, so the netlist run checks the function and the clock structure of the
netlists, not their timing, which sign-off and the flat timing check cover.


3 Layout pictures
=================

``runs/imc_top_layout.png`` and ``runs/imc_lane_layout.png`` are generated by
``flow/common/picture.py`` (``make pictures``) from the GDS of each routed
level, with names from the DEF of the same run, and each carries its generator
in its PNG text. The present pictures show both levels of the release 1.1
build (``runs/release_1_1.rst``), drawn in its clone. They mark the partitions, the SRAMs, the channels
between partitions, the top's own cells, the partition's flops by unit and
the pins by interface, with M5 to M7 drawn faintly.


4 Release 1.0
=============

Release 1.0 is the flow of commit ``5b858a3`` (RTL of ``826b608``).

- ``make signoff`` in a fresh clone of ``5b858a3`` with an empty ``build/``,
  2026-12-24, 16:24 to 19:08 UTC (``runs/top_route_sixth.rst``):
  ``imc_lane`` SIGNOFF PASS, 28 passed
  (``runs/release_1_0/imc_lane_signoff.txt``); ``imc_top`` SIGNOFF FAIL, 27
  passed, failed: slack, clocks, electrical
  (``runs/release_1_0/imc_top_signoff.txt``); project checks 11 passed, 0
  failed on the partition and 9 passed, 2 failed on the top
  (``runs/release_1_0/imc_lane_checks.txt``,
  ``runs/release_1_0/imc_top_checks.txt``). The clocks check failed only on
  the pending row of the hclk slew, which this run had met.
- ``signoff run signoff/NAME.toml --release`` on that build, with the stale
  row taken out of ``signoff/pending`` and rows added for the two top
  misses, as committed with this record: ``imc_lane`` SIGNOFF PASS, 28
  passed (``runs/release_1_0/imc_lane_release.txt``); ``imc_top`` SIGNOFF
  FAIL, 28 passed, failed: slack (hold -7.6 ps at FF, 2 endpoints) and
  electrical (one pin at 321.1 ps against 320)
  (``runs/release_1_0/imc_top_release.txt``).
- On the same build: ``make views`` wrote the hand-off views of both levels
  to ``build/handoff/``, ``make pictures`` the layout pictures,
  ``checks/gray_pointer_report.sh`` the Gray pointer report
  (``runs/gray_pointer_report.txt`` of commit ``3578ec6``; the script's
  header listed the top's base database while its timing read the ECO
  database, so the script with that header fixed, as committed with this
  record, was run in the clone, which the report's first lines state), and
  ``tests/run_deskew.sh`` the deskew records on the RTL and the routed
  netlists. The report, the deskew records and the pictures were written
  again on the signed-off build (section 5) and now hold its figures; those
  of release 1.0 are in the history of commit ``3578ec6``.

The fifth top, an earlier clean-checkout ``make signoff`` of ``f98bbd9``,
is recorded in ``runs/top_route_fifth.rst``.


5 Signed-off build
==================

``make signoff`` in a fresh clone of ``286bba4`` with an empty ``build/``,
2026-12-25 02:27 to 04:42 UTC: ``imc_lane`` SIGNOFF PASS, 28 passed;
``imc_top`` SIGNOFF PASS, 30 passed; project checks 11 passed, 0 failed at
each level. ``--release`` on that build with ``signoff/pending`` empty:
SIGNOFF PASS at both levels, 28 and 30 passed. On the same build,
``tests/run_deskew.sh`` wrote the deskew records on the RTL and the routed
netlists, ``checks/gray_pointer_report.sh`` the Gray pointer report,
``make views`` the hand-off views and ``make pictures`` the layout
pictures. Excerpts are in ``runs/top_route_eighth/``, the record in
``runs/top_route_eighth.rst``.

The build before it, ``make signoff`` of ``5505d68`` moved to ``086be00``
(2026-12-24 21:31 to 2026-12-25 01:13), signed off both levels with one
project check failing (flat setup -1.7 ps at SS); its record is
``runs/top_route_seventh.rst``.


6 Release 1.1
=============

Release 1.1 is the flow of commit ``7900161`` (RTL of ``826b608``).

- ``make signoff`` in a fresh clone of ``7900161`` with an empty
  ``build/``, 2026-12-25 23:11 to 2026-12-26 01:12 UTC: ``imc_lane``
  SIGNOFF PASS, 28 passed; ``imc_top`` SIGNOFF PASS, 30 passed; project
  checks 11 passed, 0 failed at each level (``runs/release_1_1/``).
- ``signoff run signoff/NAME.toml --release`` on that build, with
  ``signoff/pending`` of ``7900161``: SIGNOFF PASS at both levels, 28 and
  30 passed.
- On the same build: ``make views`` (both levels, all four stand-alone
  SDC files read back, the manifest), ``make test-views``, ``make
  pictures``, ``checks/gray_pointer_report.sh`` and
  ``tests/run_deskew.sh`` on the RTL and the routed netlists. The record
  is ``runs/release_1_1.rst``, section 12.

The second build of release 1.1, ``make signoff`` of ``c46278d`` (17:12 to
19:16 the same day), signed off both levels and was marked as release 1.1
first. It handed over no top SDC and missed the core skew target before
the ECO (``runs/release_1_1.rst``, section 5, excerpts in
``runs/release_1_1_second/``).

The first build of release 1.1, ``make signoff`` of ``5cabc5d`` (13:19 to
16:33 the same day), failed at the top on routing and DRC and at the
partition on its utilization check (``runs/release_1_1.rst``, section 4,
excerpts in ``runs/release_1_1_first/``).


7 Releases 1.2 to 1.4
=====================

Release 1.2 is recorded in "Release 1.2: acq_valid held until the first
swap, in metal only" and its power in "Release 1.2: power at the
workload". The trial tops and the release build of release 1.3 are in
"Release 1.3: power recovery at the top", and the repairs and build of
release 1.4 in "Release 1.4: repairs of the estimator, the step window and
TAPS". The
record "Releases and earlier builds" lists every release with its commit,
rebuild command and verdicts, and holds the items closed so far and the
open items and weak points in full.

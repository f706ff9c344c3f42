# Gummite-IMC

Gummite-IMC is the interleaved-digitizer mismatch corrector of an 8 GS/s
oscilloscope front-end ASIC, in ASAP7 at 1.0 GHz. It takes eight 12-bit
digitizer lanes, each on its own recovered 500 MHz clock, aligns them on the
digitizer's marker in the lanes' elastic buffers, filters every phase with an
eight-tap periodically time-varying FIR, and delivers eight corrected 16-bit
samples per core cycle. A background estimator steps the coefficients between
records, and a 32-bit AHB-Lite slave reaches the registers and SRAMs. The
design has two levels: the lane partition `imc_lane`, hardened once and placed
eight times, and the top `imc_top` with the deskew controller, ten SRAMs, the
estimator and the acquisition interface.

![Routed top level: partitions, SRAMs, channels and pins](runs/imc_top_layout.png)

The picture is the routed top of the release 1.1 build below, drawn by
`flow/common/picture.py` (`make pictures`). The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table of the plan is in `doc/design_review.rst`, and
`doc/integration.rst` holds the notes for chip integration.

## Sign-off

**Release 1.1** is the flow of commit `7900161` (RTL frozen at `826b608`,
specification, section 13). It was built by one `make signoff` from a
clean checkout of that commit with an empty `build/`, 2026-12-25 23:11 to
2026-12-26 01:12 UTC, both levels from RTL to GDS with the top's ECO,
their whole sign-off and the project's checks (`runs/release_1_1.rst`,
section 12):

| Level | `make signoff` | Project checks | `--release` |
|---|---|---|---|
| `imc_lane` | SIGNOFF PASS, 28 passed | 11 passed, 0 failed | SIGNOFF PASS, 28 passed |
| `imc_top` | SIGNOFF PASS, 30 passed | 11 passed, 0 failed | SIGNOFF PASS, 30 passed |

On the same build the hand-off views of both levels, with all four
stand-alone SDC files read back against sign-off, the manifest, the Gray
pointer report, the deskew records on the RTL and the routed netlists,
and the layout pictures were made (`runs/release_1_1/`). The integration
notes, the pictures and every figure below come from this build. No item
is pending, so `signoff/pending` is removed.

Release 1.1 replaces release 1.0 (flow `5b858a3`, `runs/top_route_sixth.rst`),
which was marked with the top failing sign-off (slack and electrical) and
only the partition signed off. Release 1.1 signs off both levels from one
build, judges every output port, carries spare cells at both levels, hands
over stand-alone SDC files of both levels, and meets the core clock's
skew target before any ECO. It was first marked from a build of commit
`c46278d`, which signed off both levels but handed over no top SDC and
missed the skew target before the ECO (101.5 ps); the build of `7900161`
carries the fixes of both and replaces it (`runs/release_1_1.rst`,
sections 5, 10 and 11). A first build, of `5cabc5d`, had failed at the
top on router violations and at the partition on utilization (section 4).

## Results

The table gives the release 1.1 build's figures. Figures at the top rest
on the partition's timing views and the SRAMs' typical-only views, except
the flat ones, so they are estimates.

| Target | Limit | Release 1.1 build (`7900161`) |
|---|---|---|
| Throughput | 8 samples per core cycle | 8.0 |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | 9 cycles after each of 20 resets, RTL and routed netlists (`runs/release_1_1/deskew_*seed1.txt`) |
| Line / branch coverage | 90% / 90% | top 98.99% / 98.01%, partition 100% / 100% |
| Mutants (all / control) | 85% / 70% | 100% / 100% at both levels |
| Sign-off verdict | SIGNOFF PASS | PASS at both levels, `--release` too |
| Setup slack, SS | not negative | partition +29.6 ps; top +12.8 ps |
| Hold slack, SS and FF | not negative | partition +6.4 ps; top +0.5 ps (FF) |
| Clock slew at TT | 60 ps (target 55 ps) | partition 19.3 ps; top 34.2 ps |
| Port skew at port registers | 50 ps | partition 8.3 ps; top 26.1 ps |
| DRC, LVS, routing rules | clean | pass at both levels |
| Static drop | 1.5% per level | partition 0.37%; top 0.78% |
| Utilization | partition 54% (53.0 to <54.5), top 52% (51.0 to <52.5) | partition 54.49%; top 52.42% |
| Power at the workload | none | top 111.7 mW, partition 5.26 mW |
| Core clock insertion | 600 ps | 497.5 ps (flat, SS; 502.5 ps before the ECO) |
| Core clock skew across the hierarchy | 100 ps (target 85 ps) | before the ECO 69.1 ps (SS), 68.0 ps (FF); after it 56.4 ps (SS), 65.6 ps (FF) |
| Core clock skew in a partition | 80 ps | 19.2 ps |
| rx clock insertion / skew | 350 ps / 80 ps | 186.6 ps / 17.0 ps, every lane |
| Gray pointer buses | each bit 800 ps, spread 250 ps | pass at SS and FF, all 16 buses (`runs/release_1_1/gray_pointer_report.txt`) |
| Flat timing, both modes, SS and FF | not negative | setup +12.8 ps (SS, func), hold +0.5 ps (FF, func and shift) |
| Flat transitions, every cell pin | 320 ps | no pin over |
| Output ports, transition at 10 fF and budget | 320 ps, slack not negative | worst 91.1 ps at `scan_out[7]` (SS), every budget met |
| Scan shift through every chain | every chain | pass |
| Four-state reset simulation | no control output unknown | pass, both levels |
| Stand-alone SDC, read back against sign-off | worst setup and hold per mode within 3 ps | pass at both levels; top within 2.8 ps (listed `core_clk` setup paths), partition within 0.1 ps |

The excerpts are in `runs/release_1_1/`, those of earlier builds in their
runs' folders.

## Closed

- **Both levels signed off from one build**, with the release runs, the
  views of both levels, the Gray pointer report, the deskew records and
  the pictures (above).
- **Core clock skew target before any ECO.** On the second build of
  release 1.1 the routed tree spread over 101.5 ps at SS before the ECO.
  The balance's global route overstated every default-width clock net by
  about 38 ps against the extraction, while the partition trunk's wide
  wires were estimated within 3 ps, so the west register tree came out
  earliest. `flow/imc_top/clock_balance.tcl` now measures the register
  tree on clock-net layer values fitted to the extraction and the
  partition pins on the kit's. On the release build the routed tree reads
  69.1 ps at SS and 68.0 ps at FF before the ECO, against the target of
  85 ps (`runs/release_1_1.rst`, sections 2, 10 and 12). Two other
  attempts came first (a driver per trunk half and stray sinks moved, kept;
  a balance on full global routes, 100.0 ps, not taken in).
- **Top's stand-alone SDC.** A port delay with a reference pin counts from
  the pin's late arrival for setup and from its early one for hold, while
  the committed SDC takes, at each corner, the register nearest the mean
  in the midpoint of the two. The writer now takes the register nearest
  each corner's choice in early and late arrival, lists the differences
  in the file, and holds each endpoint to them plus 0.01 ps in place of a
  flat 2 ps, which the second build's top had broken (2.53 ps). On the
  release build both top files were handed over, every endpoint within
  2.76 ps of the committed file, and read back against sign-off within
  2.8 ps (`runs/release_1_1.rst`, sections 11 and 12).
- **Output ports.** The flat timing check judges every output port of
  each level, its transition at the SDC's 10 fF against 320 ps and its
  slack against its output delay, and lists a port that has no budget in
  a mode with its reason. It fails the eighth top at `scan_out[17]`
  (619.4 ps at SS, from a buffer left beside its chain's last flop, 270 um
  from the pin). At the top every output is now driven from a buffer at
  its pin (`runs/top_output_ports.rst`); on the release build the worst
  output leaves at 91.1 ps (SS) and every port meets its budget.
- **East and west halves of the core clock.** On the eighth top's routed
  tree before the ECO, lanes 4 to 7 were clocked 45 ps before lanes 0 to 3:
  the one net that fed both 128 um halves of the partition trunk ran on M4
  to the west and mostly on M6 to the east. Each half now has a driver of
  its own and wide wires (kept off M5 and off the nets into the partition
  pins); on the release build the eight partitions' latest registers lie
  within 12.5 ps of each other before the ECO
  (`runs/release_1_1/clock_tree_before_eco.txt`).
- **Clock slew at TT.** The builder's clusters took in flops up to 65.6 um
  from their leaf buffer, which set the worst clock slew (59.3 ps). Such a
  flop now moves to a nearer leaf buffer under the same root (worst clock
  slew at TT on the release build 34.2 ps, inside the implementation's
  55 ps).
- **Input target of the ECO** is derived from the tree that it works on:
  the ECO stage reads the flat reference register on the routed level
  (`checks/flat_reference.tcl`) and adds its shift against the views' to
  the setup target (18.2 ps on the release build, 17.9 ps on the seventh
  top).
- **Constraints by mode that stand alone.** `make views` hands over
  `imc_lane_func.sdc`, `imc_lane_shift.sdc`, `imc_top_func.sdc` and
  `imc_top_shift.sdc`, written by `constraints/standalone.sh` with the
  reference registers as literal pins of the build, and reads each back
  in sta against sign-off's worst paths at SS and FF within 3 ps
  (`checks/handoff_sdc.sh`, seen failing with a clock or a port budget
  taken out, `make test-views`). `build/handoff/manifest.csv` lists every
  hand-off file with its size, sha256, commit and date
  (`runs/release_1_1/handoff_views.txt`). `make views` runs every step
  (`flow/common/views.sh`) and fails at the end if one failed; the
  manifest leaves a refused file out and names it.
- **Spare cells** in both levels: four groups of 12 or 13 at the top
  (gates, a tie cell and a scan flop on each clock of the unit) and two
  groups of five gates in each partition (specification, section 9.3;
  `runs/spare_cells.rst`).
- **Shift timing behind clock gates** in the flat timing check: with
  `scan_en` held, sta passed only the falling edge through the kit's clock
  gate and left 7,101 of the top's registers untimed in `shift`; the check
  now holds the scan flops' SE pins instead (`b21153f`, with its tests).
- Run excerpts of earlier builds sit in their runs' folders with a first
  line that names run and commit; a stage's hash no longer depends on the
  checkout's path.

## Open

- **Hold margin at the top.** Hold at FF is +0.5 ps on the release build,
  at the enable of a coefficient SRAM (`g_phase[0].u_slice.u_sram`). It
  passes, with less margin than any earlier build (3.9 ps on the second).
- **Stand-alone SDC against sign-off.** A stand-alone file names one
  reference register for all corners, and sign-off takes another at each
  corner, so the top's `core_clk` port paths time up to 2.76 ps apart
  from sign-off. The read-back allows 3 ps, and the listed `core_clk`
  setup paths read up to 2.8 ps apart, so a later build may exceed it.
- **Partition utilization margin.** The partition sits within 0.01 points
  of its band (54.49%); any growth of its cells fails the floorplan check.
  A fix that needs a new state bit in a partition cannot be made in
  metal, since it carries no spare flop.
- **The ECO's buffer step has not finished a clean route** (scratch trials
  of the eighth top, `runs/top_route_eighth.rst`); the release build's ECO
  needed only flavour swaps.
- **Shift timing views.** The partition's shift Liberty views are written
  with `scan_en` held, and the kit's clock gate then passes no rising edge
  in sta, so they leave out the arcs of registers behind clock gates.
  Sign-off reads mended copies of the kit's Liberty and times those
  registers.
- **Clock-net layer values of the balance** were fitted to one build's
  extraction and are not derived from the kit's extraction rules; a
  change of the top's floorplan or tree needs them fitted again.
- Weak points: the reset-pin crossings into the partitions are listed with
  scheme `other`; before the first swap after reset the outputs carry
  whatever set the banks hold; each kind of host write cancels a step in
  one landing cycle, where the specification allows two, and the bench does
  not hold the window; three partition mutants are caught only by the
  partition's own bench; the top's own logic is about twice its planned
  size, mostly the estimator.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform and its fakeram macros, OpenSTA (`sta`), KLayout, Python 3.11
with pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, deskew simulation and its bad-RTL cases, benches with coverage and mutants, `--early` of both levels, the partition placed afresh in `build/ci/place` and held to the placement check (`checks/run_placement.sh`), `--early` and the floorplan check, the four-state reset simulation and the tests of the project's own checks; ends with `N passed, N failed` |
| `make imc_lane-final`, `make imc_top-eco` | the flow to GDS (stages `synth floorplan place cts route final eco abstract`, `eco` at the top only), each stage redone when its inputs' content changes |
| `make pictures` | the layout pictures of both routed levels in `runs/` |
| `make views` | after `make signoff`, the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for func and shift at slow, fast and typical, netlist, SPEF, and one stand-alone SDC for each mode (`constraints/standalone.sh`), read back against sign-off's timing (`checks/handoff_sdc.sh`), with `manifest.csv` of every file's size, sha256, commit and date |
| `make test-views` | the read-back check on the partition's hand-off files, and its failure with a clock or a port budget taken out |
| `make checks` | the project's own checks on both routed levels (`checks/run_all.sh`) |
| `make signoff` | both levels to their views; each level signed off and held to the own checks as soon as its views are built (`make -k -j4`) |
| `make golden` | the model's golden vectors in `tests/cases` |

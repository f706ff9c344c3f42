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

![Routed top level](runs/imc_top_6_final.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table of the plan is in
`doc/design_review.rst`, and `doc/integration.rst` holds the notes for chip
integration.

## Status

The RTL is frozen at commit `826b608` (specification, section 13). Both
levels are routed to GDS, and `make views` builds the hand-off views.

- **`imc_lane` is signed off**: SIGNOFF PASS, 27 checks passed
  (`runs/imc_lane_signoff.txt`, `runs/lane_signoff_pass.rst`), and all 11 of
  the project's own checks pass on it (`runs/imc_lane_checks.txt`).
- **`imc_top` is not signed off.** Its second routed run passed 26 of the
  sign-off's checks, DRC, LVS, static drop, levels, equivalence, crossings,
  gate simulation, bench, coverage and mutants among them, and failed slack,
  clocks and electrical by small margins (`runs/imc_top_signoff.txt`). Of the
  project's own checks, scan shift, Gray pointers and the four-state reset
  simulation pass, and the clock tree, flat timing and floorplan checks fail
  (`runs/imc_top_checks.txt`). Every miss stands in `signoff/pending`, which
  was written after that run; `signoff run signoff/imc_top.toml --only
  slack,clocks,electrical` with it gives OPEN for all three.

The table compares the targets with the measured results, each with the run
that gave it. Partition figures come from its routed database of commit
`c82248b` (RTL `826b608`). Top figures come from its second routed run, with
the flow of commit `d6f37c6` (`runs/top_route_second.rst`). Figures at the top
rest on the partition's timing views and the SRAMs' typical-only views, except
the flat ones, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples per core cycle | 8.0 | sign-off bench, test=workload |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | 9 cycles (8 edges) after each of 20 resets | `tests/run_deskew.sh`, `runs/deskew_seed1.txt` |
| Bench runs | all pass | top 12 of 12, partition 12 of 12 and 3 of 3 of its own bench | `runs/imc_top_signoff.txt`, `runs/imc_lane_signoff.txt` |
| Line / branch coverage | 90% / 90% | top 99.0% / 98.0%, partition 100% / 100% | same |
| Mutants (all / control) | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 20; top 30 / 20 with the present bench; partition 28 / 19 at a release | same; the present bench in `signoff run signoff/imc_top.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/imc_lane.toml --release` |
| Sign-off verdict | SIGNOFF PASS | partition PASS; top FAIL, 26 passed, 3 failed | same |
| Setup slack, SS | not negative | partition +36.2 ps; top -12.8 ps at 5 endpoints | same |
| Hold slack, SS and FF | not negative | partition +6.0 ps (FF); top -3.2 ps at SS on 4 endpoints, FF met | same |
| Data slew | 320 ps | partition met; top 8 pins over, worst 378 ps | same |
| Clock slew at TT | 60 ps | partition 19.9 ps; top 151 ps on 81 flops | same |
| Port skew at port registers | 50 ps | partition 8.3 ps; top 51.5 ps at 5 acquisition registers | same |
| Core clock insertion from the top pin | 600 ps | 525.9 ps (flat, SS) | `runs/imc_top_checks.txt` |
| Core clock skew across the hierarchy | 100 ps | **176.8 ps** (flat, SS); 116.4 ps at FF | same |
| Core clock skew in a partition | 80 ps | 18.9 ps in place, 19.8 ps alone | same, `runs/imc_lane_checks.txt` |
| rx clock insertion / skew | 350 ps / 80 ps | 181.2 ps / 16.5 ps (SS) | same |
| Gray pointer buses, 16 in 8 placements | each bit 800 ps, spread 250 ps | latest bit 562.8 ps, spread 32.2 ps | `runs/imc_top_checks.txt` |
| Flat timing, both modes, SS and FF | not negative | setup -12.8 ps; **hold -33.4 ps** (SS), -31.1 ps (FF) | same |
| Scan shift through every chain | every chain | 19 chains of the top with the partitions, 2 of the partition | same |
| Four-state reset simulation | no control output unknown | pass, both levels | same |
| Static drop | 1.5% per level | partition 0.37%; top 1.03% | sign-off runs |
| DRC / LVS | clean | 0 / pass at both levels | sign-off runs |
| Utilization | 54% / 52% | partition 54.47%, top 52.36% | `checks/floorplan.py` in the check runs |
| Channels between partitions | at most 12 um | 8.64 um | same |
| SLVT share | at most 35% of cells | partition 0.2%, top 0.4% | same |
| Pins and routing over partitions | specification, section 9 | **4 acquisition pins 0.47 um off their columns, `scan_out[16]` on the south edge** | `runs/imc_top_checks.txt` |
| Die | about 3:1 at the top | partition 55.3 x 70.7 um, top 535.7 x 181.4 um | specification, section 9.1 |
| Cells | partition 24,000, top 15,000 own (planned) | partition 14,244 placed, top 29,583 own logic cells | sign-off runs |

## Open

- **Top clock tree.** The core clock's skew across the hierarchy is 176.8 ps
  against 100 ps, and flat timing misses hold by 33.4 ps from the partitions'
  `out_data` to the acquisition registers. The top's own flops already
  spread from about 375 to 500 ps, the east part of the register tree being
  late, so the next change is a balanced trunk along the channel with taps
  placed by script, as the specification plans, with the partition alignment
  measured on global-route parasitics (`runs/top_route_second.rst`).
- **Top sign-off misses.** Setup -12.8 ps (5 endpoints), hold -3.2 ps at SS
  (4 endpoints), 8 data pins over the slew limit, clock slew 151 ps at TT on
  81 estimator flops and port skew 51.5 ps at 5 acquisition registers. An ECO
  stage on the routed database was tried and stopped, because the detailed
  router reworked the whole die (`runs/top_route_first.rst`); it is not in
  the flow yet.
- **Top pins.** The lowest acquisition bit of lanes 4 to 7 sits 0.47 um west
  of its column and `scan_out[16]` is on the south edge, both from the pin
  placement in `flow/imc_top/floorplan.tcl`, which needs a new placement.
- **Signed-off state not yet repeated by one `make signoff`.** The partition's
  PASS and the top's figures come from runs started by hand on the databases
  that `make` builds; a whole `make signoff` from a clean checkout has not
  been run.
- **Weak points.** The reset-pin crossings into the partitions are listed
  with scheme `other`, which sign-off takes on its reason; the partition's
  own sign-off checks those synchronizers. A lane reset alone leaves
  overflow bits on the other lanes and none on the lane that was reset.
  Before the first swap after reset the outputs carry whatever set the banks
  hold, with `acq_valid` high once aligned; the host must follow the bring-up
  order. The partition's hold at FF is +6.0 ps alone; the flat run's paths
  inside the partitions were not read one by one.

  The top's one surviving control mutant (`rtl/eb_write.sv` line 37 in lane
  3, `rx_valid` taken as 1 in the aligned term of the write enable, so the
  word at a framing error is written) is visible at the ports, because it
  hides the underflow that a framing error at zero read margin must also
  flag (specification, section 12). Run test=lane_errors now drives that case
  on every lane and catches it: top mutants 30 of 30 and control mutants
  20 of 20 in `signoff run signoff/imc_top.toml --only
  lock,design,bench,coverage,mutants`. The estimator's exact check failed for
  most seeds through three faults of the bench, which are fixed, and passes at
  `+seed` 1 to 32. Only two signs of its first step rest on the stimulus
  (specification, section 14.1). Each kind of host write cancels a step in one
  landing cycle, and the bench does not hold the window to the two cycles of
  the specification.

  A release counts only the design's own bench, which for the partition is
  the top's bench, and not `tb/imc_lane_tb.sv`. That left the partition at
  25 of 30 mutants (83.3% against 85%) and 19 of 20 control mutants. Run
  test=swap now swaps in eight corner sets, with 0x9999 and 0x6666 on two
  taps of every phase, so every tap meets the doubled Booth digits of both
  signs, and run test=workload requires that STATUS shows no running lane as
  ready. `signoff run signoff/imc_lane.toml --release` gives SIGNOFF PASS
  with 28 of 30 and 19 of 20. Three mutants are caught by the partition's
  own bench alone. The inverted clock of word 10's clock gate shows only
  while `scan_en` is high, which the top's bench never drives, because a
  scan-inserted netlist under gate simulation would shift instead. The
  halt flag of the write side, lost at a framing error (also with an
  overflow), changes only events in the few cycles before the re-arm, which
  the sticky `LANE_ERR` bits at the top cannot show.
- The top's own logic is about twice its planned size, mostly the estimator.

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
| `make imc_lane-final`, `make imc_top-final` | the flow to GDS (stages `synth floorplan place cts route final abstract`), each stage redone when its inputs' content changes |
| `make views` | hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for func and shift at slow, fast and typical, netlist, SPEF, SDC |
| `make checks` | the project's own checks on both routed levels (`checks/run_all.sh`) |
| `make signoff` | both levels to their views, the whole sign-off of the partition and the top, then the own checks |
| `make golden` | the model's golden vectors in `tests/cases` |

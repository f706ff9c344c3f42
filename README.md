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

The picture is the routed top of release 1.0, drawn by `flow/common/picture.py`
(`make pictures`). The specification is `doc/specification.rst`, the ports
and registers are in `doc/interface.rst`, the review table of the plan is in
`doc/design_review.rst`, and `doc/integration.rst` holds the notes for chip
integration.

## Release 1.0

Release 1.0 is the flow of commit `5b858a3`, with the RTL frozen at commit
`826b608` (specification, section 13). One `make signoff` ran in a fresh
clone of `5b858a3` with an empty `build/`: both levels from RTL to GDS, the
top's ECO stage included, the whole sign-off of both levels and the
project's checks (`runs/top_route_sixth.rst`). Then `signoff run
signoff/NAME.toml --release` ran for each level on that build, with
`runs/signoff.csv` and `signoff/pending` as committed here (`runs/runs.rst`,
section "Release 1.0").

- **`imc_lane` is signed off**: SIGNOFF PASS, 28 checks passed
  (`runs/imc_lane_signoff.txt`), and SIGNOFF PASS at its release run
  (`runs/imc_lane_release.txt`). All 11 of the project's own checks pass
  (`runs/imc_lane_checks.txt`).
- **`imc_top` is not signed off.** Its sign-off gave SIGNOFF FAIL with 27
  checks passed; failed: slack (hold -7.6 ps at FF on 2 endpoints), data
  slew (one pin at 321.1 ps against 320) and clocks, which failed only on a
  pending row for the hclk slew that this run had met
  (`runs/imc_top_signoff.txt`). Its release run gave SIGNOFF FAIL with 28
  passed; failed: slack and electrical, the same two misses
  (`runs/imc_top_release.txt`). The project's checks: 9 passed, 2 failed,
  both flat hold at FF (`runs/imc_top_checks.txt`). Each miss, its best
  figure and its cause are listed under Open; the sign-off's misses stand
  in `signoff/pending` as well. The release goes on from this routed
  database.

## Results

The table compares the targets with the measured results of release 1.0
(flow `5b858a3`, `runs/top_route_sixth.rst`). The partition's databases are
byte for byte those of its earlier builds. Figures at the top rest on the
partition's timing views and the SRAMs' typical-only views, except the flat
ones, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples per core cycle | 8.0 | sign-off bench, test=workload |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | 9 cycles (8 edges) after each of 20 resets, RTL and routed netlists | `runs/deskew_seed1.txt`, `runs/deskew_netlist_seed1.txt` |
| Line / branch coverage | 90% / 90% | top 98.99% / 98.01%, partition 100% / 100% (100% / 96.8% at its release run) | `runs/imc_top_signoff.txt`, `runs/imc_lane_signoff.txt`, `runs/imc_lane_release.txt` |
| Mutants (all / control) | 85% / 70% | top 100% / 100%; partition 100% / 100%, 28 of 30 and 19 of 20 at its release run | same |
| Sign-off verdict | SIGNOFF PASS | partition PASS; **top SIGNOFF FAIL**, 27 passed | same |
| Setup slack, SS | not negative | partition +36.2 ps; top +2.2 ps | same |
| Hold slack, SS and FF | not negative | partition +6.0 ps; **top -7.6 ps** at FF (2 endpoints) | same |
| Data slew | 320 ps | partition met; **top 321.1 ps** on one pin | same |
| Clock slew at TT | 60 ps | partition 19.9 ps; top 54.9 ps | same |
| Port skew at port registers | 50 ps | partition 8.3 ps; top 27.2 ps | same |
| DRC, LVS, routing rules | clean | pass at both levels | same |
| Static drop | 1.5% per level | partition 0.37%; top 0.77% | same |
| Utilization | 52% | top 52.46% | same |
| Core clock insertion | 600 ps | 596.8 ps (flat, SS) | `runs/imc_top_checks.txt` |
| Core clock skew across the hierarchy | 100 ps | 93.6 ps (SS), 73.6 ps (FF) | same |
| Core clock skew in a partition | 80 ps | 19.8 ps | same |
| rx clock insertion / skew | 350 ps / 80 ps | 186.7 ps / 17.0 ps, every lane | same |
| Gray pointer buses | each bit 800 ps, spread 250 ps | pass at SS and FF, all 16 buses | `runs/gray_pointer_report.txt` |
| Flat timing, both modes, SS and FF | not negative | setup met; hold met at SS; **-7.6 ps** (FF, func), **-18.2 ps** (FF, shift, `scan_in` into lanes 0 to 3) | `runs/imc_top_checks.txt` |
| Scan shift through every chain | every chain | pass | same |
| Four-state reset simulation | no control output unknown | pass, both levels | same |
| Pins and routing over partitions | specification, section 9 | every pin on its edge and column; no top wire below M7 over a partition | same |

## Closed

- The core clock meets its insertion and its skew across the hierarchy flat
  at SS: the partition pins hang on a trunk of their own from the
  `core_clk` pin (`flow/imc_top/post_cts.tcl`), which took the balance
  target from 653.9 to 586.0 ps (`runs/top_route_sixth.rst`).
- The hclk clock slew at TT is met (54.9 ps at the worst clock pin): leaf
  buffers with a compact group of flops stand beside them.
- `make signoff` runs from a clean checkout: ORFS's steps run one at a time
  under `make -j4`, and the partition repeats byte for byte at a fixed
  thread count (`runs/top_route_fifth.rst`).
- Flat timing reads one stitched SPEF (`checks/spef_stitch.py`,
  `runs/flat_timing_parasitics.rst`); the floorplan check passes; CI runs
  the partition through placement with the placement, `--early` and
  floorplan checks.
- The surviving control mutant is killed by a better test, the estimator's
  check holds for any seed, and every review case names its test.

## Open

- **Top hold at FF**, -7.6 ps on 2 endpoints inside the top
  (`u_estimator.time_signs` into the scan input of `u_acq.acq_data[86]` and
  into `u_loader.coef_return[122]`), in sign-off and flat. The ECO stage
  swaps flavours only, and had no slower flavour left that setup could
  take; a delay cell needs new cells in the routed ECO, whose detailed
  route crashed (double free) when tried. Best figure: +1.1 ps on the
  fourth top, whose tree missed the insertion.
- **Data slew**, one pin at 321.1 ps against 320 (`_53231_/A`), driven 109 um
  by a BUFx2 already in the fastest flavour. Same cause: the ECO cannot
  size or add a buffer.
- **Flat hold in shift**, -18.2 ps at FF from `scan_in[1]`, `[3]`, `[5]`,
  `[7]` into the scan input of `u_fir.product_sum[126]` in lanes 0 to 3. The
  partition's func view, the only one that the top's flow reads, has no
  arcs at its scan inputs. A third flow corner with the shift view did not
  help: OpenSTA takes a cell's arcs from its first corner's library, the
  func view, and dropped the shift view's scan-input arcs with a warning
  (STA-1111, `runs/top_route_fifth.rst`); it was taken out in `af4d027`. Three
  attempts (hold uncertainty on the partition pins, the scan corner, the
  trunk) have missed it; the next is a func view with the scan inputs'
  hold arcs.
- The release's flow still has the scan corner; `af4d027`, after the
  release, takes it out. A clean-checkout `make signoff` of `af4d027` gave
  the same figures and verdicts as the release (`runs/top_route_sixth.rst`,
  last section).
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
| `make views` | hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty for func and shift at slow, fast and typical, netlist, SPEF, SDC |
| `make checks` | the project's own checks on both routed levels (`checks/run_all.sh`) |
| `make signoff` | both levels to their views; each level signed off and held to the own checks as soon as its views are built (`make -k -j4`) |
| `make golden` | the model's golden vectors in `tests/cases` |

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

The picture is the fourth routed top, drawn by `flow/common/picture.py`
(`make pictures`). The specification is `doc/specification.rst`, the ports
and registers are in `doc/interface.rst`, the review table of the plan is in
`doc/design_review.rst`, and `doc/integration.rst` holds the notes for chip
integration.

## Status

The RTL is frozen at commit `826b608` (specification, section 13). Both
levels are routed to GDS, and `make views` builds the hand-off views.
Release 1.0 is not marked: the one `make signoff` from a clean checkout
that it needs has not been run to its end (see Open).

- **`imc_lane` is signed off**: SIGNOFF PASS, 27 checks passed
  (`runs/imc_lane_signoff.txt`), and at a release run SIGNOFF PASS with
  28 of 30 mutants and 19 of 20 control mutants. All 11 of the project's
  own checks pass on it (`runs/imc_lane_checks.txt`).
- **`imc_top` is not signed off.** The fourth routed top was built by
  `make` with the flow of commit `5864652` and the ECO stage of this
  commit (`runs/top_route_fourth.rst`). Its sign-off gives SIGNOFF OPEN:
  29 checks pass, DRC, LVS, routing rules, slack, data slew, port skew and
  the record among them, and the clock slew at TT is open
  (`runs/imc_top_signoff.txt`). Every open
  miss stands in `signoff/pending`.

The table compares the targets with the measured results, each with the
run that gave it. Partition figures come from its routed database of
commit `c82248b` (RTL `826b608`). Top figures come from the fourth routed
top: flow `5864652` to `final`, then the ECO stage of this commit
(`runs/top_route_fourth.rst`). Figures at the top rest on the partition's
timing views and the SRAMs' typical-only views, except the flat ones, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples per core cycle | 8.0 | sign-off bench, test=workload |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | 9 cycles (8 edges) after each of 20 resets, RTL and routed netlists | `runs/deskew_seed1.txt`, `runs/deskew_netlist_seed1.txt` |
| Line / branch coverage | 90% / 90% | top 98.99% / 98.01%, partition 100% / 100% | `runs/imc_top_signoff.txt`, `runs/imc_lane_signoff.txt` |
| Mutants (all / control) | 85% / 70% | top 100% / 100%; partition 30/30, 20/20, and 28/30, 19/20 at a release | same |
| Sign-off verdict | SIGNOFF PASS | partition PASS; top SIGNOFF OPEN, 29 passed, clocks open | same |
| Setup slack, SS | not negative | partition +36.2 ps; top +7.8 ps | same |
| Hold slack, SS and FF | not negative | partition +6.0 ps; top +1.1 ps | same |
| Data slew | 320 ps | met at both levels | same |
| Clock slew at TT | 60 ps | partition 19.9 ps; **top 91.5 ps on 13 hclk pins** | same |
| Port skew at port registers | 50 ps | partition 8.3 ps; top 29.6 ps | same |
| DRC, LVS, routing rules | clean | pass at both levels | same |
| Static drop | 1.5% per level | partition 0.37%; top 0.70% | same |
| Utilization | 52% | top 52.41% | same |
| Core clock insertion | 600 ps | **653.1 ps** (flat, SS) | `runs/imc_top_checks.txt` |
| Core clock skew across the hierarchy | 100 ps | 73.7 ps (SS), 66.1 ps (FF) | same |
| Core clock skew in a partition | 80 ps | 19.8 ps | same |
| rx clock insertion / skew | 350 ps / 80 ps | 186.7 ps / 17.0 ps, every lane | same |
| Gray pointer buses | each bit 800 ps, spread 250 ps | pass at SS and FF | same |
| Flat timing, both modes, SS and FF | not negative | setup met; hold met at SS in func; **-2.9 ps** (SS, shift), **-2.4 ps** (FF, func), **-29.7 ps** (FF, shift, `scan_in[13]` into lane 6) | same |
| Scan shift through every chain | every chain | pass | same |
| Four-state reset simulation | no control output unknown | pass, both levels | same |
| Pins and routing over partitions | specification, section 9 | every pin on its edge and column; no top wire below M7 over a partition | same |

## Closed

- Flat timing reads one stitched SPEF (`checks/spef_stitch.py`). The flat
  hold miss of -33.4 ps out of the partitions was the check's own: the
  top's wire behind every partition pin had been dropped
  (`runs/flat_timing_parasitics.rst`).
- Top setup, hold, data slew and port skew meet sign-off after the ECO
  stage; its slew step now swaps the driver of a slow net, not its load.
- The floorplan check passes on the fourth top: every pin on its edge and
  column, and no top wire below M7 over a partition.
- Core clock skew across the hierarchy meets 100 ps flat (73.7 ps at SS).
- The clock tree check judges all eight receiver clocks and fails a clock
  with no sinks; the Gray pointer report lists each bit
  (`checks/gray_pointer_report.sh`).
- CI runs the partition through placement, with the placement check,
  `--early` on the placed database and the floorplan check.
- The surviving control mutant is killed by a better test, the estimator's
  check holds for any seed, and every review case names its test.

## Open

- **Top clock slew at TT** (91.5 ps on 13 hclk pins against 60 ps): leaf
  buffer `clkbuf_2_0__f_hclk_regs` stands 25 um from its 13 flops, and a
  flavour swap cannot move it. Commit `d5fd8f3` holds a post-tree step
  that moves such leaf buffers beside their sinks; it was taken back out
  of the flow before any run and waits for the next top run.
- **Core clock insertion** 653.1 ps against 600 ps: the tree builder's
  latency strings ahead of the top's registers and a partition branch,
  lifted further by the balance to the latest sink. The removal of those
  strings is in `d5fd8f3` with the leaf step, not run.
- **Flat hold**: -29.7 ps at FF in shift from `scan_in[13]` into lane 6
  (6 endpoints), -2.4 ps at FF in func and -2.9 ps at SS in shift. The
  partition's fast view states the hold at its `scan_in[1]` within 2 ps of
  flat timing; the gap lies in the reference register that the input delay
  is set against (a top register at the core clock's mean arrival, 66 ps
  before the partition's flop at FF). The 35 ps of added hold uncertainty
  on the partition clock pins in the fourth run did not change it.
- **ECO with new cells**: the detailed router crashed (double free) after
  routing a changed-net ECO, so the ECO stage swaps flavours only.
- **Clean-checkout `make signoff` and release 1.0**: not run to its end.
  The fourth top was built by `make` stage by stage in the working tree,
  not from a clean checkout. `make signoff` now signs off and checks each
  level as soon as its views are built.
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

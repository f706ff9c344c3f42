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

![Routed top level: partitions, SRAMs, channels and pins](runs/imc_top_eco1_layout.png)

The picture is the routed top of release 1.2 from the build below, drawn by
`flow/common/picture.py` (`make pictures`), and
`runs/imc_top_eco1_area.png` shows the ECO's spare group and changed nets. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table of the plan is in `doc/design_review.rst`, and
`doc/integration.rst` holds the notes for chip integration.

## Sign-off

**Release 1.2** holds `acq_valid` at 0 from every core reset until the
first coefficient swap that the banks apply, and raises it with the first
word of the new set (specification, section 5.5). It is made in metal
alone on release 1.1's routed top with five of its spare cells, and the
RTL, model and testbench changes are patches under `eco/eco1/` applied to a
copy (`runs/release_1_2.rst`). Release 1.1 stays the base that `make`
rebuilds, and its top database is the start of the ECO stage.

**Release 1.2 is signed off at commit `f829b73`.** Its flow was built by
one `make signoff` in a clean clone with an empty `build/`, 2026-12-26
05:02 to 07:52 UTC (`runs/release_1_2.rst`, section 4). The build began at
commit `00414c8`, and before the top reached its ECO stage the clone was
moved on to `6ae7f24`, whose changes are the bench's patch with its design
list, CI step and bad-input script, two lines of the deskew simulation's
patch and the design review, so every flow stage ran as at `6ae7f24`. In
that build the ECO level failed gate-level simulation in one bench test,
`valid_power_up`, whose offset mirror powered up random at gate level. The
test was changed (`f829b73`, a bench change only, with no input of a flow
stage), the clone moved on to it, and the ECO level signed off again on the
same databases:

| Level | Database | Sign-off | Project checks | `--release` |
|---|---|---|---|---|
| `imc_lane` | partition, release 1.1's | SIGNOFF PASS, 28 passed (`make signoff`) | 11 passed, 0 failed | SIGNOFF PASS, 28 passed |
| `imc_top` | release 1.1's top | SIGNOFF PASS, 30 passed (`make signoff`) | 11 passed, 0 failed | not run, release 1.1's |
| `imc_top_eco1` | release 1.2's top | SIGNOFF PASS, 31 passed (at `f829b73`) | 11 passed, 0 failed | SIGNOFF PASS, 31 passed (at `f829b73`) |

On the same build the deskew records of the patched RTL and the ECO's
routed netlist (9 cycles after each of 20 resets, `acq_valid` rising at
the fall of `SWAP_BUSY` after each core reset), the hand-off views with
the top's from the ECO's database, the Gray pointer report and the
pictures were made (`runs/release_1_2/`).

**Release 1.1** is the flow of commit `7900161` (RTL frozen at `826b608`,
specification, section 13). It was built by one `make signoff` from a
clean checkout of that commit with an empty `build/`, 2026-12-25 23:11 to
2026-12-26 01:12 UTC, both levels from RTL to GDS with the top's ECO,
their whole sign-off and the project's checks (`runs/release_1_1.rst`,
section 12): `imc_lane` and `imc_top` SIGNOFF PASS with 28 and 30 checks,
11 project checks passing at each, and `--release` SIGNOFF PASS at both.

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

The table gives the release 1.2 build's figures, of the partition, of
release 1.1's top (rebuilt unchanged in that build) and of release 1.2's
top (ECO1 top), whose stand-alone SDC is the top's hand-off. Figures at
the top rest on the partition's timing views and the SRAMs' typical-only
views, except the flat ones, so they are estimates. `runs/targets.py`
writes the table from the build folder and names the file behind each
figure.

<!-- Generated by python3 runs/targets.py /var/cache/gummite/r14_build --before-eco runs/release_1_1/clock_tree_before_eco.txt --label 'Release 1.2 build', from the build folder /var/cache/gummite/r14_build (build/ in the Source column); do not edit by hand -->
| Target | Limit | Release 1.2 build (`6ae7f24`) | Source |
|---|---|---|---|
| Throughput | 8 samples per core cycle | partition 8.0; top 8.0; ECO1 top 8.0 | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | patched RTL 9 cycles after each of 20 resets, skew up to 12.0 ns, seed 1, pass; ECO's routed netlists 9 cycles after each of 20 resets, skew up to 12.0 ns, seed 1, pass | `build/deskew_eco1/run.log`, `build/deskew_eco1_netlist/run.log` |
| Line / branch coverage | 90% / 90% | partition 100% / 100%; top 98.99% / 98.01%; ECO1 top 99.5% / 98.68% | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Mutants (all / control) | 85% / 70% | partition 100% / 100%; top 100% / 100%; ECO1 top 100% / 100% | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (28 passed), `--release` SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed), no `--release` run; ECO1 top SIGNOFF PASS (31 passed), `--release` SIGNOFF PASS (31 passed) | `build/signoff/imc_{lane,top}/report.json`, `build/signoff_release/imc_lane/report.json`, `build/signoff/imc_top_eco1/report.json`, `build/signoff_release/imc_top_eco1/report.json` |
| Clocks, period and setup / hold uncertainty | `core_clk` 1 ns, 30 / 10 ps; `rx_clk` 2 ns, 60 / 10 ps; `hclk` 4 ns, 120 / 10 ps; shift 10 ns, 120 / 10 ps | partition func `core_clk` 1 ns (30 / 10 ps), `rx_clk` 2 ns (60 / 10 ps), shift every clock 10 ns (120 / 10 ps); top func `core_clk` 1 ns (30 / 10 ps), `rx0_clk` to `rx7_clk` 2 ns (60 / 10 ps), `hclk` 4 ns (120 / 10 ps), shift every clock 10 ns (120 / 10 ps); ECO1 top func `core_clk` 1 ns (30 / 10 ps), `rx0_clk` to `rx7_clk` 2 ns (60 / 10 ps), `hclk` 4 ns (120 / 10 ps), shift every clock 10 ns (120 / 10 ps) | `build/signoff/imc_{lane,top}/timing/{func,shift}/SS/sta.tsv`, `build/signoff/imc_top_eco1/timing/{func,shift}/SS/sta.tsv` |
| Setup slack, SS | not negative | partition +29.6 ps (SS, func and shift); top +12.8 ps (SS, func); ECO1 top +12.8 ps (SS, func) | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Hold slack, SS and FF | not negative | partition +6.4 ps (FF, func and shift); top +0.5 ps (FF, func and shift); ECO1 top +0.5 ps (FF, func and shift) | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Lane inputs, worst slack | 0.8 ns input delay (`rx<n>_clk`), slack not negative | 208 of 208 inputs at 0.8 ns, setup +900.3 ps (SS, `rx6_data[9]`), hold +9.2 ps (FF, `rx1_data[13]`); ECO1 top 208 of 208 inputs at 0.8 ns, setup +900.3 ps (SS, `rx6_data[9]`), hold +9.2 ps (FF, `rx1_data[13]`) | `build/signoff/imc_top/timing/func/{SS,FF}/sta.tsv`, `build/signoff/imc_top_eco1/timing/func/{SS,FF}/sta.tsv` |
| Acquisition outputs, worst slack | 0.65 ns output delay (mean clock arrival), slack not negative | 137 of 137 outputs at 0.65 ns, setup +60.2 ps (SS, `acq_overrange[6]`), hold +57.3 ps (FF, `acq_data[86]`); ECO1 top 137 of 137 outputs at 0.65 ns, setup +57.6 ps (SS, `acq_overrange[6]`), hold +57.3 ps (FF, `acq_data[86]`) | `build/signoff/imc_top/timing/func/{SS,FF}/sta.tsv`, `build/signoff/imc_top_eco1/timing/func/{SS,FF}/sta.tsv` |
| `acq_record_active`, worst slack | 0.65 ns input delay (mean clock arrival), slack not negative | 1 of 1 input at 0.65 ns, setup +63.2 ps (SS), hold +35.3 ps (FF); ECO1 top 1 of 1 input at 0.65 ns, setup +65.8 ps (SS), hold +35.3 ps (FF) | `build/signoff/imc_top/timing/func/{SS,FF}/sta.tsv`, `build/signoff/imc_top_eco1/timing/func/{SS,FF}/sta.tsv` |
| AHB-Lite inputs, worst slack | 2.0 ns input delay (`hclk`), slack not negative | 56 of 56 inputs at 2 ns, setup +1455.5 ps (SS, `hready`), hold +6.1 ps (FF, `hwdata[15]`), no worst setup path from `hsel`, `htrans[0]` and `htrans[1]`, no worst hold path from `htrans[0]` and `htrans[1]`; ECO1 top 56 of 56 inputs at 2 ns, setup +1455.5 ps (SS, `hready`), hold +6.1 ps (FF, `hwdata[15]`), no worst setup path from `hsel`, `htrans[0]` and `htrans[1]`, no worst hold path from `htrans[0]` and `htrans[1]` | `build/signoff/imc_top/timing/func/{SS,FF}/sta.tsv`, `build/signoff/imc_top_eco1/timing/func/{SS,FF}/sta.tsv` |
| AHB-Lite outputs and `irq`, worst slack | 2.0 ns output delay (`hclk`), slack not negative | 35 of 35 outputs at 2 ns, setup +1493.8 ps (SS, `hrdata[26]`), hold +107.0 ps (FF, `hreadyout`); ECO1 top 35 of 35 outputs at 2 ns, setup +1493.8 ps (SS, `hrdata[26]`), hold +107.0 ps (FF, `hreadyout`) | `build/signoff/imc_top/timing/func/{SS,FF}/sta.tsv`, `build/signoff/imc_top_eco1/timing/func/{SS,FF}/sta.tsv` |
| Clock slew at TT | 60 ps (target 55 ps) | partition 19.3 ps; top 34.2 ps; ECO1 top 34.2 ps | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Port skew at port registers | 50 ps at `core_clk` | partition `core_clk` 6.6 ps (SS, limit 50 ps), `rx_clk` 8.3 ps (SS, limit 100 ps); top `core_clk` 16.1 ps (SS, limit 50 ps), `hclk` 26.1 ps (SS, limit 200 ps); ECO1 top `core_clk` 16.1 ps (SS, limit 50 ps), `hclk` 26.1 ps (SS, limit 200 ps) | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| DRC, LVS, routing rules | clean | partition DRC pass, 0 violations on 36 of 48 windows, LVS pass, routing pass, 0 router violations; top DRC pass, 0 violations on 206 of 1026 windows, LVS pass, routing pass, 0 router violations; ECO1 top DRC pass, 0 violations on 206 of 1026 windows, LVS pass, routing pass, 0 router violations | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Routing layers | partition M1 to M6, top M1 to M7 | partition M1 to M6 (signal wires M2 to M6, supply M1 to M6, pins M5 and M6); top M1 to M7 (signal wires M2 to M7, supply M1 to M7, pins M4, M5 and M7); ECO1 top M1 to M7 (signal wires M2 to M7, supply M1 to M7, pins M4, M5 and M7) | `build/flow/imc_lane/results/asap7/imc_lane/base/6_final.def`, `build/flow/imc_top/results/asap7/imc_top/{eco,eco1}/6_final.def` |
| Static drop | 1.5% per level | partition 0.37%; top 0.78%; ECO1 top 0.78% | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Utilization | partition 54% (53.0 to <54.5), top 52% (51.0 to <52.5) | partition 54.49%; top 52.42%; ECO1 top 52.42% | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Channels between partitions | at most 12 um | 8.64 um, 7 channels, 8 partitions in one row; ECO1 top 8.64 um, 7 channels, 8 partitions in one row | `build/flow/imc_top/results/asap7/imc_top/{eco,eco1}/6_final.def`, `build/flow/imc_lane/results/asap7/imc_lane/base/6_final.def` |
| SLVT share of placed cells | at most 35% | partition 0.2% (34 of 14,254); top 0.6% (245 of 38,660); ECO1 top 0.6% (245 of 38,660) | `build/flow/imc_lane/results/asap7/imc_lane/base/6_final.def`, `build/flow/imc_top/results/asap7/imc_top/{eco,eco1}/6_final.def` |
| Cells, partition | about 24,000 | synthesized 13,200, placed 14,254 | `build/flow/imc_lane/reports/asap7/imc_lane/base/synth_stat.txt`, `build/flow/imc_lane/logs/asap7/imc_lane/base/6_report.json` |
| Cells, top's own logic | about 15,000 | synthesized 32,001, placed 38,660; ECO1 top synthesized 32,136, placed 38,660 | `build/flow/imc_top/reports/asap7/imc_top/{base,eco1}/synth_stat.txt`, `build/flow/imc_top/logs/asap7/imc_top/{eco,eco1}/6_report.json` |
| Cells, eight partitions and the top | about 207,000 placed | synthesized 137,601, placed 152,692 (8 x 14,254 + 38,660); ECO1 top synthesized 137,736, placed 152,692 (8 x 14,254 + 38,660) | `build/flow/imc_top/results/asap7/imc_top/{eco,eco1}/6_final.def`, `build/flow/imc_lane/reports/asap7/imc_lane/base/synth_stat.txt`, `build/flow/imc_lane/logs/asap7/imc_lane/base/6_report.json`, `build/flow/imc_top/reports/asap7/imc_top/{base,eco1}/synth_stat.txt`, `build/flow/imc_top/logs/asap7/imc_top/{eco,eco1}/6_report.json` |
| Die area | outline: partition 3,912 um2, top 97,200 um2 | partition 55.3 x 70.7 um, 3,911.6 um2 (goal 3,912 um2); top 535.7 x 181.4 um, 97,193.8 um2 (goal 97,200 um2); ECO1 top 535.7 x 181.4 um, 97,193.8 um2 (goal 97,200 um2) | `build/flow/imc_lane/results/asap7/imc_lane/base/6_final.def`, `build/signoff/imc_{lane,top}/report.json`, `build/flow/imc_top/results/asap7/imc_top/{eco,eco1}/6_final.def`, `build/signoff/imc_top_eco1/report.json` |
| Spare cells | partition 10, top 49 | partition 10 in 2 groups; top 49 in 4 groups; ECO1 top 49 in 4 groups | `build/flow/imc_lane/results/asap7/imc_lane/base/6_final.def`, `build/flow/imc_top/results/asap7/imc_top/{eco,eco1}/6_final.def` |
| Power at the workload | none | partition 5.26 mW; top 111.7 mW; ECO1 top 111.7 mW | `build/signoff/imc_{lane,top}/report.json`, `build/signoff/imc_top_eco1/report.json` |
| Core clock insertion | 600 ps | 497.5 ps (SS), 314.8 ps (FF), before the ECO 502.5 ps (SS); ECO1 top 497.5 ps (SS), 314.8 ps (FF) | `build/checks/imc_top/clock_tree_{slow,fast}.log`, `runs/release_1_1/clock_tree_before_eco.txt`, `build/checks/imc_top_eco1/clock_tree_{slow,fast}.log` |
| Core clock skew across the hierarchy | 100 ps (target 85 ps) | before the ECO 69.1 ps (SS), 68.0 ps (FF), after it 56.4 ps (SS), 65.6 ps (FF); ECO1 top 56.4 ps (SS), 65.6 ps (FF) | `build/checks/imc_top/clock_tree_{slow,fast}.log`, `runs/release_1_1/clock_tree_before_eco.txt`, `build/checks/imc_top_eco1/clock_tree_{slow,fast}.log` |
| Core clock skew in a partition | 80 ps | partition 19.2 ps (SS), 13.6 ps (FF); top 19.2 ps (SS), 13.6 ps (FF); ECO1 top 19.2 ps (SS), 13.6 ps (FF) | `build/checks/imc_{lane,top}/clock_tree_{slow,fast}.log`, `build/checks/imc_top_eco1/clock_tree_{slow,fast}.log` |
| rx clock insertion / skew | 350 ps / 80 ps | partition 186.0 ps / 17.0 ps (SS, 1 clock), 106.9 ps / 6.3 ps (FF, 1 clock); top 186.6 ps / 17.0 ps (SS, 8 clocks), 107.2 ps / 6.3 ps (FF, 8 clocks); ECO1 top 186.6 ps / 17.0 ps (SS, 8 clocks), 107.2 ps / 6.3 ps (FF, 8 clocks) | `build/checks/imc_{lane,top}/clock_tree_{slow,fast}.log`, `build/checks/imc_top_eco1/clock_tree_{slow,fast}.log` |
| Gray pointer buses | each bit 800 ps, spread 250 ps | SS 16 buses, latest bit 604.7 ps, widest spread 32.6 ps, pass, FF 16 buses, latest bit 370.6 ps, widest spread 16.5 ps, pass; ECO1 top SS 16 buses, latest bit 604.7 ps, widest spread 32.6 ps, pass, FF 16 buses, latest bit 370.6 ps, widest spread 16.5 ps, pass | `build/checks/imc_top/gray_pointer_{slow,fast}.log`, `build/checks/imc_top_eco1/gray_pointer_{slow,fast}.log` |
| Flat timing, both modes, SS and FF | not negative | partition setup +29.6 ps (SS, func and shift), hold +6.4 ps (FF, func and shift), pass; top setup +12.8 ps (SS, func), hold +0.5 ps (FF, func and shift), pass; ECO1 top setup +12.8 ps (SS, func), hold +0.5 ps (FF, func and shift), pass | `build/checks/imc_{lane,top}/flat_timing_{slow,fast}_{func,shift}.log`, `build/checks/imc_top_eco1/flat_timing_{slow,fast}_{func,shift}.log` |
| Flat transitions, every cell pin | 320 ps | partition 0 pins over at SS and FF in both modes; top 0 pins over at SS and FF in both modes; ECO1 top 0 pins over at SS and FF in both modes | `build/checks/imc_{lane,top}/flat_timing_{slow,fast}_{func,shift}.log`, `build/checks/imc_top_eco1/flat_timing_{slow,fast}_{func,shift}.log` |
| Output ports, transition at 10 fF and budget | 320 ps, slack not negative | partition worst 145.6 ps at `scan_out[1]` (SS), worst budget slack +226.2 ps (SS, func), 0 ports over; top worst 91.1 ps at `scan_out[7]` (SS), worst budget slack +71.9 ps (SS, func), 0 ports over; ECO1 top worst 91.1 ps at `scan_out[7]` (SS), worst budget slack +71.7 ps (SS, func), 0 ports over | `build/checks/imc_{lane,top}/flat_timing_{slow,fast}_{func,shift}.log`, `build/checks/imc_top_eco1/flat_timing_{slow,fast}_{func,shift}.log` |
| Scan shift through every chain | every chain | partition 2 of 2 chains, pass; top 19 of 19 chains, pass; ECO1 top 19 of 19 chains, pass | `build/checks/imc_{lane,top}/scan_shift.log`, `build/checks/imc_top_eco1/scan_shift.log` |
| Four-state reset simulation | no control output unknown | partition pass; top pass; ECO1 top pass | `build/checks/imc_{lane,top}/reset_x.log`, `build/checks/imc_top_eco1/reset_x.log` |
| Stand-alone SDC, read back against sign-off | worst setup and hold per mode within 3 ps | partition worst slack within 0.1 ps (FF, func), listed paths within 0.3 ps (core_clk setup paths, SS, func); ECO1 top worst slack within 0.3 ps (FF, func), listed paths within 0.4 ps (core_clk setup paths, FF, func) | `build/checks/imc_lane/handoff_sdc/imc_lane_{func,shift}_{slow,fast}.log`, `build/checks/imc_top_eco1/handoff_sdc/imc_top_eco1_{func,shift}_{slow,fast}.log` |

The excerpts are in `runs/release_1_1/`, those of earlier builds in their
runs' folders.

## Closed

- **Release 1.2, acq_valid held until the first swap, in metal only.**
  The behaviour is specified (specification, sections 5.3, 5.5 and 6.1;
  interface, section 3) with the estimator's wait after a core reset, and
  the RTL, model, bench and deskew simulation changes are patches under
  `eco/eco1/`. The ECO stage (`imc_top-eco1`) times every spare group
  before it chooses one, uses the deskew group's `core_clk` spare flop and
  four spare gates, routes the nine changed nets with every other net held
  as special wiring and copies their wires into release 1.1's database,
  and checks the router's rules against release 1.1 in their window. No
  cell is added, removed, moved or resized, the partition is untouched,
  every core clock arrival of the top moves by 0.13 ps at most, and the
  worst hold at FF stays +0.54 ps on the same path (`runs/release_1_2.rst`,
  sections 2 and 3). `signoff/imc_top_eco1.toml` judges the patched RTL,
  repeats the clock-slew target, holds ports, pins, outline, placement,
  base layers, clock tree and V4 to M9 to release 1.1's database, bars any
  added, removed, moved or resized cell, and has its own record. The
  project's checks run on the ECO's database (`checks/run_all.sh
  imc_top_eco1`), `make views` hands the top over from it, and the
  manifest marks each file against release 1.1's hand-off. The design
  review's findings E1 to E5 are in `doc/design_review.rst`, section 2.
- **Targets table** with every target of the specification, the SLVT
  share, channel width, routing layers, port budgets, cell counts and die
  areas among them, generated from a build by `runs/targets.py`.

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

- **Release 1.2 was not signed off by one `make signoff` alone.** The
  flow stages come from the clean build, and the ECO level's sign-off
  from runs at `f829b73` on that build's databases, after a bench fix
  (above). Its first run there was stopped in the routing check by the
  machine's out-of-memory killer while the `--release` run ran beside it
  (`runs/release_1_2/imc_top_eco1_signoff_rerun.txt`) and was run again
  alone.
- **Hold margin at the top.** Hold at FF is +0.5 ps on release 1.1's top
  and unchanged on release 1.2's, at the enable of a coefficient SRAM
  (`g_phase[0].u_slice.u_sram`). It passes, with less margin than any
  earlier build (3.9 ps on the second), and a metal-only change cannot
  add a cell to restore it.
- **Release 1.2's reset copy is named in `config.mk`.** The ECO feeds its
  spare inverter from `net7470`, a buffered copy of the core reset chosen
  after the nearest copy left corner-spacing markers against held wires
  in five routing rounds (`runs/release_1_2.rst`, section 2.3). The name
  holds for release 1.1's database, which rebuilds bit for bit; a changed
  release 1.1 flow needs it chosen again. The router does not hold every
  rule against the held special wiring, which the stage's own rule check
  makes up for.
- **CI time.** The ECO level's bench, coverage and mutants take about
  11 minutes, so CI runs in about 32 minutes (31.6 on a clean clone of
  `6ae7f24` beside the release build, `runs/release_1_2/ci.txt`), over
  its aim of 20.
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
  whatever set the banks hold (in release 1.2 without `acq_valid`);
  release 1.1's four-state reset check never enables the deskew, so it
  checks nothing behind `out_valid` (the ECO level's does); each kind of host write cancels a step in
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
| `bash .ci/run` | the test command: model tests of both releases, deskew simulation of both and its bad-RTL cases, benches with coverage and mutants of both levels and of the ECO level on the patched RTL, `--early` of both levels, the partition placed afresh in `build/ci/place` and held to the placement check (`checks/run_placement.sh`), `--early` and the floorplan check, the four-state reset simulation and the tests of the project's own checks; ends with `N passed, N failed` |
| `make eco1-source` | release 1.2's patched copy of the RTL, model and testbench in `build/eco1/src` (`eco/apply.sh`) |
| `make imc_lane-final`, `make imc_top-eco`, `make imc_top-eco1` | the flow to GDS (stages `synth floorplan place cts route final eco abstract`, `eco` at the top only), and release 1.2's ECO on release 1.1's top (`eco1`), each stage redone when its inputs' content changes |
| `make signoff` | both levels and the ECO level signed off and held to the own checks as soon as each database is built (`make -k -j4`), and the views of both levels |
| `make views` | after `make signoff`, the hand-off views in `build/handoff/`, the top's from the ECO's database: GDS, LEF, Liberty for func and shift at slow, fast and typical, netlist, SPEF, and one stand-alone SDC for each mode (`constraints/standalone.sh`), read back against sign-off's timing (`checks/handoff_sdc.sh`), with `manifest.csv` of every file's size, sha256, commit, date and change against release 1.1's hand-off |
| `make test-views` | the read-back check on the partition's hand-off files, and its failure with a clock or a port budget taken out |
| `make checks` | the project's own checks on the routed levels (`checks/run_all.sh LEVEL`, also `imc_top_eco1`) |
| `make pictures` | the layout pictures of both routed levels and of the ECO's top, with a close-up of its spare group, in `runs/` |
| `python3 runs/targets.py BUILD` | the Results table from a build folder |
| `bash tests/run_eco1_bad_input.sh` | the ECO bench's `acq_valid` tests on the released RTL and with the state bit set one edge late, each of which must fail |
| `make golden` | the model's golden vectors in `tests/cases` |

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

The picture is the routed top of release 1.2, drawn by
`flow/common/picture.py` (`make pictures`) from release 1.2's build. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review table of the plan is in
`doc/design_review.rst`, and `doc/integration.rst` holds the notes for chip
integration.

## Sign-off

**Release 1.3** recovers power at the top in a new implementation of it,
with release 1.2's function and release 1.1's partition
(`runs/release_1_3.rst`). Release 1.2's change is part of `rtl/`, `model/`
and `tb/`, every SRAM's clock comes through a gate enabled by its
registered access enable, and three seldom-loaded register groups of the
top are gated in the RTL. Its goals are at most 90.0 mW at the workload,
against release 1.2's 111.7 mW (`runs/power_release_1_2.rst`), and +3 ps
of hold at FF (`signoff/imc_top.toml`). `make signoff` on main builds release
1.3 and runs its sign-off.

**Release 1.3 is not signed off yet.** Its release build is one `make signoff` in a
clean clone of `a6f6c8a` with an empty `build/`, started 2026-12-26 17:18
UTC. The partition came out as release 1.1's and signed off again
(SIGNOFF PASS, 28 passed, 5.26 mW). The top routed with no router marker,
but its core clock tree spreads over 113.6 ps at SS and 98.9 ps at FF
before the ECO stage, over the 85 ps target and the specification's
100 ps, with hold at -22.6 ps and setup at -31.5 ps; the ECO stage's swaps
left hold at -8.5 ps, and its buffer step was routing when this README
was written (`runs/release_1_3.rst`, section 4). The top has no sign-off
run, so every target of the top is unjudged; the project's power report
puts its routed top before the ECO at 85.46 mW (below).

Releases 1.1 and 1.2 rebuild from their commits, each in a clean clone
with an empty `build/`. Their own benches differ from the bench that is
locked for release 1.3, so in a checkout beside the locked files their
`signoff run` fails its lock check, while their databases are unchanged.

| Release | Commit | Rebuild | State |
|---|---|---|---|
| 1.3 | main | `make signoff` | not signed off (above) |
| 1.2 | `379b860` | `git checkout 379b860 && make signoff` | signed off: `imc_lane`, `imc_top` and `imc_top_eco1` SIGNOFF PASS with 28, 30 and 31 checks, `--release` PASS (`runs/release_1_2.rst`, section 4) |
| 1.1 | `7900161` | `git checkout 7900161 && make signoff` | signed off: `imc_lane` and `imc_top` SIGNOFF PASS with 28 and 30 checks, `--release` PASS (`runs/release_1_1.rst`, section 12) |

Release 1.2 was made in metal alone on release 1.1's routed top with five
of its spare cells, with its RTL, model and testbench changes as patches
applied to a copy and its own sign-off level `imc_top_eco1`; both left
main with release 1.3. Release 1.1 replaces release 1.0 (flow `5b858a3`,
`runs/top_route_sixth.rst`), which was marked with the top failing
sign-off and only the partition signed off.

### Power

The table compares release 1.2's power at the workload with release
1.3's, both from the project's power report (`checks/power_report.sh`).
Release 1.2's is that of its release build, reconciled with sign-off
within 0.03 mW (`runs/power_release_1_2.rst`). Release 1.3's is that of
the release build's routed top before its ECO stage, which had no sign-off
run, so it is an estimate (`runs/release_1_3/power_before_eco.txt`).

| Part | Release 1.2, mW | Release 1.3, mW |
|---|---|---|
| Eight partitions (release 1.1's, left alone at 54.49% of their utilization band) | 42.08 | 42.08 |
| Ten SRAM clock pins | 26.90 | 1.28 |
| Ten SRAMs, leakage and other pins | 1.33 | 1.30 |
| Ten SRAMs, the limits' 3 mW each | 30.00 | 30.00 |
| Top's clock tree | 4.49 | 4.25 |
| Top's units (`u_estimator` 3.58 and 3.46, `u_deskew` 1.23 and 1.21, `u_regs` 0.32 and 0.12, others) | 6.94 | 6.56 |
| Total (goal at most 90.0) | 111.74 (sign-off 111.72) | 85.46 |

Per SRAM, release 1.3 takes 0.029 mW at each coefficient SRAM's clock pin
(47 edges in 4,612 cycles) and 0.598 and 0.450 mW at the block SRAMs',
against 2.690 mW at each in release 1.2.

## Results

The table gives the figures of release 1.2's build (`379b860`), of the
partition, of release 1.1's top (rebuilt unchanged in that build) and of
release 1.2's top (ECO1 top). Figures at the top rest on the partition's
timing views and the SRAMs' typical-only views, except the flat ones, so
they are estimates. `runs/targets.py` wrote the table from that build
folder as the script stood at `e8320a3`; on main it writes the table of a
build with the partition and the top alone.

<!-- Generated by python3 runs/targets.py /var/cache/gummite/r15_build --before-eco runs/release_1_1/clock_tree_before_eco.txt --label 'Release 1.2 build', from the build folder /var/cache/gummite/r15_build (build/ in the Source column); do not edit by hand -->
| Target | Limit | Release 1.2 build (`379b860`) | Source |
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

- **Release 1.2's change in the RTL.** The set-in-use bit and its term at
  `acq_valid` are in `rtl/` and `model/`, `tb/` is release 1.2's patched
  bench with its twelve runs, and the specification (sections 5.5, 10, 11
  and 13) and the interface notes state the behaviour as the block's own.
  The RTL was frozen again at `cdb52db`. The top's bench passes its twelve
  runs with line and branch coverage of 99.50% and 98.70% and mutants at
  100% and 100% of control (CI). The model tests, the deskew simulation (20
  resets, random lane phases, up to 12 samples of skew, with the bring-up
  swap) and the four-state reset check (with `acq_valid` known and 0) run
  on the folded tree in CI, and `tests/run_valid_bad_input.sh` sees the
  `acq_valid` tests fail on three faulty copies of the RTL.
- **Where release 1.2's power goes.** `checks/power_report.sh` simulates
  the workload on the top's final netlist, dumps every pin as SAIF and runs
  `sta`'s power report at TT with the final SPEF. On release 1.2's build it
  gives 111.744 mW against the sign-off's 111.718 mW, by partition, by SRAM
  and by unit (`runs/power_release_1_2.rst`). It fails on a missing file,
  on more than 5% of pins unannotated and on an unparsed line
  (`tests/run_power_bad_input.sh`, in CI).
- **SRAM clock edges against accesses.** `checks/sram_edges.sh` counts, in
  the workload run on the RTL, each SRAM's clock edges and its access
  cycles and fails unless they are equal. On `rtl/` each coefficient SRAM
  takes 47 edges in 4,612 cycles and the block SRAMs 1,024 and 768, each
  equal to its accesses; release 1.2 clocked every SRAM 4,612 times
  (`runs/release_1_3/sram_access.txt`,
  `runs/power_release_1_2/sram_access.txt`). With a gate's enable tied high
  the check fails (`tests/test_sram_edges.py`). Both run in CI.
- **Loads of the top's register groups** per 1,000 workload cycles
  (`checks/register_loads.sh`, `runs/release_1_3/register_loads.txt`),
  which chose the three groups that are now gated in the RTL.
- **The ECO level leaves main.** `eco/`, `signoff/imc_top_eco1.toml`, the
  eco1 stage and its checks are gone, and no target names them. Release
  1.2 rebuilds from `379b860`.

- **Release 1.2, acq_valid held until the first swap, in metal only**,
  signed off at `379b860` (`runs/release_1_2.rst`; design review
  findings E1 to E5 in `doc/design_review.rst`, section 2).
- **CI time.** In one line of steps CI took 23 to 32 minutes with the
  ECO level's bench, over its aim of 20. The steps now run in four lanes
  side by side with the benches' thread count pinned (`tests/run_ci.sh`),
  and a step that leaves no result counts as failed
  (`tests/ci_summary.sh`, with its tests): 13 passed, 0 failed in 10.9
  minutes with an empty HOME on a clean clone of `e8320a3`
  (`runs/release_1_2/ci.txt`), and in 11.4 minutes beside the release
  build's partition flow.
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

- **Release 1.3 sign-off.** The top of the release build has no
  sign-off run; its power against the 90.0 mW goal and its hold against
  +3 ps are unjudged, and the release 1.3 power figures rest on the
  project's report of the routed top before its ECO stage.
- **Core clock skew of the new top.** Every routed top of release 1.3 so
  far spreads its core tree over 99.5 to 113.7 ps at SS before the ECO,
  over the 85 ps target and the specification's 100 ps. The latest
  registers sit behind one first-level net that reaches buffers 138 um
  from its driver, which the balance's global-route estimate reads up to
  37 ps early. Wide wires on the tree's upper nets and a balance on the
  kit's layer values less 36 ps each came from one trial and did not move
  the release build (`runs/release_1_3.rst`, sections 2 and 4).
- **Hold margin at the top.** The release 1.3 goal is +3 ps at FF, and the
  ECO stage repairs to 5 ps. On the trials and the release build the
  flavour swaps left hold at +0.8, -4.1 and -8.5 ps, and the buffer step
  then ran, whose route has not
  finished clean on any top: on the second trial its first try stopped on
  a pin without access and its second had 967 markers after the first
  pass when it was stopped.
- **Stand-alone SDC against sign-off.** A stand-alone file names one
  reference register for all corners, and sign-off takes another at each
  corner, so release 1.2's top timed `core_clk` port paths up to 2.76 ps
  apart from sign-off against a read-back allowance of 3 ps.
- **Partition utilization margin.** The partition sits within 0.01 points
  of its band (54.49%); any growth of its cells fails the floorplan check,
  so release 1.3 leaves it as it is.
- **Top utilization margin.** Release 1.2's top used 52.42% against its
  band's upper bound of 52.5%, about 73 um2 of cells.
- **Shift timing views.** The partition's shift Liberty views are written
  with `scan_en` held, and the kit's clock gate then passes no rising edge
  in sta, so they leave out the arcs of registers behind clock gates.
  Sign-off reads mended copies of the kit's Liberty and times those
  registers.
- **Clock-net offset of the balance** (36 ps) rests on one trial's
  extraction and release 1.1's 38 ps, not on the kit's extraction rules.
- **An SRAM clock pin that `core_clk` does not reach** stops the clock
  tree check with an error that names the first such pin, before the table
  is printed. A second pin of that kind, and the rest of the table, show
  only once the first is mended.
- **Sink counts in the clock tree excerpts.** Until the check merged its
  SRAM pins with `all_registers`, which already returns the SRAM pins that
  `core_clk` reaches, each SRAM clock pin was counted twice. The counts in
  the release 1.2 and release 1.3 excerpts (3,434 top sinks, 12,730 and
  12,731 in all) are therefore likely ten high. They were not taken again.
  Skew and insertion do not depend on the count.
- **The power report** counts each partition at its own sign-off's 5.26 mW
  (the partitions run as RTL), at TT only and without glitches
  (`runs/power_release_1_2.rst`, section 8).
- Weak points: the reset-pin crossings into the partitions are listed with
  scheme `other`; before the first swap after reset the outputs carry
  whatever set the banks hold, without `acq_valid`; each kind of host
  write cancels a step in one landing cycle, where the specification
  allows two, and the bench does not hold the window; three partition
  mutants are caught only by the partition's own bench; the top's own
  logic is about twice its planned size, mostly the estimator; the
  register loads are measured on the synthesized top before clock gating,
  not on the RTL source, and count enable cycles, not data changes.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform and its fakeram macros, OpenSTA (`sta`), KLayout, Python 3.11
with pytest, and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, its steps in four lanes side by side: model tests, deskew simulation and its bad-RTL cases, the SRAM clock edge check and its failure with a gate's enable tied high, benches with coverage and mutants of both levels, `--early` of both levels, the partition placed afresh in `build/ci/place` and held to the placement check (`checks/run_placement.sh`), the four-state reset simulation, the power report's bad inputs and the tests of the project's own checks; ends with `N passed, N failed` |
| `make imc_lane-final`, `make imc_top-eco` | the flow to GDS (stages `synth floorplan place cts route final eco abstract`, `eco` at the top only), each stage redone when its inputs' content changes |
| `make signoff` | both levels signed off and held to the own checks as soon as each database is built (`make -k -j4`), and the views of both levels |
| `make views` | after `make signoff`, the hand-off views in `build/handoff/`: GDS, LEF, Liberty for func and shift at slow, fast and typical, netlist, SPEF, and one stand-alone SDC for each mode (`constraints/standalone.sh`), read back against sign-off's timing (`checks/handoff_sdc.sh`), with `manifest.csv` of every file's size, sha256, commit, date and change against release 1.1's hand-off |
| `make test-views` | the read-back check on the partition's hand-off files, and its failure with a clock or a port budget taken out |
| `make checks` | the project's own checks on the routed levels (`checks/run_all.sh LEVEL`) |
| `make pictures` | the layout pictures of both routed levels in `runs/` |
| `bash checks/power_report.sh build eco` | after `make signoff`, the top's power at the workload by partition, SRAM and unit (`POWER_COMPARE=build/signoff/imc_top/report.json` reconciles it with sign-off) |
| `bash checks/sram_edges.sh`, `bash checks/register_loads.sh` | per SRAM, clock edges against access cycles in the workload run; per register group of the top, loads per 1,000 workload cycles |
| `bash tests/run_deskew.sh` | the deskew simulation on `rtl/`, or with `DESKEW_NETLIST=1` on the routed netlists |
| `python3 runs/targets.py BUILD` | the Results table from a build folder |
| `bash tests/run_valid_bad_input.sh` | the bench's `acq_valid` tests on three faulty copies of the RTL, each of which must fail |
| `make golden` | the model's golden vectors in `tests/cases` |

# Gummite-IMC

Gummite-IMC is the interleaved-digitizer mismatch corrector of an 8 GS/s
oscilloscope front-end ASIC, in ASAP7 at 1.0 GHz. It aligns eight 12-bit
lanes, each on its own recovered 500 MHz clock, filters every phase with an
eight-tap periodically time-varying FIR, and delivers eight corrected
16-bit samples per core cycle. A background estimator steps the
coefficients between records, and an AHB-Lite slave reaches the registers
and ten SRAMs. The lane partition `imc_lane` is hardened once and placed
eight times in the top `imc_top`.

![Routed top level: partitions, SRAMs, channels and pins](runs/imc_top_eco1_layout.png)

The picture is release 1.2's routed top, drawn by `flow/common/picture.py`
(`make pictures` at `379b860`). Every measured figure below comes from the
release 1.2 build of commit `379b860`.

## Sign-off

**Release 1.3 is not signed off yet.** It implements the top anew with
release 1.2's function and release 1.1's partition, and gates the clocks
of the ten SRAMs and of three seldom-loaded register groups to save power.
Its goals are at most 90.0 mW at the workload and +3 ps of hold at FF.
`make signoff` on main builds it and runs its sign-off, which has not yet
run on the top.

Release 1.2 is the signed-off hand-off, made in metal alone on release
1.1's routed top as the level `imc_top_eco1`. One `make signoff` of
`379b860` gave the verdicts below.

| Level | `make signoff` | Project checks | `--release` |
|---|---|---|---|
| `imc_lane` | SIGNOFF PASS, 28 passed | 11 passed, 0 failed | SIGNOFF PASS, 28 passed |
| `imc_top` (release 1.1's top) | SIGNOFF PASS, 30 passed | 11 passed, 0 failed | not run, release 1.1's |
| `imc_top_eco1` (release 1.2's top) | SIGNOFF PASS, 31 passed | 11 passed, 0 failed | SIGNOFF PASS, 31 passed |

Each release rebuilds from its commit in a clean clone with an empty
`build/`. Their benches differ from the bench locked for release 1.3, so
the lock check of their `signoff run` fails, while their databases are
unchanged.

| Release | Commit | Rebuild | State |
|---|---|---|---|
| 1.3 | main | `make signoff` | not signed off |
| 1.2 | `379b860` | `git checkout 379b860 && make signoff` | signed off (above) |
| 1.1 | `7900161` | `git checkout 7900161 && make signoff` | signed off, 28 and 30 checks |

Earlier builds, release 1.3's builds so far and its power estimate are in
the record "Releases and earlier builds" in `runs/`.

## Targets

The table has the rows and columns that `runs/targets.py BUILD` prints,
with the figures of the partition and release 1.2's top (`imc_top_eco1`)
shortened by hand from the script's output, which is kept in
`runs/release_1_2/targets.md`. Figures at the top rest on the partition's
timing views and the SRAMs' typical-only views, except the flat ones, so
they are estimates.

| Target | Limit | Release 1.2 build (`379b860`) | Source |
|---|---|---|---|
| Throughput | 8 samples per core cycle | partition 8.0; top 8.0 | sign-off |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | 9 cycles after each of 20 resets, RTL and routed netlists | deskew records |
| Line / branch coverage | 90% / 90% | partition 100% / 100%; top 99.5% / 98.68% | sign-off |
| Mutants (all / control) | 85% / 70% | partition 100% / 100%; top 100% / 100% | sign-off |
| Sign-off verdict | SIGNOFF PASS | partition and top SIGNOFF PASS, `--release` SIGNOFF PASS | sign-off |
| Clocks, period and setup / hold uncertainty | `core_clk` 1 ns, 30 / 10 ps; `rx_clk` 2 ns, 60 / 10 ps; `hclk` 4 ns, 120 / 10 ps; shift 10 ns, 120 / 10 ps | as the limit at both levels | sign-off |
| Setup slack, SS | not negative | partition +29.6 ps; top +12.8 ps | sign-off |
| Hold slack, SS and FF | not negative | partition +6.4 ps, top +0.5 ps, both at FF | sign-off |
| Lane inputs, worst slack | 0.8 ns input delay (`rx<n>_clk`), slack not negative | 208 inputs, setup +900.3 ps, hold +9.2 ps | sign-off |
| Acquisition outputs, worst slack | 0.65 ns output delay (mean clock arrival), slack not negative | 137 outputs, setup +57.6 ps, hold +57.3 ps | sign-off |
| `acq_record_active`, worst slack | 0.65 ns input delay (mean clock arrival), slack not negative | setup +65.8 ps, hold +35.3 ps | sign-off |
| AHB-Lite inputs, worst slack | 2.0 ns input delay (`hclk`), slack not negative | 56 inputs, setup +1455.5 ps, hold +6.1 ps | sign-off |
| AHB-Lite outputs and `irq`, worst slack | 2.0 ns output delay (`hclk`), slack not negative | 35 outputs, setup +1493.8 ps, hold +107.0 ps | sign-off |
| Clock slew at TT | 60 ps (target 55 ps) | partition 19.3 ps; top 34.2 ps | sign-off |
| Port skew at port registers | 50 ps at `core_clk` | partition 6.6 ps; top 16.1 ps | sign-off |
| DRC, LVS, routing rules | clean | clean at both levels | sign-off |
| Routing layers | partition M1 to M6, top M1 to M7 | as the limit | final DEF |
| Static drop | 1.5% per level | partition 0.37%; top 0.78% | sign-off |
| Utilization | partition 54% (53.0 to <54.5), top 52% (51.0 to <52.5) | partition 54.49%; top 52.42% | sign-off |
| Channels between partitions | at most 12 um | 8.64 um | final DEF |
| SLVT share of placed cells | at most 35% | partition 0.2%; top 0.6% | final DEF |
| Cells, partition | about 24,000 | synthesized 13,200, placed 14,254 | synthesis, final report |
| Cells, top's own logic | about 15,000 | synthesized 32,136, placed 38,660 | synthesis, final report |
| Cells, eight partitions and the top | about 207,000 placed | placed 152,692 | final DEF |
| Die area | outline: partition 3,912 um2, top 97,200 um2 | partition 3,911.6 um2; top 97,193.8 um2 | final DEF |
| Spare cells | partition 10, top 49 | partition 10; top 49 | final DEF |
| Power at the workload | none | partition 5.26 mW; top 111.7 mW | sign-off |
| Core clock insertion | 600 ps | 497.5 ps (SS), 314.8 ps (FF) | clock tree check |
| Core clock skew across the hierarchy | 100 ps (target 85 ps) | 56.4 ps (SS), 65.6 ps (FF) | clock tree check |
| Core clock skew in a partition | 80 ps | 19.2 ps (SS), 13.6 ps (FF) | clock tree check |
| rx clock insertion / skew | 350 ps / 80 ps | 186.6 / 17.0 ps (SS), 107.2 / 6.3 ps (FF) | clock tree check |
| Gray pointer buses | each bit 800 ps, spread 250 ps | 16 buses, latest bit 604.7 ps, spread 32.6 ps (SS) | Gray pointer check |
| Flat timing, both modes, SS and FF | not negative | partition +29.6 / +6.4 ps; top +12.8 / +0.5 ps | flat timing check |
| Flat transitions, every cell pin | 320 ps | 0 pins over | flat timing check |
| Output ports, transition at 10 fF and budget | 320 ps, slack not negative | partition 145.6 ps; top 91.1 ps; 0 ports over | flat timing check |
| Scan shift through every chain | every chain | partition 2 of 2; top 19 of 19 | scan shift check |
| Four-state reset simulation | no control output unknown | pass at both levels | reset check |
| Stand-alone SDC, read back against sign-off | worst setup and hold per mode within 3 ps | partition 0.3 ps; top 0.4 ps | SDC read-back |

## Open

The items are given in full in the record "Releases and earlier builds",
section 5.

- Release 1.3's top has no sign-off run, so its power and hold goals are
  unjudged.
- Every routed release 1.3 top so far misses the 85 ps core skew target
  before the ECO.
- The ECO stage's hold buffer step has not finished a route on any top.
- The top's stand-alone SDC is 2.76 ps from sign-off, against 3 ps.
- Both levels sit just under the upper bound of their utilization band.
- The shift Liberty views leave out registers behind clock gates.
- The balance's 36 ps clock-net offset rests on one trial.
- The clock tree check stops at the first SRAM pin that `core_clk` does not
  reach, and its earlier excerpts likely count each SRAM pin twice.
- The power report takes the partitions from sign-off, at TT only and
  without glitches.
- Weak points: reset-pin crossings of scheme `other`, outputs before the
  first swap, the host's one-cycle cancel window, three partition mutants
  caught only by its own bench, the top's size, and register loads counted
  before clock gating.

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform and its fakeram macros, OpenSTA (`sta`), KLayout, Python 3.11
with pytest, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` (`bash tests/run_ci.sh`) | the test command that CI calls through `.ci/run`; ends with `N passed, N failed` |
| `make imc_lane-final`, `make imc_top-eco` | one level's flow to GDS |
| `make signoff` | both levels built, signed off and checked |
| `make views`, `make test-views` | hand-off views in `build/handoff/`, and the SDC read-back test |
| `make checks`, `make pictures` | the project's checks and the layout pictures |
| `bash checks/power_report.sh build eco` | the top's power at the workload |
| `bash checks/sram_edges.sh` | SRAM clock edges against accesses |
| `bash tests/run_deskew.sh` | the deskew simulation (`DESKEW_NETLIST=1` on netlists) |
| `python3 runs/targets.py BUILD` | the targets table of a build |
| `make model`, `make bench`, `make early`, `make golden` | model tests, benches, early sign-off, golden vectors |

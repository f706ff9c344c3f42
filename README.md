# Gummite-IMC

Gummite-IMC is the interleaved-digitizer mismatch corrector of an 8 GS/s
oscilloscope front-end ASIC, in ASAP7 at 1.0 GHz. It aligns eight 12-bit
lanes, each on its own recovered 500 MHz clock, filters every phase with an
eight-tap periodically time-varying FIR, and delivers eight corrected
16-bit samples per core cycle. A background estimator steps the
coefficients between records, and an AHB-Lite slave reaches the registers
and ten SRAMs. The lane partition `imc_lane` is hardened once and placed
eight times in the top `imc_top`.

![Routed top level: partitions, SRAMs, channels and pins](runs/imc_top_layout.png)

The picture is release 1.3's routed top, drawn by `flow/common/picture.py`
(`make pictures`). Every measured figure below comes from the release 1.3
build, one `make signoff` of commit `f99f281` in a clean clone with an
empty `build/` (record "Release 1.3: power recovery at the top", section 4).

The RTL on main is release 1.4's, which repairs five faults of release
1.3: a 6-tap partition that read the 8-tap window, a completed estimator
block dropped by a request one cycle late, `STATUS.EST_BUSY` held by a load
during the step's swap, a step window that opened a cycle late, and a
`DECIM` lowered inside a pair that split or repeated the pair. Its
partition is signed off and its top is not yet (record "Release 1.4:
repairs of the estimator, the step window and TAPS", sections 3 to 5, and
"Release 1.4" below).

## Sign-off

Release 1.3 is the current release. It implements the top anew with
release 1.2's function and release 1.1's partition, and gates the clocks
of the ten SRAMs and of three seldom-loaded register groups. One `make
signoff` of `f99f281` in a clean clone with an empty `build/` built every
stage of both levels and gave the verdicts below (2026-12-27, 02:10 to
06:13 UTC); the `--release` runs followed on the same build. Its
databases equal, bit for bit, those of an earlier build of the release
whose verdicts came from three makes on one build folder.

| Level | `make signoff` | Project checks | `--release` |
|---|---|---|---|
| `imc_lane` | SIGNOFF PASS, 28 passed | 11 passed, 0 failed | SIGNOFF PASS, 28 passed |
| `imc_top` | SIGNOFF PASS, 30 passed | 11 passed, 0 failed | SIGNOFF PASS, 30 passed |

The top takes 85.69 mW at the workload (goal at most 90.0 mW, release 1.2
111.72 mW), and its hold at FF is +5.1 ps (goal at least +3 ps).

| Power at the workload, mW at TT | Release 1.2 | Release 1.3 |
|---|---|---|
| Eight partitions (release 1.1's) | 42.081 | 42.081 |
| Coefficient SRAM clock pin, each of eight | 2.690 | 0.029 |
| Block SRAM clock pins, 0 and 1 | 2.690, 2.690 | 0.598, 0.450 |
| Ten SRAMs, other pins and leakage | 1.332 | 1.296 |
| Ten SRAMs, the limits' 3 mW each | 30.000 | 30.000 |
| Top's clock tree | 4.493 | 4.381 |
| `u_estimator` | 3.575 | 3.493 |
| `u_deskew` | 1.233 | 1.229 |
| `g_phase` slices | 0.918 | 0.924 |
| `u_acq` | 0.450 | 0.461 |
| `u_regs` | 0.322 | 0.118 |
| `u_loader`, `u_swap`, AHB, others | 0.439 | 0.453 |
| Total, project's report | 111.744 | 85.711 |
| Sign-off | 111.718 | 85.686 |

Each release rebuilds from its commit in a clean clone with an empty
`build/`. The benches of 1.1 and 1.2 differ from the bench locked for
release 1.3, so the lock check of their `signoff run` fails, while their
databases are unchanged.

| Release | Commit | Rebuild | State |
|---|---|---|---|
| 1.3 | `f99f281` | `git checkout f99f281 && make signoff` | signed off (above) |
| 1.2 | `379b860` | `git checkout 379b860 && make signoff` | signed off, 28, 30 and 31 checks |
| 1.1 | `7900161` | `git checkout 7900161 && make signoff` | signed off, 28 and 30 checks |

Release 1.2's metal ECO is kept in `eco/` (its patches and `apply.sh`, and
under `eco/eco1/` its flow scripts, configurations and record checks at
their former paths). They run at commit `379b860`, and no make target, CI
step or sign-off run of later commits reads them. Earlier builds and
releases are in the record "Releases and earlier builds" in `runs/`.

## Release 1.4

Release 1.4's third build is `make signoff` of `24bfcce`, started
2026-12-28 at 17:29 UTC in a clone whose `build/` held the second build's
folder. The stages whose inputs had not changed, every stage of the
partition and the top's up to the clock tree, were taken from the second
build (`make signoff` of `4aed9b3` from an empty `build/`), so the third
build is not one from an empty folder. Later commits add records only.

| Level | `make signoff` | Project checks | `--release` |
|---|---|---|---|
| `imc_lane` | SIGNOFF PASS, 28 passed | 11 passed, 0 failed | SIGNOFF PASS, 28 passed |
| `imc_top` | not signed off | not run | not run |

The partition's sign-off and checks are the third build's. Its
`--release` run was made on the same folder at 15:22 to 16:00 UTC, during
the stopped build of `c28b6ae` (record, section 4.1), whose partition
stages were the same. Its routed netlist has release 1.3's SHA-256 on
every build.

On the second build the top's route stage reported hold met at its 15 ps
margin, yet its saved global route, read again, gives -18.2 ps and the
routed top -21.0 ps. The repair timed the nets that it changed before their
global routes existed. In a trial on its clock tree database those routes
moved setup and hold by 36 to 37 ps. The ECO stage's swaps left -6.7 ps
there, and no ECO route of buffers has finished on a top, since the router
stops at scan enable pins without an access point (DRT-1231) on nets that
no change touched (record, sections 3 and 5).

`24bfcce` repairs in rounds on the global route, each timed again on the
routes of its changes. On the third build the first round's routes took
the top from +0.6 ps of setup and +20.0 ps of hold to -42.2 ps and
-30.2 ps, and the second round left +0.3 ps and +20.0 ps, which its own
routes kept (record, section 4). Its detailed route did not converge
(280 violations after 13 passes, against 3 on the second build) and was
stopped at 19:45 UTC, so the top's final and ECO stages and sign-off did
not run.

Each repair has a test that fails on release 1.3's code and passes on the
repaired RTL (`bash tests/run_repairs.sh`, and `bash tests/run_repair_cases.sh`
on release 1.3's code put back one fault at a time), six tests in all with
the 6-tap top. CI passed on `24bfcce`, the last commit that changes a file
that CI reads: 15 passed, 0 failed in 968 s (`runs/release_1_4/ci.txt`).

## Targets

The full table, as `python3 runs/targets.py BUILD` prints it from the
release build's folder, is kept in `runs/release_1_3/targets.md`. The main
rows are below. Figures at the top rest on the partition's timing views and
the SRAMs' typical-only views, except the flat and clock tree ones.

| Target | Limit | Release 1.3 build |
|---|---|---|
| Throughput | 8 samples per core cycle | 8.0 at both levels |
| Latency, deskew buffer to output port | at most 11 cycles, fixed | 9 cycles after each of 20 resets, on the RTL and on the routed netlists |
| Line / branch coverage | 90% / 90% | partition 100% / 100%; top 99.5% / 98.70% |
| Mutants (all / control) | 85% / 70% | 100% / 100% at both levels |
| Setup slack, SS | not negative | partition +29.6 ps; top +8.0 ps |
| Hold slack | not negative; top at least +3 ps at FF | partition +6.4 ps; top +5.1 ps at FF |
| Clock slew at TT | 60 ps (target 55 ps) | partition 19.3 ps; top 45.2 ps |
| Port skew at port registers | 50 ps | top 21.4 ps |
| Core clock insertion | 600 ps | 528.3 ps (SS), 329.2 ps (FF) |
| Core clock skew across the hierarchy | 100 ps (target 85 ps) | 63.3 ps (SS), 59.6 ps (FF) |
| Core clock skew in a partition | 80 ps | 19.1 ps (SS), 13.6 ps (FF) |
| rx clock insertion / skew | 350 ps / 80 ps | 186.6 / 17.0 ps (SS) |
| Gray pointer buses | each bit 800 ps, spread 250 ps | latest bit 623.8 ps, spread 32.6 ps (SS) |
| Power at the workload | top at most 90.0 mW (goal) | partition 5.26 mW; top 85.69 mW |
| Static drop | 1.5% per level | partition 0.37%; top 0.73% |
| Utilization | partition 53.0 to <54.5%, top 51.0 to <52.5% | partition 54.49%; top 52.43% |
| DRC, LVS, routing rules | clean | clean at both levels |

## Open

The items are given in full in the record "Releases and earlier builds",
section 5.

- The deskew simulation of the routed netlists takes 35 to 40 minutes on
  release 1.3's top, three to four times release 1.2's, and why is not
  traced; its limit is now 90 minutes.
- The clock balance measures on a global route that moves single sinks by
  up to 25 ps, and the release build met its skew target after the ECO
  stage's clock pass, so another placement can need more than flavour
  swaps.
- The ECO stage's buffer step has not finished a route on any top. On
  both builds of release 1.4 that reached it, the router stopped at a scan
  enable pin without an access point (DRT-1231), on nets that no change
  touched.
- Release 1.4's top is not signed off. The third build's detailed route
  did not converge, for a reason not known (section "Release 1.4").
- No build of release 1.4 with the current flow has run from an empty
  `build/`. The second build took 4 h 11 min from its start to the top's
  final stage, and the top's ECO stage and sign-off follow, so such a
  build takes about six hours on this machine.
- The top's standard cells take 4,886 um2 on the second build's global
  route, over the 2% that the sign-off record allows above release 1.3's
  4,773.4 um2, so the record needs renewing from a routed top of this flow.
- The stand-alone SDC files are read back against sign-off within an allowance
  that release 1.2's top came within 0.24 ps of.
- Both levels sit just under the upper bound of their utilization band.
- The shift Liberty views leave out registers behind clock gates.
- The balance's 36 ps clock-net offset rests on one trial.
- The clock tree check stops at the first SRAM pin that `core_clk` does not
  reach, and its earlier excerpts likely count each SRAM pin twice.
- The power report takes the partitions from sign-off, at TT only and
  without glitches.
- The repair tests leave cases out. A top whose coefficient loader lacks
  `TAPS` passes the 6-tap top test, which builds the top in simulation
  only, and nothing checks that both levels are built with the same
  `TAPS`. The `DECIM` test lowers it from 4 to 2 inside pair 16 only, and
  sees a repeated pair only through the decimator's internal strobes.
- Weak points: reset-pin crossings of scheme `other`, outputs before the
  first swap, three partition mutants caught only by its own bench, the
  top's size, and register loads counted before clock gating.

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
| `bash tests/run_repairs.sh`, `bash tests/run_repair_cases.sh` | the repair tests, and the same tests on release 1.3's code, where each must fail |
| `python3 runs/targets.py BUILD` | the targets table of a build |
| `make model`, `make bench`, `make early`, `make golden` | model tests, benches, early sign-off, golden vectors |

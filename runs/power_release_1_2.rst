Release 1.2: power at the workload
==================================

Release 1.2's top, the routed database ``eco1``, draws 111.7 mW at the
testbench's workload in the sign-off of ``imc_top_eco1``. This record breaks
that figure down by partition, by SRAM and by unit of the top, from the
project's own power report (``checks/power_report.sh``), and reconciles
the report with the sign-off. The databases and the sign-off figures are
those of the release 1.2 build of ``379b860`` (2026-12-26, 10:15 to 12:45
UTC, ``runs/release_1_2.rst``, section 4). Every figure of this report comes
from one run of ``checks/power_report.sh`` at ``c4edf0a`` on 2026-12-26,
16:47 to 17:00 UTC, with 4 threads. Excerpts of its reports are in
``runs/power_release_1_2/``.


1 The run
---------

The workload is the bench's first run, ``+test=workload +seed=1``, at the
constraints' core period of 1.0 ns, as the sign-off runs it. After bring-up
the host starts the estimator, and records of 150 to 450 cycles follow each
other until ten status reads have passed. The run lasted 4,611.941 ns and
ended with ``BENCH PASS`` after 2,994 workload cycles at 8 samples per
cycle and six estimator steps, the same figures as in the sign-off.

The bench of release 1.2 (``build/eco1/src/tb`` of that build) ran on the
top's final netlist (``eco1/6_final.v``) under Verilator 5.046, with the
kit's cell models as the netlist simulation of the deskew check builds them
(``tests/netlist_cells.sh``) and the project's SRAM models. The partitions
ran as their RTL, as a hardened block runs in the sign-off's own
simulation, because their power is counted from their own sign-off run and
only their pins' activity is needed here. A model with the partitions'
netlists and every pin traced came to 717 C++ files and was stopped after
20 had compiled in eight minutes. It was not tried again at ``-O0``
(section 8). Verilator wrote the activity of every net and pin of the run
as SAIF.

``sta`` (OpenSTA 3.1.0) then read the typical Liberty of the three Vt
flavours, the SRAMs' single-corner views, the partition's typical view,
the netlist, the final SPEF, ``constraints/imc_top.sdc`` in ``func`` and
the SAIF, and wrote ``report_power`` and the power of each instance. The
steps took the times below.

================================================  ==========
Step                                              Time (s)
================================================  ==========
Verilator model build (4 jobs)                           304
Workload simulation with the SAIF dump                   371
``sta``: netlist, parasitics, activity, power             51
Tables (``checks/power_table.py``)                         2
Whole run, with the Liberty copies                       731
================================================  ==========

Of the 133,221 pins that ``sta`` counts, 133,205 take their activity from
the SAIF. The 16 others are the supply pins of the eight partition
instances, which the partition's view lists as pins. The report fails when
more than 5% of the pins are left unannotated. The SPEF annotates every
driven net. The 341 drivers that it leaves out are the 304 dummy loads of
the clock tree, the spare gates and the unused ``htrans[0]`` input, none of
which drives a net. ``tests/run_power_bad_input.sh`` sees the report fail
on a build folder without the top's SPEF, on a small design whose SAIF
annotates its clock alone (91% of its pins unannotated) and on an instance
table with a stray line (``runs/power_release_1_2/bad_input.txt``).

Two properties of this ``sta`` shape the report. It leaves the outputs of a
macro with clock-to-output arcs without activity, although the SAIF
annotates them, and with them every cell that only those outputs drive.
A first run of the report, made that way, gave 0.109 mW less than the
sign-off, most of it at the hold buffers behind the partitions' ``out_data``
outputs. The report therefore reads copies of the SRAM and partition views
without timing groups (``checks/power_liberty.py``), whose outputs then take
their activity from the SAIF. Second, ``sta`` takes a clock pin's activity from
its clock's definition, not from the SAIF, unless a clock gate lies on its
way. The report holds the rate at each SRAM clock pin to the SAIF's toggle
count within 1% and fails otherwise, since a gated SRAM clock would be
counted at the full rate. In release 1.2 both give one edge per half period
(9,223 toggles in the SAIF against 9,223.9 from the clock).


2 Total and reconciliation
--------------------------

The total follows the limits' rules, as the sign-off's does. Each
partition counts at the power of its own sign-off run, and each SRAM at its
Liberty power plus the 3 mW that the limits add for static drop.

============================================  ==========
Part                                          Power (mW)
============================================  ==========
Top cells (clock, sequential, combinational)      11.429
SRAMs, Liberty power                              28.232
SRAMs, limits' 3 mW each                          30.000
Partitions, 8 x 5.260 mW                          42.083
Total                                            111.744
============================================  ==========

The report's figures are set against those of the sign-off's
``report.json`` in the next table, in mW and, for the workload, in ns.

======================  ===========  ===========  ==========
Figure                  This report  Sign-off     Difference
======================  ===========  ===========  ==========
power_mw                    111.744      111.718      +0.025
internal_power_mw            33.604       33.588      +0.015
switching_power_mw            4.739        4.729      +0.011
leakage_power_mw              1.318        1.318      -0.000
clock_power_mw                4.534        4.533      +0.001
sequential_power_mw           3.275        3.269      +0.006
combinational_power_mw        3.620        3.605      +0.014
macro_power_mw              100.315      100.311      +0.004
workload_ns                4611.941     4611.941       0.000
======================  ===========  ===========  ==========

The report is 0.025 mW (0.02%) above the sign-off. Set against the
sign-off's ``power/instances.tsv`` cell by cell, 0.011 mW of it lies in the
registers and logic of the coefficient slices and 0.003 mW at the SRAM
clock pins, where ``sta`` counts the clock's 9,223.9 edges against the
9,223 of the dump. The rest is spread over the other units by 0.003 mW or
less each. The sign-off's list holds 170,292 more cells, the fill, tap and
row-end cells of the database, at 0 mW. The sign-off's own activity and
scripts were not read, so the difference in the slices was not traced
further.


3 Partitions
------------

The partition's sign-off runs the top's bench of release 1.1 with the
partition as ``dut.u_lane0`` and takes its power at the workload run, 5.260
mW over 4,611.941 ns. Every copy counts at that figure, split as that run's
groups split it, in mW.

===========  =========  ==========  =============  =========
Partition    Clock      Sequential  Combinational  Total (mW)
===========  =========  ==========  =============  =========
u_lane0          1.235       1.645          2.380      5.260
u_lane1          1.235       1.645          2.380      5.260
u_lane2          1.235       1.645          2.380      5.260
u_lane3          1.235       1.645          2.380      5.260
u_lane4          1.235       1.645          2.380      5.260
u_lane5          1.235       1.645          2.380      5.260
u_lane6          1.235       1.645          2.380      5.260
u_lane7          1.235       1.645          2.380      5.260
Sum              9.883      13.160         19.040     42.083
===========  =========  ==========  =============  =========

The other seven copies' power and that of any copy under release 1.2's
bench were not measured (section 8).


4 SRAMs
-------

The table splits each SRAM's power in mW. The coefficient SRAMs are
``g_phase[n].u_slice.u_sram.u_ram`` and the block SRAMs
``u_estimator.u_decimator.g_block[n].u_sram.u_ram``. The internal power at
the clock pin is the SRAM's internal power less that of its other pins,
which ``sta``'s power debug report gives pin by pin. Switching is that of
the nets that the SRAM drives.

==============  =========  ==============  =========  =======  ========  ======
SRAM            Clock pin  Other internal  Switching  Leakage  Limits'   Total
                                                                3 mW
==============  =========  ==============  =========  =======  ========  ======
g_phase[0]          2.690           0.000      0.007    0.129     3.000   5.826
g_phase[1]          2.690           0.000      0.008    0.129     3.000   5.827
g_phase[2]          2.690           0.000      0.002    0.129     3.000   5.821
g_phase[3]          2.690           0.000      0.004    0.129     3.000   5.823
g_phase[4]          2.690           0.000      0.005    0.129     3.000   5.824
g_phase[5]          2.690           0.000      0.003    0.129     3.000   5.822
g_phase[6]          2.690           0.000      0.004    0.129     3.000   5.823
g_phase[7]          2.690           0.000      0.005    0.129     3.000   5.824
g_block[0]          2.690           0.000      0.001    0.129     3.000   5.820
g_block[1]          2.690           0.000      0.001    0.129     3.000   5.820
Sum                26.900           0.002      0.040    1.289    30.000  58.232
==============  =========  ==============  =========  =======  ========  ======

The internal power of the other pins is 0.28 µW for each coefficient SRAM
and 0.05 µW for each block SRAM. The clock pin takes 1.345 pJ at each edge
in the SRAM view, and it sees both edges of every core cycle.


5 Units of the top
------------------

The top's own cells (38,678 instances, SRAMs and partitions aside) are
split by unit in the table below, in mW, into the groups of
``report_power``. A register, spare cell or synchronizer belongs to the
unit of its name. The tree builder's buffers, balancing cells and dummy
loads form the clock tree. Every other cell lost its name when the netlist
was flattened, so it goes with the unit of the registers and SRAMs that its
outputs reach through unnamed logic, or, reaching none, with those that
drive it. A cell whose registers are spread so that no unit holds half of
them is counted under others, with the input buffers, reset synchronizers
and spare cells. The 56 clock gates that synthesis inserted are in the
clock group of their units.

=============  =====  ==========  =============  ======
Unit           Clock  Sequential  Combinational  Total
=============  =====  ==========  =============  ======
u_deskew       0.000       0.302          0.932   1.233
u_acq          0.000       0.243          0.207   0.450
u_swap         0.000       0.033          0.001   0.034
g_phase        0.000       0.842          0.076   0.918
u_loader       0.000       0.172          0.009   0.181
u_estimator    0.028       1.329          2.218   3.575
u_ahb          0.001       0.018          0.013   0.033
u_handshake    0.002       0.014          0.008   0.024
u_regs         0.006       0.304          0.012   0.322
Clock tree     4.493       0.000          0.000   4.493
Others         0.004       0.018          0.145   0.167
Sum            4.534       3.275          3.620  11.429
=============  =====  ==========  =============  ======

The ``g_phase`` row holds the eight coefficient slices together. The same
split of the sign-off's instance list gives each unit within 0.003 mW of
this table, apart from ``g_phase`` (+0.011 mW, section 2).


6 SRAM accesses and register loads
----------------------------------

The number of cycles in which each SRAM is accessed, against the clock
edges at its pin, over the same workload, is given in the table below.

.. literalinclude:: power_release_1_2/sram_access.txt

The loads of each register group of the top per 1,000 workload cycles are
given in the next table.

.. literalinclude:: power_release_1_2/register_loads.txt


7 Causes recovered in release 1.3
---------------------------------

Two causes account for the power that release 1.3 sets out to recover.

- **SRAM clock pins clocked in every cycle.** The ten SRAM clock pins take
  26.9 mW, 24% of the total, because the core clock reaches them at both
  edges of every cycle, while the SRAMs are seldom accessed. Their other
  pins take 0.002 mW together. Release 1.3 puts a clock gate in front of
  each SRAM clock pin, enabled by the registered access enable that drives
  ``ce_in``.
- **Seldom-loaded top register groups clocked in every cycle.** The top's
  3,538 flops take their clock pins' internal power at every edge whether
  they load or not. The control fields and offsets of the register file
  (``u_regs``, 520 flops in all, 0.304 mW in its registers) load only when
  the host writes them, and the estimator's step and cancel counters only
  at a step. Release 1.3 gates the control fields and offsets of
  ``u_regs`` and the step counters of ``u_estimator``, enabled by their
  loads or the domain's synchronized reset.


8 Not checked and weak points
-----------------------------

- Each partition counts at lane 0's power in release 1.1's bench, as the
  sign-off counts it. The copies' own power under release 1.2's workload
  was not measured, since the partitions ran as RTL. A model with their
  netlists at ``-O0`` might build in useful time but was not tried.
- Power is at the typical corner alone, the SRAM views have one corner, and
  the activity comes from a run without cell delays, so glitch power is left
  out. The figures are estimates.
- The SRAM and partition outputs are read as roots without timing arcs, so
  their nets start with zero transition time, which lowers the internal
  power of the first cells behind them a little.
- The clock-pin split of the SRAMs rests on ``sta``'s debug report, read
  line by line. Its clock-pin term, printed to three digits, must agree
  with the difference within 0.6%, or the report fails.
- The split into units of the cells without names follows their registers
  and is an estimate of where each cell belongs. The clock and shared logic
  that feeds many units are under the clock tree and others.
- The bench's main initial block compiles to one very large function, so
  the model is compiled without optimization (``-O0``), which took about
  five minutes. At ``-Os`` that one file had not compiled after an hour.

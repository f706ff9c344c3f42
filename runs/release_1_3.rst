Release 1.3: power recovery at the top
======================================

Release 1.3 is a new implementation of the top that keeps release 1.2's
function and release 1.1's partition and recovers the power that the
record "Release 1.2: power at the workload" traces to its causes. The
SRAMs' clock pins took 26.9 of the top's 111.7 mW while the core clock
reached them in every cycle, and the workload accesses a coefficient SRAM
in 47 of 4,612 cycles. Times are UTC on 2026-12-26, with 8 threads a flow
step. Excerpts of the release build are in ``runs/release_1_3/``.


1 The change
------------

1.1 RTL
~~~~~~~

Release 1.2's set-in-use bit and its term at the ``acq_valid`` register are
part of ``rtl/`` and ``model/`` (``cdb52db``), and ``tb/`` is release 1.2's
patched bench with its twelve runs. The clock gates below are added, each
through the ``clock_gate`` wrapper. The RTL freeze was lifted for them on
the power table of release 1.2 (specification, section 13).

=================================  ==========  ==========================================  ============
Gate                               Flops       Enable                                      Test input
=================================  ==========  ==========================================  ============
``u_clock_gate`` of each SRAM      SRAM pin    the registered access enable on ``ce_in``   tied low
``u_regs.u_config_gate``           42          a control-field write, or the reset         ``scan_en``
``u_regs.u_offsets_gate``          128         an offset write or a step, or the reset     ``scan_en``
``u_estimator.u_counters_gate``    32          a step done or cancelled, or the reset      ``scan_en``
=================================  ==========  ==========================================  ============

The three register groups are the top's own groups whose synchronous reset
overrides their load enable, so that synthesis leaves them ungated. Each
loads in 12 to 15 of 1,000 workload cycles, against 1,000 clock edges in
release 1.2 (``runs/release_1_3/register_loads.txt``). The groups that load
in every cycle (deskew, broadcast, slice pipeline and output registers,
1,775 flops) stay ungated, and the 24 groups that synthesis gates are
unchanged.

1.2 Flow
~~~~~~~~

The flow of the top keeps its steps, with the changes below.

* Scan insertion leaves each SRAM gate's SE low (``flow/common/scan.tcl``).
* Before the clock tree is built, each SRAM gate becomes the kit's
  strongest gate (``ICGx8DC_ASAP7_75t_R``, ``SRAM_CLOCK_GATE``) and its clock
  pin is taken off the tree. After the tree is built, it is fed from the net
  above the leaf buffer nearest its SRAM and placed at the SRAM's clock pin,
  so that the balance treats the SRAM pin as a leaf
  (``flow/imc_top/pre_cts.tcl``, ``post_cts.tcl``).
* The register tree's nets that drive only buffers and gates take the
  partition trunk's wide wires on M4, M6 and M7 (section 2).
* The balance measures the register tree on the kit's layer values less
  36 ps, in place of values fitted to release 1.1's extraction (section 2).
* The ECO stage repairs hold to 5 ps (``ECO_HOLD_TARGET_PS``), for the top's
  goal of +3 ps at FF.
* The eco1 stage and release 1.2's patches leave the flow. Release 1.2
  rebuilds from its commit.


2 Trial tops
------------

Two trial tops were routed from one placement of the release 1.3 RTL, on
release 1.1's partition views, before the release build. The table gives
their core clock tree before the ECO stage (project clock tree check,
late latencies).

=======  =================================  ===============  ================  ==============  ============
Trial    Clock tree step                    Balance (ps)     Routed skew SS    Routed skew FF  Routed hold
=======  =================================  ===============  ================  ==============  ============
1        as release 1.2                     426.7 to 457.7   113.7 ps          98.9 ps         -11.2 ps
2        wide wires on 37 upper nets        409.0 to 469.0   99.5 ps           89.7 ps         -18.2 ps
=======  =================================  ===============  ================  ==============  ============

On trial 1 the latest registers were those behind two of synthesis's
clock gates in ``u_regs`` and ``u_estimator`` (533.5 ps at SS). Their path
runs through one net of the tree's first level, which reaches buffers up
to 138 um from its ``BUFx8`` driver and was routed mostly on M3 and M4:

.. code-block:: text

     8   54.1   83.8   40.7  186.8 ^ clkbuf_1_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
               267.7   86.3  273.1 ^ clkbalance_163/A (BUFx4_ASAP7_75t_L)

The balance had put those registers within its window on the global
route's estimate. With wide wires on the tree's upper nets (trial 2) the
same net carried 60.6 ps of wire delay and 191 ps of transition, and the
skew came down to 99.5 ps, still over the target. On trial 2's routed
database the global route was run again and every top sink (3,445,
registers and SRAM pins) was timed on its estimate and on the extraction:

===================================  ===========  ==================  ==========  ==========
Layer values of the estimate         Mean error   Standard deviation  Min         Max
===================================  ===========  ==================  ==========  ==========
fitted to release 1.1 (balance)      +0.8 ps      11.3 ps             -37.2 ps    +18.3 ps
kit                                  +36.3 ps     9.1 ps              +4.7 ps     +62.2 ps
===================================  ===========  ==================  ==========  ==========

The fitted values read the long first-level nets up to 37 ps early, while
the kit's values read every sink late by about the same amount, as they
had by 38 ps on release 1.1's build. The balance therefore now measures
the register tree on the kit's values less 36 ps, and the partition pins
on the kit's values as before. From the same placement its balance ends at
422.8 to 459.3 ps. That step was not routed before the release build, which
is its first routed test.

Trial 1's ECO stage brought hold to +0.8 ps with flavour swaps and then
added ten hold buffers to reach the 5 ps target. Its route of their nets
was stopped during the first pass, to free memory for trial 2. Trial 2's
ECO stage left hold at -4.1 ps after 227 flavour swaps and added 32 hold
buffers. The first try of their route stopped at a pin without access
(``u_reset_host_hclk.stage3``), and the second had 967 markers after its
first pass when it was stopped, at 18:10, to free memory for the release
build. The buffer step has therefore still not finished a route on any
top.


3 SRAM clock pins
-----------------

The table gives each SRAM clock pin's late arrival of ``core_clk`` at SS
and FF on release 1.2's routed top (project clock tree check on the
release 1.2 build's ``eco1`` database) and on trial 2 before its ECO. In
release 1.2 a buffer fed each SRAM pin. In release 1.3 its gate does, and
the pins are leaves of the tree's skew.

==================================================  ========  ========  ========  ========
SRAM clock pin                                      1.2 SS    1.2 FF    T2 SS     T2 FF
==================================================  ========  ========  ========  ========
``g_phase[0].u_slice.u_sram.u_ram``                 465.8     273.8     431.4     258.9
``g_phase[1].u_slice.u_sram.u_ram``                 461.3     269.9     424.6     252.9
``g_phase[2].u_slice.u_sram.u_ram``                 465.7     273.8     469.4     287.6
``g_phase[3].u_slice.u_sram.u_ram``                 467.1     274.2     430.4     257.3
``g_phase[4].u_slice.u_sram.u_ram``                 457.8     280.5     427.0     258.8
``g_phase[5].u_slice.u_sram.u_ram``                 469.0     290.2     424.2     256.4
``g_phase[6].u_slice.u_sram.u_ram``                 449.9     266.0     435.7     261.7
``g_phase[7].u_slice.u_sram.u_ram``                 471.8     282.1     455.1     279.2
``u_estimator.u_decimator.g_block[0]...u_ram``      453.2     276.6     435.0     266.4
``u_estimator.u_decimator.g_block[1]...u_ram``      452.1     275.7     434.8     266.2
==================================================  ========  ========  ========  ========

All figures are in ps from the ``core_clk`` pin. The release build's
figures follow in section 4.


4 Release build
---------------

The release build is one ``make signoff`` in a clean clone of ``a6f6c8a``
with an empty ``build/``, started at 17:18. The partition was rebuilt and
signed off again (SIGNOFF PASS, 28 passed, setup +29.6 ps, hold +6.4 ps,
5.26 mW, as in release 1.1). The top's route ended at 19:07 with no
router marker, and its balance had ended at 422.8 to 459.3 ps, as from the
same placement before. The routed tree before the ECO stage misses the
skew target and the specification's limit at SS:

==========================  ==========  ==========  ==========  ==========
Routed top before the ECO   Top group   Skew SS     Skew FF     Hold
==========================  ==========  ==========  ==========  ==========
Release build               419.5 to    113.6 ps    98.9 ps     -22.6 ps
                            533.2 ps
==========================  ==========  ==========  ==========  ==========

The latest registers are again ``u_estimator.gain_signs`` and
``time_signs`` behind a gate of synthesis (533.2 ps at SS), as on trial 1,
so neither the wide wires nor the balance on the kit's values moved them.
The measure that section 2 derived from trial 2's database did not carry
over to this tree. The ECO stage's clock pass brought the leaf groups from
420.1 to 533.2 ps to 427.6 to 530.1 ps. Its flavour swaps left hold at
-8.5 ps (setup -31.5 ps before them), and it added 24 hold buffers and
began the route of their 48 nets at 19:20. This record was written while
that route ran, so the top's sign-off, the project's checks of the top,
the power of release 1.3, the views and the pictures of this build are
not in it. Release 1.3 is not signed off.

The SRAM clock pins of the release build before its ECO arrived as below
(ps from the ``core_clk`` pin, late).

==================================================  ========  ========
SRAM clock pin                                      SS        FF
==================================================  ========  ========
``g_phase[0].u_slice.u_sram.u_ram``                 436.9     261.7
``g_phase[1].u_slice.u_sram.u_ram``                 430.1     255.7
``g_phase[2].u_slice.u_sram.u_ram``                 447.0     270.0
``g_phase[3].u_slice.u_sram.u_ram``                 437.8     263.1
``g_phase[4].u_slice.u_sram.u_ram``                 459.5     279.6
``g_phase[5].u_slice.u_sram.u_ram``                 449.1     270.2
``g_phase[6].u_slice.u_sram.u_ram``                 461.9     277.6
``g_phase[7].u_slice.u_sram.u_ram``                 452.3     283.3
``u_estimator.u_decimator.g_block[0]...u_ram``      461.5     281.7
``u_estimator.u_decimator.g_block[1]...u_ram``      461.5     281.7
==================================================  ========  ========


4.1 Power
~~~~~~~~~

The project's power report (``checks/power_report.sh`` at ``9ab2668``,
19:22 to 19:34, 749 s) ran the workload on the release build's routed top
before its ECO stage, with 16 of 132,250 pins unannotated. The table sets
it against release 1.2's build (record "Release 1.2: power at the
workload"). All figures are in mW at TT.

==========================================  =============  =============
Part                                        Release 1.2    Release 1.3
==========================================  =============  =============
Eight partitions, own runs                  42.081         42.081
Coefficient SRAM clock pin, each            2.690          0.029
Block SRAM clock pins, 0 and 1              2.690, 2.690   0.598, 0.450
Ten SRAMs, other pins and leakage           1.332          1.296
Ten SRAMs, the limits' 3 mW each            30.000         30.000
Top's clock tree                            4.493          4.247
``u_estimator``                             3.575          3.460
``u_deskew``                                1.233          1.213
``g_phase`` slices                          0.918          0.874
``u_acq``                                   0.450          0.463
``u_regs``                                  0.322          0.118
``u_loader``, ``u_swap``, AHB, others       0.439          0.436
Total                                       111.744        85.464
==========================================  =============  =============

The SRAM clock pins fall from 26.90 to 1.28 mW, as their edges fall to
the access cycles, and the gated control fields and offsets take
``u_regs`` from 0.322 to 0.118 mW. The total is 23.5% below release 1.2's
and under the 90.0 mW goal, but it is not sign-off's figure.


5 Not run and open
------------------

- The top of release 1.3 has no sign-off run. The goal of 90.0 mW, the
  hold goal of +3 ps and every other target of the top are unjudged by
  sign-off. Its power rests on the project's report of the routed top
  before the ECO stage (section 4), which the 24 hold buffers of the ECO
  would change little.
- The core skew of the new top is over its target and the specification's
  100 ps before the ECO on every routed top so far. The cause found is the
  first level's long nets, which the balance's estimate reads early. Wide
  wires and a kit-based measure each moved one trial and not the release
  build. A measure that follows the routed extraction, or a tree whose
  first level has no net of that reach, is still to be made.
- The ECO stage's buffer step has not finished a route on any top.
- The SRAM gates' clock-gating checks, the clock slew at TT and the SRAM
  pins' transition at SS are not yet read from a sign-off run.

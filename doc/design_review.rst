=========================
Gummite-IMC Design Review
=========================

The architecture was reviewed before any design work against the
requirements, by working concrete cases through it. The cases covered sizes
and pin counts against the floorplan, timing budgets across the levels and
corners, the clock and power plans, and the design's own hazards. Every finding below was shown
with a failing case, and the architecture was changed where a fix is listed.
No requirement was eased.

1 Findings
==========

The findings are listed below with their severity, the fix and the test or
run that covers each case on the design whose RTL was frozen at commit
``826b608``. Bench runs are named by their test, model tests by their name in
``tests/test_model.py``, and sign-off checks by their name. A row says where no
test covers part of its case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A set of 8 taps and an offset is 144 bits, which does not fit a
       128-bit SRAM word, so the fifth load beat and the estimator's offset
       had no source.
     - high
     - The word holds the taps only. Each phase's offset is a register at the
       top, sent as the fifth beat and stepped by the estimator.
     - bench run test=golden (the golden vectors through the COEF window,
       ``OFFSET`` and the fifth beat), model tests
       test_five_beat_load_fills_shadow_only and
       test_golden_through_registers_and_partitions
   * - 2
     - The estimator stepped on every block while a long record froze the
       active bank. After 1 ms, 488 steps of one sign move a gain tap by 3%,
       and a record that never ends drives the tap to its limit.
     - high
     - One step per swap. Only blocks captured wholly with the active set are
       used, the set is then pending, and stepping resumes after the swap and
       one new block.
     - bench run test=estimator (one step in a long record, ``EST_BUSY``
       until the swap, the next step after it), model test
       test_estimator_steps_once_per_swap
   * - 3
     - Decimating single vectors never places ``y7(m)`` beside ``y0(m+1)``, so
       a timing ramp along the phases gives equal correlations inside the
       vector and is never corrected.
     - medium
     - The decimator stores two consecutive vectors per point, four words,
       64 pairs per block.
     - model tests test_estimator_sign_rules (``C_7`` from the pair) and
       test_decimator_block_layout_and_ping_pong, bench run test=estimator
       (every pair of the block read back, and the exact step with every
       phase alike). Partial: no run drives a timing ramp to convergence,
       which stays an open miss.
   * - 4
     - The taps were used at the products stage and the offset three stages
       later, so at a swap three vectors met the old taps with the new offset.
     - medium
     - The offset enters the compressor tree as offset x 2^10, so each vector
       meets one bank at one stage.
     - bench run test=swap (every output vector matches exactly one set),
       model test test_one_set_per_vector_around_a_swap
   * - 5
     - The 11-cycle latency starts at the deskew buffer inside the design,
       which the sign-off testbench cannot observe. Measured from the pins it
       exceeds 16 cycles and moves with the ``rx_clk`` phase.
     - medium
     - The latency limit is not held by sign-off. The project's deskew
       simulation probes the read of the marker word and shows the same
       latency in each of 20 resets. The sign-off workload still reports the
       throughput.
     - deskew simulation (``tests/run_deskew.sh``, seed 1, recorded in
       ``runs/top_route_eighth/deskew_seed1.txt``: 20 resets, 8 edges of latency after each,
       6699 vectors checked) and bench run test=workload (8 samples per
       cycle). No sign-off check holds the latency.
   * - 6
     - A common read start at a fill threshold tied each lane's delay to its
       own reset release. A lane released 1 us late lets the others
       overflow, and a lane restarted alone reads an empty buffer and never
       aligns.
     - high
     - Each lane starts at its own marker word under one common
       ``eb_start``, so the elastic buffer is the deskew buffer. The start
       comes two cycles after a fresh all-ready. A lane that restarts alone
       is started when the running lanes read a marker word.
     - deskew simulation (``tests/run_deskew.sh``), bench runs test=deskew
       (one lane released 1 us after the others), test=resets, test=reset_min
       (lane reset swept across its marker word), test=lane_errors and
       test=restart. The restart of one lane alone in the fix was removed
       with finding 17, so no test covers it.
   * - 7
     - The AHB-to-core handshake could not see the other side's reset. A read
       in flight when the core enters reset holds ``hreadyout`` low through the
       whole reset, and a toggle handshake replays a write after release.
     - high
     - Each reset is synchronized into both domains of every crossing and
       clears both ends. While the core is in reset, core-side accesses end
       with ERROR, and so does an outstanding one whose answer has not yet
       reached the ``hclk`` domain.
     - bench runs test=resets (each reset alone in mid-access, an access in
       the first cycle after it), test=reset_min (each reset at its minimum
       length, swept across a register write) and test=ahb
   * - 8
     - A record starting just after the swap decision opened with the old set
       for the fan-out and products-to-port cycles, because a low time seen
       backwards cannot predict a record.
     - high
     - A bank swaps only if its copy of ``acq_record_active`` is still low,
       and the interface requires a minimum low time of 10 core cycles for the
       window that remains.
     - bench run test=swap (record-active raised after every low time from
       1 cycle to 3 beyond the minimum of 10), model tests
       test_swap_cancelled_while_record_active and
       test_swap_control_keeps_set_pending_when_cancelled
   * - 9
     - The estimator's read-modify-write of a set could overwrite a host
       commit made between its read and its write, and a four-word AHB read
       could return a torn set.
     - medium
     - A host commit to the address of a pending step cancels the step. A
       word-0 read takes the whole entry into a holding register.
     - bench run test=estimator (an ``OFFSET`` write, a ``SET_SELECT`` write
       and a commit each landed in six consecutive cycles around a step, with
       the cancellations in one run of cycles, and ``SET_SELECT`` moved during
       the step's load), repair bench run test=cancel_window (each kind
       swept one core cycle at a time across a step, cancelled in exactly
       two consecutive landing cycles with nothing of it written), bench run
       test=ahb (holding register, commit beside a load), model tests
       test_host_commit_cancels_a_step and
       test_commit_elsewhere_does_not_cancel
   * - 10
     - ``irq`` had no port budget, so its output delay was unbound in
       ``func``.
     - low
     - ``irq`` is timed with the AHB ports, 2.0 ns.
     - sign-off checks sdc and constrained of ``imc_top``, both passed in
       ``runs/release_1_0/imc_top_signoff.txt``, with ``irq`` among the AHB outputs of
       ``constraints/imc_top.sdc``
   * - 11
     - Cell ceilings at twice the estimate let synthesis reach three times the
       planned size before the size check fails.
     - medium
     - None. A level's cell count moves by half with synthesis settings
       alone, so the ceiling stays at twice the estimate. The utilization
       script and the first synthesis bound the size, and the planned size is
       corrected there.
     - sign-off check size at both levels (``runs/release_1_0/imc_lane_signoff.txt``,
       ``runs/release_1_0/imc_top_signoff.txt``, with 13,200 and 32,001 synthesized cells
       in ``runs/signoff.csv``) and the utilization item of
       ``checks/floorplan.py``. No test holds a level to its planned size,
       and the top's own logic is about twice its estimate.
   * - 12
     - A 600 x 200 um top exceeds 52% once the partitions' die margins, the
       SRAM halos and the hold buffers on the 1,262 SRAM inputs are counted.
     - low
     - The outline is derived again from the partition's die after the first
       synthesis, about 620 x 207 um for now.
     - utilization item of ``checks/floorplan.py`` in ``checks/run_all.sh``,
       passed at both levels (``runs/release_1_0/imc_lane_checks.txt``,
       ``runs/release_1_0/imc_top_checks.txt``), and its tests in
       ``tests/test_floorplan.py``
   * - 13
     - The SRAM power for static drop adds 3 mW to each SRAM's own Liberty
       power (about 2.8 mW at 1 GHz) rather than taking 3 mW in total.
     - low
     - None. Adding 3 mW keeps every SRAM at 3 mW or more whatever its
       activity or clock gating, which is stricter than the requirement.
     - sign-off checks power and ir at both levels, passed in
       ``runs/release_1_0/imc_lane_signoff.txt`` and ``runs/release_1_0/imc_top_signoff.txt``
   * - 14
     - A set loaded while no record runs is swapped only at the next record
       end, so that record runs on the old set. ``SWAP_NOW`` swaps it at
       once, but ``STATUS.PENDING`` is 0 during the load and falls five
       cycles before the new set reaches ``acq_data``, so the host cannot
       tell when a record is safe to arm.
     - high
     - ``STATUS.SWAP_BUSY`` is set while ``SWAP_NOW`` is requested or a set
       is pending and falls at the edge at which ``acq_data`` launches the
       first word of the new set. The host loads, writes ``SWAP_NOW`` and
       arms a record only after the bit clears. Estimator sets are still
       swapped at record ends.
     - bench run test=swap_idle (a record raised right after the bit clears
       and range changes while idle, each checked from its first sample), the
       deskew simulation, which raises a record at the edge where the bit
       falls, and its bad-RTL cases ``deskew_swap_busy_early`` and
       ``deskew_swap_busy_late`` in ``tests/cases``, which
       ``tests/run_deskew_cases.sh`` requires to fail
   * - 15
     - A reset synchronizer's output fell as soon as its port did, at any
       time against the clock, and went straight to the D inputs of running
       flops. An AHB read waiting for the core could see its wait-state flop
       reset and its response flop not.
     - high
     - Two flops without a clear follow each synchronizer, so every
       synchronized reset changes only at a clock edge. The minimum reset
       lengths grow by two cycles of each clock to 24, 24 and 12 ns.
     - deskew simulation, which checks that each of the 36 synchronizer
       outputs changes only at an edge of its clock while the resets are
       asserted at random phases, its bad-RTL case
       ``deskew_reset_sync_async_output`` in ``tests/cases`` (run by
       ``tests/run_deskew_cases.sh``), and bench runs test=resets and
       test=reset_min at the new lengths
   * - 16
     - A write sampled at the second ``hclk`` edge after ``hresetn`` rises
       met a slave still in its synchronized reset. It answered OKAY with no
       wait state and dropped the write, and holding ``hreadyout`` low in
       reset cannot help because another slave drives ``hready`` then.
     - high
     - The address phase registers have no reset. A transfer sampled while
       the slave's own reset is still asserted is held with wait states and
       performed at the first edge out of reset. ``hreadyout`` is high from
       the fourth edge of a reset on.
     - bench runs test=resets (a write and a read at each of the first edges
       after ``hresetn`` rises, read back) and test=reset_min (bus reset
       swept across a register write)
   * - 17
     - A lane reset alone whose link came back 12 samples later, within the
       allowed skew, wrote its marker word after the running lanes had read
       theirs. It missed its restart slot at every marker, overflowed and
       re-armed each time, and every phase stayed invalid until
       ``CTRL.ALIGN_EN`` was cleared and set. A lane back more than 2 ns
       later than its old phase hung the same way.
     - high
     - A lane that stops while the deskew controller runs stops the
       controller. All eight lanes are re-armed and start together from a
       fresh all-ready, as after a full reset, with the same latency. The
       per-lane restart of finding 6 is removed.
     - bench run test=restart (a lane reset at equal skews and back
       12 samples later, the earliest lane back as the latest, each against
       the latency after a full reset) and the deskew simulation (a lane
       reset alone and back at 12,000 ps in every fourth reset,
       ``runs/top_route_eighth/deskew_seed1.txt``)


2 Release 1.2
=============

The first functional change after release 1.1, which holds ``acq_valid`` at
0 from each core reset until the first applied swap (specification, section
5.5), was reviewed against the released RTL, specification and flow before
it was made. The findings are listed below with the test or run that covers
each. Release 1.2 was made as the ECO level ``imc_top_eco1``, with its RTL,
model and testbench changes as patches under ``eco/eco1/``. Both exist at
commit ``379b860``, where ``make signoff`` rebuilds and signs off release
1.2. From release 1.3 on the change is part of the RTL, model and testbench
themselves, and its bench runs and model tests are those of the top.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Set from the last settling stage, the state bit reads 1 only after
       F+9, so the ``acq_valid`` register samples 0 at F+9. The first word of
       the new set leaves without ``acq_valid``, a record armed when
       ``SWAP_BUSY`` falls opens on an unflagged word, and the estimator's
       first block starts a vector late.
     - high
     - The bit is set from ``settling[3]``, one stage earlier, so
       ``acq_valid`` rises exactly with the first word of the new set.
     - bench runs test=valid_power_up (``acq_valid`` low after power-up and
       each core reset, rising in the cycle of the first word of the new set
       and in no other) and
       test=valid_record_armed (a record armed when ``SWAP_BUSY`` falls
       opens on a word with ``acq_valid``), model test
       test_valid_rises_with_the_first_word_of_the_new_set, and the deskew
       simulation, which checks ``acq_valid`` at the edge where
       ``SWAP_BUSY`` falls after each of its core resets
   * - E2
     - The estimator samples the registered ``acq_valid``. After a core reset
       with the estimator enabled and ``SWAP_NOW`` alone, no block is
       captured, no set becomes pending and ``SWAP_BUSY`` stays 1, where
       release 1.1 captured, stepped and swapped.
     - medium
     - Accepted as behaviour and written into the specification's swap and
       estimator sections and the interface's bring-up order: after a core
       reset only a host load starts the estimator.
     - bench runs test=valid_swap_now_alone (nothing captured or pending,
       ``SWAP_BUSY`` held at 1, then the start after a host load) and
       test=valid_estimator (an estimator swap after a host start), model
       tests test_swap_now_alone_waits_after_a_core_reset and
       test_host_load_then_starts_the_estimator
   * - E3
     - An incremental route also moves neighbouring wires and the clock
       trunk, and the router's pin-access failures can force untouched nets
       to be routed again. The top has +0.5 ps of hold at FF, which a
       metal-only change cannot restore with added cells.
     - medium
     - The changed nets are routed in a scratch design with every other net
       held as special wiring, and their wires are copied into release
       1.1's database. Clock arrivals, hold at FF and the new paths are
       compared before and after.
     - the ECO's run record (``runs/release_1_2.rst``, section 3), with
       every core clock arrival of the top within 0.13 ps and the worst hold
       at FF unchanged at +0.54 ps, and sign-off's ``frozen`` check of
       ``imc_top_eco1`` at commit ``379b860`` (no cell added, removed, moved
       or resized, base layers, clock tree and V4 to M9 unchanged). Release
       1.3 routes the top anew, so the case is release 1.2's alone.
   * - E4
     - The plan placed the spare flop at the root of ``core_clk``, but it is
       a balanced leaf. A flop at the root would miss hold into
       ``acq_valid`` by its FF insertion.
     - low
     - The specification's spare-cell section says leaf. The new short paths
       (settling stage to the spare flop, spare flop to ``acq_valid``) are
       timed for hold at FF before the spares are chosen and after the
       route.
     - the timing of every spare group on placement estimates before the
       choice, and after the route the run record (hold at FF +28.7 ps into
       the spare flop and +37.6 ps into ``acq_valid``), sign-off's slack and
       the flat timing check of ``imc_top_eco1`` at commit ``379b860``. From
       release 1.3 on ``coef_set_active`` is a register of the RTL and no
       spare is used.
   * - E5
     - The ECO's configuration would judge the released RTL unless its
       design points at the patched copy, would lose the clock-slew target
       that only the top's own configuration states, and has no record for
       its new name.
     - low
     - At commit ``379b860`` the ECO level's configuration points at the
       patched copy, repeats the project's targets and has its own record in
       ``runs/signoff.csv``. From release 1.3 on the top's own configuration
       judges the RTL that holds the change.
     - the sign-off and release runs of ``imc_top_eco1`` at commit
       ``379b860`` (``runs/release_1_2.rst``, section 4)


3 Release 1.3
=============

The power recovery of release 1.3, which gates the clocks of the ten SRAMs
and of three register groups of the top (specification, section 10.2), was
reviewed against release 1.2's RTL, specification and flow and the kit's
SRAM and clock-gate views before it was made. The findings are listed below
with the test or run that covers each. Sign-off runs are those of the
release 1.3 build (record "Release 1.3: power recovery at the top",
section 4), and CI results those of commit ``1ca70e4`` (13 steps passed).

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The kit's smallest clock gate alone on an SRAM clock pin (0.025 pF)
       gives about 228 ps of transition at TT. Its delay also scales from
       SS to FF unlike the tree's buffers, so a tap matched at SS is about
       20 ps early at FF.
     - high
     - Each SRAM gate becomes ``ICGx8DC_ASAP7_75t_R`` (``SRAM_CLOCK_GATE``
       in the top's flow configuration) before the tree is built. After
       the tree it is placed at its SRAM's clock pin and fed from the net
       above the nearest leaf buffer, and the balance on the global route
       at SS treats the SRAM pin as a leaf.
     - sign-off's clock slew at TT (45.2 ps against the top's 55 ps
       target) and its electrical check, which passed on the release build.
       The SRAM pins' transition against the macro's 0.227 ns at SS was
       not read pin by pin. The project's clock tree check
       (``checks/clock_tree.tcl``) lists every SRAM pin's arrival at SS and
       FF (474.6 to 487.9 ps and 282.7 to 305.9 ps), and fails on an SRAM
       pin that ``core_clk`` does not reach (``tests/test_sta_checks.py``).
   * - P2
     - A gate's own clock pin is early by design, so counting it as a skew
       sink fails the 85 ps target.
     - medium
     - Skew and insertion are measured at register and SRAM clock pins
       only, by the clock balance and by the clock tree check. The gates
       are judged by the kit's clock-gating checks in sign-off timing.
     - the clock tree check at SS and FF, whose sinks leave the gates'
       clock pins out: 63.3 and 59.6 ps on the release build, after three
       earlier routed tops had missed the target before their ECO stage.
       The gates' enable checks are part of sign-off's setup and hold,
       which passed.
   * - P3
     - A rule on the SRAM clock arrivals does not protect hold at
       ``ce_in``, which had +0.5 ps at FF in release 1.2.
     - medium
     - Hold is held to +3 ps at FF (goal ``hold_slack_ns`` at least 0.003
       in the top's sign-off configuration). The ECO stage repairs hold to
       5 ps (``ECO_HOLD_TARGET_PS``), and the flow's hold repair and the
       ECO stage's buffer step add hold buffers where needed, on the SRAM
       inputs among them.
     - sign-off slack at FF with the hold goal (+5.1 ps on the release
       build) and the project's flat timing check. The release build
       needed no hold buffer in its ECO stage, whose buffer step has not
       yet finished a route on any release 1.3 top.
   * - P4
     - A gated group of control flops loses its synchronous reset. If
       ``coef_set_active`` sat behind such a gate, a core reset between two
       swaps would leave it at 1.
     - medium
     - Each RTL gate's enable is its group's load enable or the domain's
       synchronized reset (``load | ~rst_n``), with ``scan_en`` on its test
       input (``u_regs.u_config_gate``, ``u_regs.u_offsets_gate``,
       ``u_estimator.u_counters_gate``). ``coef_set_active`` is behind no
       gate. It is a flop of ``swap_ctrl`` on the core clock itself, and
       synthesis leaves it ungated
       (``runs/release_1_3/register_loads.txt``).
     - bench runs test=valid_reset_record (a core reset after a swap, with
       no rise of ``acq_valid`` until the next swap), test=valid_reset_settling
       and test=valid_power_up, which pass on ``rtl/`` in CI, and the
       four-state reset check (``checks/reset_x.sh``, in CI), seen failing
       with ``coef_set_active`` left without its reset
       (``tests/cases/reset_x_set_active``), and sign-off's gate-level
       simulation of the twelve runs from random and all-ones starts, which
       passed on the release build.
   * - P5
     - A ``scan_en`` term in an SRAM gate's enable is logic that the locked
       bench cannot reach.
     - low
     - Dropped. The SRAM gate's SE is tied low in the RTL (``sram_coef``,
       ``sram_block``) and kept low by scan insertion
       (``flow/common/scan.tcl``), so in shift the SRAM is clocked as in
       release 1.2.
     - ``checks/sram_edges.sh`` (edges equal accesses at every SRAM in the
       workload run on ``rtl/``, in CI) and its bad-input case
       (``tests/test_sram_edges.py``, a gate's enable tied high), and the
       bench's mutants on the new RTL, which pass sign-off's mutant check
       in CI. No check reads the SRAM gates' SE in the netlist, and scan
       insertion only prints how many it left low.

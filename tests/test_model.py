# ---------------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model
# ---------------------------------------------------------------------------
import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_estimator
import gen_golden
import imc_model as model

LANES = model.LANES
UNITY = model.UNITY


def unit_bank(taps, position, value=UNITY):
    row = [0] * taps
    row[position] = value
    return [list(row) for _ in range(LANES)]


def random_vectors(rng, count, low=-2048, high=2047):
    return [[rng.randint(low, high) for _ in range(LANES)] for _ in range(count)]


def flatten(vectors):
    return [sample for vector in vectors for sample in vector]


def load_bank(partition, taps, offset):
    for beat in model.coef_beats(model.pack_taps(taps), offset, len(taps)):
        partition.bank.load_beat(*beat)


# ---------------------------------------------------------------------------
# FIR arithmetic
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("taps", [6, 8])
def test_unity_filter_scales_by_sixteen(taps):
    rng = random.Random(1)
    vectors = random_vectors(rng, 40)
    results = model.filter_stream(vectors, unit_bank(taps, taps // 2), [0] * LANES)
    for m, outputs in enumerate(results, start=1):
        for phase, (y, saturated) in enumerate(outputs):
            assert y == 16 * vectors[m][phase]
            assert not saturated


def test_saturation_and_overrange_at_both_ends():
    previous = [0] * LANES
    following = [0] * LANES
    taps = [0, 0, 0, 0, UNITY, 0, 0, 0]

    cases = [
        (2047, 15, 32767, False),
        (2047, 16, 32767, True),
        (-2048, 0, -32768, False),
        (-2048, -1, -32768, True),
    ]
    for sample, offset, expected, overrange in cases:
        current = [sample] * LANES
        assert model.fir_phase(taps, offset, previous, current, following, 0) == (expected, overrange)

    double = [0, 0, 0, 0, 32767, 0, 0, 0]
    assert model.fir_phase(double, 0, previous, [2047] * LANES, following, 3) == (32767, True)
    assert model.fir_phase(double, 0, previous, [-2048] * LANES, following, 3) == (-32768, True)


def test_rounding_is_half_up():
    previous = [0] * LANES
    following = [0] * LANES
    taps = [0, 0, 0, 0, 512, 0, 0, 0]
    cases = [(1, 1), (-1, 0), (3, 2), (-3, -1), (2, 1), (-2, -1)]
    for sample, expected in cases:
        current = [sample] * LANES
        assert model.fir_phase(taps, 0, previous, current, following, 0) == (expected, False)


@pytest.mark.parametrize("taps", [6, 8])
def test_shifted_tap_is_a_delayed_stream(taps):
    rng = random.Random(2)
    vectors = random_vectors(rng, 30)
    stream = flatten(vectors)
    for position in range(taps):
        shift = position - taps // 2
        results = model.filter_stream(vectors, unit_bank(taps, position), [0] * LANES)
        output = flatten([[y for y, _ in outputs] for outputs in results])
        for index, y in enumerate(output):
            assert y == 16 * stream[LANES + index + shift]


def test_offset_adds_after_rounding():
    previous = [0] * LANES
    following = [0] * LANES
    taps = [0, 0, 0, 0, 1000, 0, 0, 0]
    current = [100] * LANES
    assert model.fir_phase(taps, -7, previous, current, following, 5) == ((100 * 1000 + 512) // 1024 - 7, False)


# ---------------------------------------------------------------------------
# Coefficient bank and swap
# ---------------------------------------------------------------------------
def test_five_beat_load_fills_shadow_only():
    bank = model.CoefBank(8)
    taps = [1, -2, 3, -4, 5, -6, 7, -32768]
    for beat in model.coef_beats(model.pack_taps(taps), -9, 8):
        bank.load_beat(*beat)
    assert bank.shadow_taps == taps
    assert bank.shadow_offset == -9
    assert bank.active_taps == [0] * 8
    assert bank.swap(True, False)
    assert bank.active_taps == taps
    assert bank.active_offset == -9


def run_partition_swap(swap_edge, record_active_edges=()):
    rng = random.Random(3)
    vectors = random_vectors(rng, 40, -500, 500)
    old_taps = [100, -200, 300, UNITY, -400, 500, -600, 700]
    new_taps = [-700, 600, -500, 2 * UNITY - 1, 400, -300, 200, -100]
    partition = model.Partition(2)
    load_bank(partition, old_taps, 40)
    partition.bank.swap(True, False)
    load_bank(partition, new_taps, -40)

    outputs = []
    for edge, vector in enumerate(vectors + [[0] * LANES] * 8):
        swap = edge == swap_edge
        active = edge in record_active_edges
        y, overrange, valid = partition.clock(vector, edge < len(vectors), None, swap, active)
        outputs.append((edge, y, valid))

    sequence = []
    for edge, y, valid in outputs:
        if not valid:
            continue
        # Vector m was captured at edge m and leaves the partition at edge m+5
        m = edge - 5
        old = model.fir_phase(old_taps, 40, vectors[m - 1], vectors[m], vectors[m + 1], 2)[0]
        new = model.fir_phase(new_taps, -40, vectors[m - 1], vectors[m], vectors[m + 1], 2)[0]
        assert old != new
        assert y in (old, new)
        sequence.append((m, "old" if y == old else "new"))
    return sequence


def test_one_set_per_vector_around_a_swap():
    swap_edge = 20
    sequence = run_partition_swap(swap_edge)
    names = [name for _, name in sequence]
    first_new = names.index("new")
    assert all(name == "old" for name in names[:first_new])
    assert all(name == "new" for name in names[first_new:])
    # The port register takes the swap at edge s and the bank at s+1, and
    # products for vector m are taken at edge m+2
    assert sequence[first_new][0] == swap_edge


def test_swap_cancelled_while_record_active():
    sequence = run_partition_swap(20, record_active_edges={20})
    assert all(name == "old" for _, name in sequence)

    bank = model.CoefBank(8)
    bank.load_beat(0, 0x00020001)
    assert not bank.swap(True, True)
    assert not bank.swap(False, False)
    assert bank.active_taps == [0] * 8


def test_swap_control_keeps_set_pending_when_cancelled():
    control = model.SwapControl(depth=2)
    control.pending = True

    # Record-active rises again one cycle after it fell, so the bank drops the swap
    results = [control.clock(value) for value in [1] * 4 + [0] + [1] * 10]
    assert any(coef_swap for coef_swap, _, _ in results)
    assert not any(applied for _, _, applied in results)
    assert control.pending

    results = [control.clock(0) for _ in range(10)]
    assert [applied for _, _, applied in results].count(True) == 1
    assert not control.pending

    # Without a falling edge only SWAP_NOW requests a swap
    control.pending = True
    results = [control.clock(0) for _ in range(10)]
    assert not any(coef_swap for coef_swap, _, _ in results)
    control.swap_now = True
    results = [control.clock(0) for _ in range(8)]
    assert [applied for _, _, applied in results].count(True) == 1
    assert not control.pending
    assert not control.swap_now


def test_beat_on_the_swap_edge_reaches_the_shadow_only():
    partition = model.Partition(0)
    load_bank(partition, [1, 2, 3, 4, 5, 6, 7, 8], 9)
    zero = [0] * LANES
    partition.clock(zero, False, (0, 0x00770066), True, False)
    assert partition.bank.active_taps == [0] * 8
    partition.clock(zero, False)
    assert partition.bank.active_taps == [1, 2, 3, 4, 5, 6, 7, 8]
    assert partition.bank.active_offset == 9
    assert partition.bank.shadow_taps[:2] == [0x66, 0x77]


# ---------------------------------------------------------------------------
# Loader
# ---------------------------------------------------------------------------
def timed_model(beat_cycles=2):
    imc = model.ImcModel(beat_cycles=beat_cycles)
    imc.ahb_write(model.REG_SET_SELECT, 7)
    for phase in range(LANES):
        taps = [phase + 1, 0, 0, 0, UNITY, 0, 0, -phase - 1]
        word = model.pack_taps(taps)
        for index in range(4):
            imc.ahb_write(coef_address(phase, 7, index), (word >> (32 * index)) & 0xFFFFFFFF)
        imc.ahb_write(model.REG_OFFSET + 4 * phase, 3 * phase)
    return imc


def run_cycles(imc, count, record_active=False):
    swaps = []
    for _ in range(count):
        imc.cycle([0] * LANES, record_active=record_active)
        swaps.append((imc.loading, imc.swap_control.request))
    return swaps


def test_timed_load_fills_every_shadow_then_pends():
    imc = timed_model()
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    assert imc.loading and not imc.pending
    run_cycles(imc, 30)
    assert not imc.loading and imc.pending
    for phase, partition in enumerate(imc.partitions):
        assert partition.bank.shadow_taps == [phase + 1, 0, 0, 0, UNITY, 0, 0, -phase - 1]
        assert partition.bank.shadow_offset == 3 * phase
        assert partition.bank.active_taps == [0] * 8


def test_no_swap_request_while_a_load_runs():
    imc = timed_model()
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    run_cycles(imc, 30)
    assert imc.pending

    # A reload with SWAP_NOW: the set stays pending and the swap waits for the load
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD | model.CMD_SWAP_NOW)
    history = run_cycles(imc, 30)
    assert not any(loading and request for loading, request in history)
    assert any(request for _, request in history)
    assert not imc.pending
    assert imc.partitions[3].bank.active_offset == 9

    # A record that ends while a load runs requests nothing, so the set waits
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    run_cycles(imc, 20)
    assert imc.pending
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    history = run_cycles(imc, 2, record_active=True) + run_cycles(imc, 30)
    assert not any(request for _, request in history)
    assert imc.pending


@pytest.mark.parametrize("change", ["set_select", "offset", "commit"])
def test_loader_restarts_when_its_source_changes(change):
    imc = timed_model()
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    run_cycles(imc, 5)
    assert imc.loader.position > 0

    if change == "set_select":
        imc.ahb_write(model.REG_SET_SELECT, 7)
    elif change == "offset":
        imc.ahb_write(model.REG_OFFSET + 4 * 2, 0x0123)
    else:
        word = model.pack_taps([-5, 0, 0, 0, UNITY, 0, 0, 5])
        for index in range(4):
            imc.ahb_write(coef_address(2, 7, index), (word >> (32 * index)) & 0xFFFFFFFF)
    assert imc.loader.restarts == 1
    assert imc.loader.position == 0
    run_cycles(imc, 30)
    assert imc.pending

    bank = imc.partitions[2].bank
    assert bank.shadow_offset == (0x0123 if change == "offset" else 6)
    assert bank.shadow_taps[0] == (-5 if change == "commit" else 3)


def test_commit_to_another_set_leaves_the_load_running():
    imc = timed_model()
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    run_cycles(imc, 5)
    position = imc.loader.position
    for index in range(4):
        imc.ahb_write(coef_address(2, 8, index), 0)
    assert imc.loader.restarts == 0
    assert imc.loader.position == position


def test_timed_load_swaps_at_the_same_edge_as_an_instant_one():
    # The swap path after PENDING is the same, so a record end gives the same outputs
    rng = random.Random(9)
    vectors = random_vectors(rng, 80, -400, 400)
    results = []
    for beat_cycles in (0, 2):
        imc = timed_model(beat_cycles)
        imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
        run_cycles(imc, 30, record_active=True)
        outputs = []
        for edge, vector in enumerate(vectors):
            outputs.append(imc.cycle(vector, record_active=edge < 20))
        results.append(outputs)
    assert results[0] == results[1]


# ---------------------------------------------------------------------------
# Estimator
# ---------------------------------------------------------------------------
def hand_block(first, second):
    words = []
    for _ in range(model.BLOCK_PAIRS):
        for outputs in (first, second):
            words.append(model.block_word(outputs, 0))
            words.append(model.block_word(outputs, 1))
    return words


def test_estimator_sign_rules():
    first = [10, -5, 0, 7, 100, 3, -3, 1]
    second = [-6, -5, 0, -7, -100, 1, -3, 4]
    block = hand_block(first, second)
    sums, magnitudes, correlations = model.block_statistics(block)
    pairs = model.BLOCK_PAIRS
    assert sums == [pairs * (a + b) for a, b in zip(first, second)]
    assert magnitudes == [pairs * (abs(a) + abs(b)) for a, b in zip(first, second)]
    expected_c = [pairs * first[p] * first[p + 1] for p in range(LANES - 1)]
    expected_c.append(pairs * first[7] * second[0])
    assert correlations == expected_c

    bank = [[0, 0, 0, UNITY, UNITY, UNITY, 0, 0] for _ in range(LANES)]
    bank[4][4] = -32767
    bank[2][4] = 32766
    offsets = [0] * LANES
    offsets[0] = -32767
    est_ctrl = 0x03020105
    new_bank, new_offsets = model.sign_lms_step(bank, offsets, (sums, magnitudes, correlations), est_ctrl)

    total = sum(magnitudes)
    for phase in range(LANES):
        expected_offset = offsets[phase] - model.sign(sums[phase]) * 1
        assert new_offsets[phase] == max(-32768, expected_offset)
        gain = model.sign(8 * magnitudes[phase] - total)
        assert new_bank[phase][4] == min(32767, max(-32768, bank[phase][4] - 2 * gain))
        skew = model.sign(correlations[(phase - 1) % LANES] - correlations[phase])
        assert new_bank[phase][5] == UNITY - 3 * skew
        assert new_bank[phase][3] == UNITY + 3 * skew

    # Phase 2 sums to zero, phase 4 has the largest magnitude, both centre taps saturate
    assert new_offsets[2] == 0
    assert new_offsets[0] == -32768
    assert new_offsets[4] == 0
    assert new_bank[4][4] == -32768
    assert new_bank[2][4] == 32767
    assert new_bank[0][4] == UNITY + 2


def test_decimator_block_layout_and_ping_pong():
    decimator = model.Decimator()
    spacing = 4
    completed = []
    for m in range(2 * ((model.BLOCK_PAIRS - 1) * spacing + 2)):
        outputs = [(m * 8 + phase) % 30000 - 15000 for phase in range(LANES)]
        block = decimator.capture(outputs, True, 0, spacing)
        if block is not None:
            completed.append((m, block))
    assert completed[0] == ((model.BLOCK_PAIRS - 1) * spacing + 1, 0)
    assert completed[1][1] == 1

    words = decimator.blocks[0]
    assert decimator.statistics == model.block_statistics(decimator.blocks[1])
    for pair in (0, 17, 63):
        m = pair * spacing
        expected = [(m * 8 + phase) % 30000 - 15000 for phase in range(LANES)]
        following = [((m + 1) * 8 + phase) % 30000 - 15000 for phase in range(LANES)]
        assert words[4 * pair] == model.block_word(expected, 0)
        assert words[4 * pair + 1] == model.block_word(expected, 1)
        assert words[4 * pair + 3] == model.block_word(following, 1)



class CountedBlock(list):
    # Counts the writes of every word
    def __init__(self):
        super().__init__([0] * model.BLOCK_WORDS)
        self.writes = [0] * model.BLOCK_WORDS

    def __setitem__(self, index, value):
        self.writes[index] += 1
        super().__setitem__(index, value)


@pytest.mark.parametrize("count", range(16))
def test_decimator_spacing_lowered_inside_a_pair(count):
    # Spacing 16 until count `count` of pair 16, then 4
    decimator = model.Decimator()
    decimator.blocks = [CountedBlock(), CountedBlock()]
    change = 16 * 16 + count
    completed = None
    for m in range(2000):
        spacing = 16 if m < change else 4
        block = decimator.capture([m, 1, 0, 0, 0, 0, 0, 0], True, 0, spacing)
        if block is not None:
            completed = m
            break

    # Pair 17 follows the counts already taken or the new spacing, whichever is later
    firsts = [16 * pair for pair in range(17)]
    firsts.append(firsts[-1] + max(4, count + 1))
    while len(firsts) < model.BLOCK_PAIRS:
        firsts.append(firsts[-1] + 4)
    assert completed == firsts[-1] + 1

    words = decimator.blocks[0]
    assert words.writes == [1] * model.BLOCK_WORDS
    for pair in range(model.BLOCK_PAIRS):
        first = model.unpack_fields(words[4 * pair], model.WORD_BITS, 4)
        second = model.unpack_fields(words[4 * pair + 2], model.WORD_BITS, 4)
        assert (first[0], second[0]) == (firsts[pair], firsts[pair] + 1)

    # 128 vectors summed, exactly those of the block
    assert decimator.statistics[1][1] == 2 * model.BLOCK_PAIRS
    assert decimator.statistics == model.block_statistics(list(words))

def configured_model(step_cycles):
    imc = model.ImcModel(step_cycles=step_cycles)
    imc.ahb_write(model.REG_SET_SELECT, 5)
    for phase in range(LANES):
        taps = [0, 0, 0, UNITY, UNITY, UNITY, 0, 0]
        address = model.COEF_WINDOW | (phase << 12) | (5 << 4)
        word = model.pack_taps(taps)
        for index in range(4):
            assert imc.ahb_write(address | (index << 2), (word >> (32 * index)) & 0xFFFFFFFF) == model.OKAY
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD | model.CMD_SWAP_NOW)
    for _ in range(8):
        imc.cycle([0] * LANES)
    assert not imc.pending
    imc.ahb_write(model.REG_EST_CTRL, 0x01010102)
    imc.ahb_write(model.REG_CTRL, model.CTRL_EST_EN)
    return imc


def run_until_step(imc, rng, limit=2000):
    for _ in range(limit):
        imc.cycle([rng.randint(-300, 300) for _ in range(LANES)])
        if imc.estimator.state == model.Estimator.STEP:
            return
    raise AssertionError("estimator never stepped")


def test_estimator_steps_once_per_swap():
    rng = random.Random(4)
    imc = configured_model(step_cycles=0)

    # A long record holds the stepped set pending
    for _ in range(3000):
        imc.cycle([rng.randint(-300, 300) for _ in range(LANES)], record_active=True)
    assert imc.estimator.steps == 1
    assert imc.pending
    assert imc.ahb_read(model.REG_STATUS)[1] & 0x6 == 0x6

    # The record ends, the set is swapped in, one more block gives one more step
    for _ in range(3000):
        imc.cycle([rng.randint(-300, 300) for _ in range(LANES)], record_active=False)
    assert imc.estimator.steps == 2
    assert imc.pending

    imc.ahb_write(model.REG_COEF_CMD, model.CMD_SWAP_NOW)
    for _ in range(1000):
        imc.cycle([rng.randint(-300, 300) for _ in range(LANES)])
    assert imc.estimator.steps == 3
    assert imc.ahb_read(model.REG_EST_STATUS) == (model.OKAY, 3)


@pytest.mark.parametrize("collision", ["commit", "offset", "set_select"])
def test_host_commit_cancels_a_step(collision):
    rng = random.Random(5)
    imc = configured_model(step_cycles=4)
    run_until_step(imc, rng)
    before = [list(sram) for sram in imc.coef_srams]
    imc.cycle([0] * LANES)

    if collision == "commit":
        address = model.COEF_WINDOW | (3 << 12) | (5 << 4)
        for index in range(4):
            imc.ahb_write(address | (index << 2), 0x11111111 * (index + 1))
        before[3][5] = 0x44444444333333332222222211111111
    elif collision == "offset":
        imc.ahb_write(model.REG_OFFSET + 4 * 6, 0x1234)
    else:
        imc.ahb_write(model.REG_SET_SELECT, 5)

    for _ in range(6):
        imc.cycle([0] * LANES)
    status = imc.ahb_read(model.REG_EST_STATUS)[1]
    assert status == 1 << 16
    assert imc.coef_srams == before
    assert imc.estimator.state == model.Estimator.CAPTURE


def test_statistics_come_from_the_captured_pairs():
    rng = random.Random(10)
    imc = configured_model(step_cycles=4)
    run_until_step(imc, rng)
    estimator = imc.estimator
    block = estimator.block
    assert estimator.statistics == model.block_statistics(estimator.decimator.blocks[block])
    expected = model.sign_lms_step(estimator.read_taps, estimator.read_offsets, estimator.statistics, imc.est_ctrl)

    # The block SRAM is never read back, so changing it now leaves the step as it was
    estimator.decimator.blocks[block] = [0] * model.BLOCK_WORDS
    for _ in range(6):
        imc.cycle([0] * LANES)
    assert estimator.steps == 1
    assert imc.offsets == expected[1]
    assert model.unpack_taps(imc.coef_srams[0][5]) == expected[0][0]


def test_commit_elsewhere_does_not_cancel():
    rng = random.Random(6)
    imc = configured_model(step_cycles=4)
    run_until_step(imc, rng)
    address = model.COEF_WINDOW | (3 << 12) | (6 << 4)
    for index in range(4):
        imc.ahb_write(address | (index << 2), 0)
    for _ in range(6):
        imc.cycle([0] * LANES)
    assert imc.ahb_read(model.REG_EST_STATUS)[1] == 1


# ---------------------------------------------------------------------------
# Registers and windows
# ---------------------------------------------------------------------------
def coef_address(phase, entry, word):
    return model.COEF_WINDOW | (phase << 12) | (entry << 4) | (word << 2)


def test_coef_window_staging_commit_and_holding():
    imc = model.ImcModel()
    for word in range(3):
        imc.ahb_write(coef_address(2, 9, word), 0xA0000000 + word)
    assert imc.coef_srams[2][9] == 0

    # One staging register serves every phase, so word 3 to another phase commits there
    imc.ahb_write(coef_address(4, 7, 3), 0xA0000003)
    assert imc.coef_srams[4][7] == 0xA0000003A0000002A0000001A0000000
    assert imc.coef_srams[2][9] == 0

    assert imc.ahb_read(coef_address(4, 7, 0)) == (model.OKAY, 0xA0000000)
    for word in range(4):
        imc.ahb_write(coef_address(4, 7, word), 0xB0000000 + word)
    assert imc.ahb_read(coef_address(4, 7, 2)) == (model.OKAY, 0xA0000002)
    assert imc.ahb_read(coef_address(1, 0, 3)) == (model.OKAY, 0xA0000003)
    assert imc.ahb_read(coef_address(4, 7, 0)) == (model.OKAY, 0xB0000000)
    assert imc.ahb_read(coef_address(4, 7, 3)) == (model.OKAY, 0xB0000003)


def test_register_effects():
    imc = model.ImcModel()
    assert imc.ahb_read(model.REG_ID) == (model.OKAY, model.ID_VALUE)
    assert imc.ahb_read(model.REG_EST_CTRL) == (model.OKAY, 0x01010104)
    assert imc.ahb_read(model.REG_MARKER_PERIOD) == (model.OKAY, 64)

    imc.ahb_write(model.REG_MARKER_PERIOD, 0x12345)
    assert imc.ahb_read(model.REG_MARKER_PERIOD) == (model.OKAY, 0x2344)
    imc.ahb_write(model.REG_CTRL, 0xFFFFFFFF)
    assert imc.ahb_read(model.REG_CTRL) == (model.OKAY, 0x7)
    imc.ahb_write(model.REG_EST_CTRL, 0xFFFFFFFF)
    assert imc.ahb_read(model.REG_EST_CTRL) == (model.OKAY, 0x0F0F0F0F)
    imc.ahb_write(model.REG_OFFSET + 4 * 3, 0xFFFF8001)
    assert imc.ahb_read(model.REG_OFFSET + 4 * 3) == (model.OKAY, 0x8001)
    assert imc.offsets[3] == -32767

    imc.lane_error(2, "overflow")
    imc.lane_error(5, "misaligned")
    assert imc.irq
    assert imc.ahb_read(model.REG_LANE_ERR) == (model.OKAY, (1 << 2) | (1 << 29))
    imc.ahb_write(model.REG_LANE_ERR, 1 << 2)
    assert imc.ahb_read(model.REG_LANE_ERR) == (model.OKAY, 1 << 29)
    imc.ahb_write(model.REG_LANE_ERR, 0xFFFFFFFF)
    assert not imc.irq

    assert imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD) == model.OKAY
    assert imc.ahb_read(model.REG_COEF_CMD) == (model.OKAY, 0)
    assert imc.ahb_read(model.REG_STATUS)[1] & 0x2


def test_error_responses():
    imc = model.ImcModel()
    assert imc.ahb_write(model.REG_ID, 1) == model.ERROR
    assert imc.ahb_write(model.REG_STATUS, 1) == model.ERROR
    assert imc.ahb_write(model.REG_EST_STATUS, 1) == model.ERROR
    assert imc.ahb_write(model.BLOCK_WINDOW, 1) == model.ERROR
    assert imc.ahb_read(0x0024)[0] == model.ERROR
    assert imc.ahb_read(0x5000)[0] == model.ERROR
    assert imc.ahb_read(model.REG_CTRL, size=1)[0] == model.ERROR
    assert imc.ahb_read(model.REG_CTRL + 2)[0] == model.ERROR

    imc.core_in_reset = True
    assert imc.ahb_read(model.REG_ID) == (model.OKAY, model.ID_VALUE)
    assert imc.ahb_read(model.REG_CTRL)[0] == model.ERROR
    assert imc.ahb_write(coef_address(0, 0, 3), 1) == model.ERROR


def test_block_window_holding():
    imc = model.ImcModel()
    imc.estimator.decimator.blocks[1][9] = 0x1122334455667788
    address = model.BLOCK_WINDOW | (1 << 11) | (9 << 3)
    assert imc.ahb_read(address) == (model.OKAY, 0x55667788)
    imc.estimator.decimator.blocks[1][9] = 0
    assert imc.ahb_read(address | 4) == (model.OKAY, 0x11223344)


# ---------------------------------------------------------------------------
# Lanes and deskew
# ---------------------------------------------------------------------------
def test_deskew_aligns_skewed_lanes():
    rng = random.Random(7)
    vectors = random_vectors(rng, 400)
    first_marker = 10
    streams = [model.lane_words(vectors, lane, 64, first_marker) for lane in range(LANES)]
    for _ in range(10):
        skews = [rng.randint(0, 12) for _ in range(LANES)]
        aligned, deskew = model.align_lanes(streams, skews, 300)
        assert not deskew.errors
        assert aligned[:200] == vectors[first_marker:first_marker + 200]


def test_deskew_flags_excess_skew_and_misplaced_marker():
    rng = random.Random(8)
    vectors = random_vectors(rng, 400)
    streams = [model.lane_words(vectors, lane, 64) for lane in range(LANES)]
    _, deskew = model.align_lanes(streams, [0] * 7 + [40], 300)
    assert (0, "overflow") in deskew.errors

    broken = [list(stream) for stream in streams]
    earlier, later, _ = broken[3][40]
    broken[3][40] = (earlier, later, True)
    aligned, deskew = model.align_lanes(broken, [0] * LANES, 300)
    assert deskew.errors == [(3, "misaligned")]

    # Lane 3 rejoins at the next marker, vector 128
    assert deskew.running_mask() == 0xFF
    assert aligned == vectors[:80] + vectors[128:128 + len(aligned) - 80]

    imc = model.ImcModel()
    imc.ahb_write(model.REG_CTRL, model.CTRL_IRQ_EN)
    imc.sync_lanes(deskew)
    assert imc.ahb_read(model.REG_LANE_ERR) == (model.OKAY, 1 << 27)
    assert imc.irq


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------
def compare_folders(expected, generated):
    names = sorted(os.listdir(expected))
    assert names == sorted(os.listdir(generated))
    match, mismatch, errors = filecmp.cmpfiles(expected, generated, names, shallow=False)
    assert not mismatch and not errors, f"stale files: {mismatch + errors}"


def test_fir_golden_is_current(tmp_path):
    gen_golden.generate(str(tmp_path))
    compare_folders(os.path.join(ROOT, "tests", "cases", "fir_golden"), str(tmp_path))


def test_estimator_case_is_current(tmp_path):
    gen_estimator.generate(str(tmp_path))
    compare_folders(os.path.join(ROOT, "tests", "cases", "estimator_step"), str(tmp_path))


def test_golden_through_registers_and_partitions():
    # Same route as the testbench: COEF window, OFFSET, LOAD and SWAP_NOW, then the vectors
    folder = os.path.join(ROOT, "tests", "cases", "fir_golden")
    words = gen_estimator.read_mem(os.path.join(folder, "coef.mem"))
    offsets = gen_estimator.read_mem(os.path.join(folder, "offsets.mem"))
    vectors = [model.unpack_vector(v) for v in gen_estimator.read_mem(os.path.join(folder, "input.mem"))]
    expected = gen_estimator.read_mem(os.path.join(folder, "expected.mem"))
    assert len(vectors) == 512
    assert len(expected) == 510

    imc = model.ImcModel()
    imc.ahb_write(model.REG_SET_SELECT, 0x2A)
    for phase, word in enumerate(words):
        for index in range(4):
            imc.ahb_write(coef_address(phase, 0x2A, index), (word >> (32 * index)) & 0xFFFFFFFF)
        imc.ahb_write(model.REG_OFFSET + 4 * phase, offsets[phase])
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD | model.CMD_SWAP_NOW)
    for _ in range(8):
        imc.cycle([0] * LANES, valid=False)
    assert not imc.pending

    seen = []
    for edge, vector in enumerate(vectors + [[0] * LANES] * 8):
        outputs, overranges, valid = imc.cycle(vector, edge < len(vectors))
        if valid:
            seen.append(model.pack_output(list(zip(outputs, overranges))))
    assert seen == expected

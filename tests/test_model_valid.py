# ---------------------------------------------------------------------------
# test_model_valid.py
# Valid flag of the model after a core reset
# ---------------------------------------------------------------------------
import collections
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import imc_model as model

LANES = model.LANES
UNITY = model.UNITY
STATUS_PENDING = 1 << 1
STATUS_EST_BUSY = 1 << 2
STATUS_SWAP_BUSY = 1 << 3

# Edges from a vector at the partition pins to its acq_data word
OUTPUT_EDGES = 6

OLD_SET = (1, [0, 0, 0, 0, UNITY, 0, 0, 0], 0)
NEW_SET = (2, [0, 0, 0, 0, UNITY // 2, 0, 0, 0], 100)
ESTIMATOR_SET = (5, [0, 0, 0, UNITY, UNITY, UNITY, 0, 0], 0)

Edge = collections.namedtuple("Edge", "outputs acq_valid status coef_set_active")


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------
def coef_address(phase, entry, word):
    return model.COEF_WINDOW | (phase << 12) | (entry << 4) | (word << 2)


def write_set(imc, coef_set):
    address, taps, _ = coef_set
    word = model.pack_taps(taps)
    for phase in range(LANES):
        for index in range(4):
            assert imc.ahb_write(coef_address(phase, address, index), (word >> (32 * index)) & 0xFFFFFFFF) == model.OKAY


def select_set(imc, coef_set):
    address, _, offset = coef_set
    imc.ahb_write(model.REG_SET_SELECT, address)
    for phase in range(LANES):
        imc.ahb_write(model.REG_OFFSET + 4 * phase, offset)


def expected_outputs(coef_set, vectors, m):
    _, taps, offset = coef_set
    outputs = model.fir_vector([taps] * LANES, [offset] * LANES, vectors[m - 1], vectors[m], vectors[m + 1])
    return [y for y, _ in outputs]


class Run:
    # Random vectors at the partition pins, one per core edge, and what each edge gave
    def __init__(self, imc, seed, source=None):
        self.imc = imc
        self.rng = random.Random(seed)
        self.source = source
        self.vectors = []
        self.edges = []

    def clock(self, count=1, record_active=False, valid=True):
        for _ in range(count):
            if self.source is None:
                vector = [self.rng.randint(-300, 300) for _ in range(LANES)]
            else:
                vector, valid = self.source.next()
            self.vectors.append(vector)
            outputs, _, acq_valid = self.imc.cycle(vector, valid, record_active)
            self.edges.append(Edge(outputs, acq_valid, self.imc.status(), self.imc.swap_control.coef_set_active))
        return self.edges[-1]

    def word_set(self, index, sets):
        # The set that explains the acq_data word of edge index
        m = index - OUTPUT_EDGES
        for coef_set in sets:
            if self.edges[index].outputs == expected_outputs(coef_set, self.vectors, m):
                return coef_set
        return None

    def valid_flags(self, start=0):
        return [edge.acq_valid for edge in self.edges[start:]]


def bring_up(run, coef_set, limit=40):
    # Host order: set selected with its offsets, LOAD and SWAP_NOW, SWAP_BUSY polled
    select_set(run.imc, coef_set)
    run.imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD | model.CMD_SWAP_NOW)
    for _ in range(limit):
        if not run.clock().status & STATUS_SWAP_BUSY:
            return
    raise AssertionError("SWAP_BUSY still 1 after the bring-up swap")


def running_model(seed=1):
    imc = model.ImcModel()
    write_set(imc, OLD_SET)
    write_set(imc, NEW_SET)
    run = Run(imc, seed)
    run.clock(10)
    bring_up(run, OLD_SET)
    run.clock(10)
    assert run.edges[-1].acq_valid and run.edges[-1].coef_set_active
    return run


# ---------------------------------------------------------------------------
# Power-up and core reset
# ---------------------------------------------------------------------------
def test_power_up_holds_valid_until_the_first_swap():
    # The model is two-state and starts as after the first core reset
    imc = model.ImcModel()
    write_set(imc, OLD_SET)
    run = Run(imc, 2)
    run.clock(60)
    assert all(partition.output[2] for partition in imc.partitions)
    assert not any(run.valid_flags())
    assert not imc.swap_control.coef_set_active
    assert not run.edges[-1].status & STATUS_SWAP_BUSY

    bring_up(run, OLD_SET)
    assert run.edges[-1].acq_valid
    assert run.word_set(len(run.edges) - 1, [OLD_SET]) == OLD_SET


def test_core_reset_clears_the_flag_and_valid():
    run = running_model(3)
    run.imc.core_reset()
    assert not run.imc.swap_control.coef_set_active
    start = len(run.edges)
    run.clock(100)
    assert not any(run.valid_flags(start))
    assert not any(edge.coef_set_active for edge in run.edges[start:])

    # The banks keep their set, and SWAP_BUSY reads 0 with no set swapped
    assert run.word_set(len(run.edges) - 1, [OLD_SET]) == OLD_SET
    assert not run.edges[-1].status & STATUS_SWAP_BUSY

    bring_up(run, OLD_SET)
    assert run.edges[-1].acq_valid


# ---------------------------------------------------------------------------
# Applied swap
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("request_by", ["swap_now", "record_end"])
def test_valid_rises_with_the_first_word_of_the_new_set(request_by):
    run = running_model(4)
    run.imc.core_reset()
    run.clock(20, record_active=True)
    select_set(run.imc, NEW_SET)
    run.imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    assert run.imc.pending

    # Edge F is the first at which the capture flop samples record-active low,
    # and the SWAP_NOW decision is taken at F+1 as well
    if request_by == "swap_now":
        run.clock(1, record_active=False)
        run.imc.ahb_write(model.REG_COEF_CMD, model.CMD_SWAP_NOW)
    else:
        run.clock(5, record_active=True)
        run.clock(1, record_active=False)
    edge_f = len(run.edges) - 1
    run.clock(20)

    def at(k):
        return run.edges[edge_f + k]

    assert [at(k).coef_set_active for k in range(1, 12)] == [False] * 7 + [True] * 4
    assert at(3).status & STATUS_PENDING and not at(4).status & STATUS_PENDING
    assert all(at(k).status & STATUS_SWAP_BUSY for k in range(1, 9))
    assert not at(9).status & STATUS_SWAP_BUSY

    # acq_valid rises at F+9 with the first new word, the word of F+8 is old
    assert [at(k).acq_valid for k in range(0, 12)] == [False] * 9 + [True] * 3
    assert run.word_set(edge_f + 8, [OLD_SET, NEW_SET]) == OLD_SET
    assert run.word_set(edge_f + 9, [OLD_SET, NEW_SET]) == NEW_SET
    assert all(run.word_set(edge_f + k, [NEW_SET]) == NEW_SET for k in range(9, 20))


def test_second_swap_keeps_valid():
    run = running_model(5)
    start = len(run.edges)
    run.clock(10, record_active=True)
    select_set(run.imc, NEW_SET)
    run.imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    run.clock(40)
    assert not run.imc.pending
    assert all(run.valid_flags(start))
    assert run.word_set(len(run.edges) - 1, [NEW_SET]) == NEW_SET


# ---------------------------------------------------------------------------
# Cancelled swap and host reset
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("after", ["core_reset", "bring_up"])
def test_cancelled_swap_leaves_the_flag(after):
    run = running_model(6)
    if after == "core_reset":
        run.imc.core_reset()
    flag = run.imc.swap_control.coef_set_active
    run.clock(10, record_active=True)
    select_set(run.imc, NEW_SET)
    run.imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)

    # One low sample: the record rises at F+1 and every bank drops the swap
    start = len(run.edges)
    run.clock(5, record_active=True)
    run.clock(1, record_active=False)
    run.clock(30, record_active=True)
    assert run.imc.active_generation == 1
    assert run.imc.pending
    assert all(edge.coef_set_active == flag for edge in run.edges[start:])
    assert all(valid == flag for valid in run.valid_flags(start))
    assert run.edges[-1].status & STATUS_SWAP_BUSY

    # The set stays pending and the next record end swaps it
    run.clock(20, record_active=False)
    assert not run.imc.pending
    assert run.edges[-1].coef_set_active and run.edges[-1].acq_valid


@pytest.mark.parametrize("after", ["core_reset", "bring_up", "swap_now"])
def test_host_reset_leaves_the_flag(after):
    run = running_model(7)
    if after != "bring_up":
        run.imc.core_reset()
        run.clock(10)
    if after == "swap_now":
        select_set(run.imc, NEW_SET)
        run.imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD | model.CMD_SWAP_NOW)
        run.clock(3)
    flag = run.imc.swap_control.coef_set_active
    valid = run.edges[-1].acq_valid

    run.imc.host_reset()
    run.clock(1)
    assert run.imc.swap_control.coef_set_active == flag
    assert run.edges[-1].acq_valid == valid

    # A swap in flight still completes and sets the flag
    run.clock(20)
    assert run.edges[-1].coef_set_active == (after != "core_reset")
    assert run.edges[-1].acq_valid == (after != "core_reset")


# ---------------------------------------------------------------------------
# Lane reset, lane error and realignment
# ---------------------------------------------------------------------------
class Lanes:
    # Word w of lane n is written at core edge 2w + skew[n], and the read side follows
    def __init__(self, vectors, skews, period=64):
        self.streams = [model.lane_words(vectors, lane, period) for lane in range(LANES)]
        self.skews = skews
        self.deskew = model.Deskew(period)
        self.edge = 0

    def next(self):
        for lane, stream in enumerate(self.streams):
            offset = self.edge - self.skews[lane]
            if offset >= 0 and offset % 2 == 0 and offset // 2 < len(stream):
                self.deskew.buffers[lane].write(stream[offset // 2])
        self.edge += 1
        samples, valid = self.deskew.read_vector()
        return (samples if samples is not None else [0] * LANES), valid


@pytest.mark.parametrize("event", ["lane_reset", "lane_error"])
def test_realignment_drops_valid_and_keeps_the_flag(event):
    rng = random.Random(8)
    vectors = [[rng.randint(-300, 300) for _ in range(LANES)] for _ in range(900)]
    lanes = Lanes(vectors, [rng.randint(0, 12) for _ in range(LANES)])
    if event == "lane_error":
        earlier, later, _ = lanes.streams[3][100]
        lanes.streams[3][100] = (earlier, later, True)

    imc = model.ImcModel()
    write_set(imc, OLD_SET)
    run = Run(imc, 8, lanes)
    run.clock(40)
    bring_up(run, OLD_SET)
    run.clock(100)
    start = len(run.edges)
    assert run.edges[-1].acq_valid
    if event == "lane_reset":
        lanes.deskew.buffers[3].rearm()
    run.clock(400)

    flags = run.valid_flags(start)
    first_gap = flags.index(False)
    assert first_gap > 0
    assert True in flags[first_gap:]
    assert flags[-1]
    assert all(edge.coef_set_active for edge in run.edges[start:])
    assert imc.active_generation == 1
    if event == "lane_error":
        assert (3, "misaligned") in lanes.deskew.errors


# ---------------------------------------------------------------------------
# Estimator after a core reset
# ---------------------------------------------------------------------------
def estimator_model():
    imc = model.ImcModel()
    write_set(imc, ESTIMATOR_SET)
    run = Run(imc, 9)
    bring_up(run, ESTIMATOR_SET)
    imc.ahb_write(model.REG_EST_CTRL, 0x01010102)
    imc.ahb_write(model.REG_CTRL, model.CTRL_EST_EN)
    run.clock(400)
    assert imc.estimator.steps == 1

    imc.core_reset()
    imc.ahb_write(model.REG_EST_CTRL, 0x01010102)
    imc.ahb_write(model.REG_CTRL, model.CTRL_EST_EN)
    return run


def test_swap_now_alone_waits_after_a_core_reset():
    run = estimator_model()
    imc = run.imc
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_SWAP_NOW)
    start = len(run.edges)
    run.clock(3000)

    # At DECIM 2 a block takes 254 vectors, so ungated the estimator would have stepped
    assert not imc.estimator.decimator.active
    assert imc.estimator.steps == 0
    assert not any(edge.status & (STATUS_PENDING | STATUS_EST_BUSY) for edge in run.edges[start:])
    assert all(edge.status & STATUS_SWAP_BUSY for edge in run.edges[start:])
    assert not any(run.valid_flags(start))


def test_host_load_then_starts_the_estimator():
    run = estimator_model()
    imc = run.imc
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_SWAP_NOW)
    run.clock(500)
    assert imc.estimator.steps == 0

    # The requested SWAP_NOW takes the host's set, then the estimator steps
    # once and its set waits for a record end
    select_set(imc, ESTIMATOR_SET)
    imc.ahb_write(model.REG_COEF_CMD, model.CMD_LOAD)
    run.clock(12)
    assert run.edges[-1].coef_set_active and run.edges[-1].acq_valid
    run.clock(400)
    assert imc.estimator.steps == 1
    assert run.edges[-1].status & (STATUS_PENDING | STATUS_EST_BUSY | STATUS_SWAP_BUSY) == (
        STATUS_PENDING | STATUS_EST_BUSY | STATUS_SWAP_BUSY)

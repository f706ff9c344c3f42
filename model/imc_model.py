# ---------------------------------------------------------------------------
# imc_model.py
# Bit-exact reference model of the mismatch corrector
# ---------------------------------------------------------------------------
LANES = 8
SAMPLE_BITS = 12
WORD_BITS = 16
FRACTION_BITS = 10
ROUND_CONSTANT = 1 << (FRACTION_BITS - 1)
DEFAULT_TAPS = 8
UNITY = 16384

ELASTIC_WORDS = 16
SRAM_WORDS = 256
BLOCK_PAIRS = 64
BLOCK_WORDS = 4 * BLOCK_PAIRS
OFFSET_BEAT = 4
PARTITION_STAGES = 4
# Edges from the bank edge to the acq_data launch of the new set
SWAP_SETTLE_EDGES = 5

ID_VALUE = 0x494D4301
DEFAULT_MARKER_PERIOD = 64
DEFAULT_EST_CTRL = 0x01010104

OKAY = 0
ERROR = 1

# Register offsets
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_LANE_ERR = 0x000C
REG_MARKER_PERIOD = 0x0010
REG_SET_SELECT = 0x0014
REG_COEF_CMD = 0x0018
REG_EST_CTRL = 0x001C
REG_EST_STATUS = 0x0020
REG_OFFSET = 0x0040
BLOCK_WINDOW = 0x4000
COEF_WINDOW = 0x8000

CTRL_ALIGN_EN = 1 << 0
CTRL_EST_EN = 1 << 1
CTRL_IRQ_EN = 1 << 2
CMD_LOAD = 1 << 0
CMD_SWAP_NOW = 1 << 1


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits=WORD_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sign(value):
    return (value > 0) - (value < 0)


def fir_sum(taps, offset, samples, centre):
    # samples[centre] is x[8m+p]; tap k reads x[8m+p+k-TAPS/2]
    half = len(taps) // 2
    total = 0
    for k, tap in enumerate(taps):
        total += tap * samples[centre + k - half]
    return total + (offset << FRACTION_BITS) + ROUND_CONSTANT


def fir_output(taps, offset, samples, centre):
    total = fir_sum(taps, offset, samples, centre)
    return saturate(total >> FRACTION_BITS)


def window_samples(previous, current, following):
    return list(previous) + list(current) + list(following)


def fir_phase(taps, offset, previous, current, following, phase):
    samples = window_samples(previous, current, following)
    return fir_output(taps, offset, samples, LANES + phase)


def fir_vector(bank_taps, bank_offsets, previous, current, following):
    samples = window_samples(previous, current, following)
    outputs = []
    for phase in range(LANES):
        outputs.append(fir_output(bank_taps[phase], bank_offsets[phase], samples, LANES + phase))
    return outputs


def filter_stream(vectors, bank_taps, bank_offsets):
    # y(1) .. y(N-2) of a vector list, one bank throughout
    results = []
    for m in range(1, len(vectors) - 1):
        results.append(fir_vector(bank_taps, bank_offsets, vectors[m - 1], vectors[m], vectors[m + 1]))
    return results


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------
def pack_fields(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * index)
    return word


def unpack_fields(word, bits, count):
    return [to_signed(word >> (bits * index), bits) for index in range(count)]


def pack_vector(samples):
    return pack_fields(samples, SAMPLE_BITS)


def unpack_vector(word):
    return unpack_fields(word, SAMPLE_BITS, LANES)


def pack_taps(taps):
    return pack_fields(taps, WORD_BITS)


def unpack_taps(word, count=DEFAULT_TAPS):
    return unpack_fields(word, WORD_BITS, count)


def pack_output(outputs):
    data = pack_fields([y for y, _ in outputs], WORD_BITS)
    overrange = 0
    for phase, (_, saturated) in enumerate(outputs):
        overrange |= int(saturated) << phase
    return (overrange << (WORD_BITS * LANES)) | data


def coef_beats(word, offset, taps):
    beats = []
    for index in range(taps // 2):
        beats.append((index, (word >> (32 * index)) & 0xFFFFFFFF))
    beats.append((OFFSET_BEAT, to_unsigned(offset, WORD_BITS)))
    return beats


# ---------------------------------------------------------------------------
# Lane streams
# ---------------------------------------------------------------------------
def is_marker_vector(index, period, first_marker=0):
    return index >= first_marker and (index - first_marker) % period == 0


def lane_words(vectors, lane, period=DEFAULT_MARKER_PERIOD, first_marker=0):
    # Word w carries vectors 2w (earlier) and 2w+1 (later)
    if first_marker % 2 or period % 2:
        raise ValueError("markers must fall on the earlier sample of a word")
    words = []
    for index in range(0, len(vectors) - 1, 2):
        marker = is_marker_vector(index, period, first_marker)
        words.append((vectors[index][lane], vectors[index + 1][lane], marker))
    return words


class ElasticBuffer:
    UNALIGNED = "unaligned"
    ARMED = "armed"
    RUNNING = "running"

    def __init__(self):
        self.words = []
        self.state = self.UNALIGNED
        self.half = 0
        self.events = set()

    @property
    def ready(self):
        return self.state == self.ARMED

    @property
    def running(self):
        return self.state == self.RUNNING

    def rearm(self):
        self.words = []
        self.half = 0
        self.state = self.UNALIGNED

    def error(self, name):
        self.events.add(name)
        self.rearm()

    def write(self, word, valid=True):
        if not valid:
            if self.state != self.UNALIGNED:
                self.error("framing")
            return
        earlier, later, marker = word
        if self.state == self.UNALIGNED:
            if not marker:
                return
            self.state = self.ARMED
        elif len(self.words) == ELASTIC_WORDS:
            # The overflowing word is dropped and the lane waits for a new marker
            self.error("overflow")
            return
        self.words.append((earlier, later, marker))

    def start(self):
        if self.state == self.ARMED:
            self.state = self.RUNNING

    def read(self):
        if self.state != self.RUNNING:
            return None
        if not self.words:
            self.error("underflow")
            return None
        earlier, later, marker = self.words[0]
        if self.half == 0:
            self.half = 1
            return earlier, marker
        self.words.pop(0)
        self.half = 0
        return later, False

    def take_events(self):
        events = self.events
        self.events = set()
        return events


class Deskew:
    IDLE = "idle"
    RUNNING = "running"

    def __init__(self, period=DEFAULT_MARKER_PERIOD):
        self.buffers = [ElasticBuffer() for _ in range(LANES)]
        self.period = period
        self.state = self.IDLE
        self.count = 0
        self.errors = []

    def running_mask(self):
        return sum(int(buffer.running) << lane for lane, buffer in enumerate(self.buffers))

    def ready_mask(self):
        return sum(int(buffer.ready) << lane for lane, buffer in enumerate(self.buffers))

    def read_vector(self, align_enable=True):
        # One core cycle of the read side: returns (samples, valid)
        if self.state == self.IDLE:
            if align_enable and self.ready_mask() == (1 << LANES) - 1:
                for buffer in self.buffers:
                    buffer.start()
                self.state = self.RUNNING
                self.count = 0
            else:
                return None, False

        predicted = self.count % self.period == 0
        for buffer in self.buffers:
            if predicted and buffer.ready:
                buffer.start()

        samples = []
        for lane, buffer in enumerate(self.buffers):
            result = buffer.read()
            for event in buffer.take_events():
                self.errors.append((lane, event))
            if result is None:
                samples.append(0)
                continue
            sample, marker = result
            if marker != predicted:
                self.errors.append((lane, "misaligned"))
                buffer.rearm()
            samples.append(sample)
        self.count += 1

        running = self.running_mask()
        if running == 0:
            self.state = self.IDLE
        return samples, running == (1 << LANES) - 1


def align_lanes(lane_streams, skews, cycles, period=DEFAULT_MARKER_PERIOD):
    # Word w of lane n is written at core cycle 2w + skew[n], then the read side runs
    deskew = Deskew(period)
    vectors = []
    for cycle in range(cycles):
        for lane, stream in enumerate(lane_streams):
            offset = cycle - skews[lane]
            if offset >= 0 and offset % 2 == 0 and offset // 2 < len(stream):
                deskew.buffers[lane].write(stream[offset // 2])
        samples, valid = deskew.read_vector()
        if valid:
            vectors.append(samples)
    return vectors, deskew


# ---------------------------------------------------------------------------
# Partition: coefficient bank, tap window and FIR
# ---------------------------------------------------------------------------
class CoefBank:
    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.shadow_taps = [0] * taps
        self.shadow_offset = 0
        self.active_taps = [0] * taps
        self.active_offset = 0
        self.generation = 0

    def load_beat(self, index, data):
        if index == OFFSET_BEAT:
            self.shadow_offset = to_signed(data, WORD_BITS)
        elif index < self.taps // 2:
            self.shadow_taps[2 * index] = to_signed(data, WORD_BITS)
            self.shadow_taps[2 * index + 1] = to_signed(data >> WORD_BITS, WORD_BITS)

    def swap(self, coef_swap, record_active):
        # A swap seen with record-active high is dropped, not remembered
        if coef_swap and not record_active:
            self.active_taps = list(self.shadow_taps)
            self.active_offset = self.shadow_offset
            self.generation += 1
            return True
        return False


class Partition:
    def __init__(self, lane_index, taps=DEFAULT_TAPS):
        self.lane_index = lane_index
        self.bank = CoefBank(taps)
        self.window = [[0] * LANES for _ in range(3)]
        self.window_valid = [False, False, False]
        self.stages = [(0, False, False, 0)] * PARTITION_STAGES
        self.clear_ports()

    def clear_ports(self):
        self.port_beat = None
        self.port_swap = False
        self.port_record_active = False

    @property
    def output(self):
        y, overrange, valid, _ = self.stages[-1]
        return y, overrange, valid

    @property
    def output_generation(self):
        return self.stages[-1][3]

    def clock(self, bcast_data, bcast_valid, beat=None, coef_swap=False, record_active=False):
        # Products stage sees the window and active bank as they stand before this edge
        previous, current, following = self.window
        y, overrange = fir_phase(self.bank.active_taps, self.bank.active_offset,
                                 previous, current, following, self.lane_index)
        valid = all(self.window_valid)
        self.stages = [(y, overrange, valid, self.bank.generation)] + self.stages[:-1]

        self.window = [current, following, list(bcast_data)]
        self.window_valid = self.window_valid[1:] + [bool(bcast_valid)]

        # The bank acts on its port registers, one edge after the pins
        self.bank.swap(self.port_swap, self.port_record_active)
        if self.port_beat is not None:
            self.bank.load_beat(*self.port_beat)
        self.port_beat = beat
        self.port_swap = bool(coef_swap)
        self.port_record_active = bool(record_active)
        return self.output


# ---------------------------------------------------------------------------
# Swap control
# ---------------------------------------------------------------------------
class SwapControl:
    # depth counts the fan-out register and the partition's port register
    def __init__(self, depth=2):
        if depth < 2:
            raise ValueError("the bank is at least two registers past the decision")
        self.depth = depth
        self.captured = False
        self.captured_before = False
        self.request = False
        self.swap_line = [False] * depth
        self.active_line = [False] * depth
        self.pending = False
        self.swap_now = False
        self.in_flight = False
        self.settling = 0
        self.coef_set_active = False

    @property
    def busy(self):
        # STATUS.SWAP_BUSY
        return self.swap_now or self.pending or self.settling > 0

    def bank_inputs(self):
        return self.swap_line[-1], self.active_line[-1]

    def pin_outputs(self):
        return self.swap_line[-2], self.active_line[-2]

    def clock(self, record_active_pin, loading=False):
        # Returns (coef_swap, record_active) at the partition pins before this
        # edge and whether the banks apply a swap at this edge
        coef_swap, record_active = self.pin_outputs()
        bank_swap, bank_record_active = self.bank_inputs()
        applied = bank_swap and not bank_record_active
        if self.settling:
            self.settling -= 1

        # Set by the fourth settling stage at F+8, one edge before the
        # acq_valid register takes it with the first word of the new set
        if self.settling == 1:
            self.coef_set_active = True

        if bank_swap:
            self.in_flight = False
        if applied:
            self.pending = False
            self.swap_now = False
            self.settling = SWAP_SETTLE_EDGES

        # A record end seen while a load runs requests nothing
        fell = self.captured_before and not self.captured
        requested = self.swap_now and not self.captured
        decided = self.pending and not loading and not self.in_flight and not applied and (fell or requested)

        self.swap_line = [self.request] + self.swap_line[:-1]
        self.active_line = [self.captured] + self.active_line[:-1]
        self.request = decided
        if decided:
            self.in_flight = True
        self.captured_before = self.captured
        self.captured = bool(record_active_pin)
        return coef_swap, record_active, applied


# ---------------------------------------------------------------------------
# Coefficient loader
# ---------------------------------------------------------------------------
class CoefLoader:
    # beat_cycles 0 runs a whole load inside the command that requests it
    def __init__(self, taps=DEFAULT_TAPS, beat_cycles=0, drain_cycles=2):
        self.beat_indices = list(range(taps // 2)) + [OFFSET_BEAT]
        self.beat_cycles = beat_cycles
        self.drain_cycles = drain_cycles
        self.loading = False
        self.position = 0
        self.wait = 0
        self.restarts = 0

    def restart(self):
        if self.loading:
            self.restarts += 1
        self.loading = True
        self.position = 0
        self.wait = self.beat_cycles

    def clock(self):
        # Returns (beat index or None, finished) for this cycle
        if not self.loading:
            return None, False
        if self.position < len(self.beat_indices):
            self.wait -= 1
            if self.wait > 0:
                return None, False
            index = self.beat_indices[self.position]
            self.position += 1
            self.wait = self.beat_cycles if self.position < len(self.beat_indices) else self.drain_cycles + 1
            return index, False
        self.wait -= 1
        if self.wait > 0:
            return None, False
        self.loading = False
        return None, True


# ---------------------------------------------------------------------------
# Decimator and estimator
# ---------------------------------------------------------------------------
def block_statistics(block_words):
    pairs = []
    for pair in range(BLOCK_PAIRS):
        words = block_words[4 * pair:4 * pair + 4]
        first = unpack_fields(words[0], WORD_BITS, 4) + unpack_fields(words[1], WORD_BITS, 4)
        second = unpack_fields(words[2], WORD_BITS, 4) + unpack_fields(words[3], WORD_BITS, 4)
        pairs.append((first, second))

    statistics = empty_statistics()
    for first, second in pairs:
        add_pair(statistics, first, second)
    return statistics


def decode_est_ctrl(value):
    return {
        "decim": value & 0xF,
        "off_step": (value >> 8) & 0xF,
        "gain_step": (value >> 16) & 0xF,
        "time_step": (value >> 24) & 0xF,
    }


def decimation(value):
    # DECIM outside 2..12 is clamped to the nearest legal value
    return 1 << min(max(value & 0xF, 2), 12)


def sign_lms_step(bank_taps, offsets, statistics, est_ctrl):
    sums, magnitudes, correlations = statistics
    fields = decode_est_ctrl(est_ctrl)
    total = sum(magnitudes)
    new_taps = []
    new_offsets = []
    for phase in range(LANES):
        taps = list(bank_taps[phase])
        centre = len(taps) // 2
        offset = offsets[phase] - sign(sums[phase]) * fields["off_step"]
        taps[centre] -= sign(LANES * magnitudes[phase] - total) * fields["gain_step"]
        skew = sign(correlations[(phase - 1) % LANES] - correlations[phase])
        taps[centre + 1] -= skew * fields["time_step"]
        taps[centre - 1] += skew * fields["time_step"]
        new_taps.append([saturate(tap)[0] for tap in taps])
        new_offsets.append(saturate(offset)[0])
    return new_taps, new_offsets


def block_word(outputs, half):
    return pack_fields(outputs[4 * half:4 * half + 4], WORD_BITS)


def empty_statistics():
    return [0] * LANES, [0] * LANES, [0] * LANES


def add_pair(statistics, first, second):
    sums, magnitudes, correlations = statistics
    for phase in range(LANES):
        sums[phase] += first[phase] + second[phase]
        magnitudes[phase] += abs(first[phase]) + abs(second[phase])
    for phase in range(LANES - 1):
        correlations[phase] += first[phase] * first[phase + 1]
    correlations[LANES - 1] += first[LANES - 1] * second[0]


class Decimator:
    # The sums are taken from each pair as it is captured, never read back
    def __init__(self):
        self.blocks = [[0] * BLOCK_WORDS for _ in range(2)]
        self.filling = 0
        self.pair = 0
        self.count = 0
        self.generation = None
        self.active = False
        self.first = None
        self.running = empty_statistics()
        self.statistics = None

    def restart(self):
        self.pair = 0
        self.count = 0
        self.active = False

    def capture(self, outputs, valid, generation, spacing):
        # Returns the block number when a block is complete, else None
        if not valid:
            self.restart()
            return None
        if self.active and generation != self.generation:
            self.restart()
        if not self.active:
            self.active = True
            self.generation = generation
            self.pair = 0
            self.count = 0

        # A lower spacing ends the pair at once where the count is already past it
        pair, slot = self.pair, self.count
        if slot >= spacing - 1:
            self.pair += 1
            self.count = 0
        else:
            self.count += 1
        if slot > 1:
            return None
        base = 4 * pair + 2 * slot
        self.blocks[self.filling][base] = block_word(outputs, 0)
        self.blocks[self.filling][base + 1] = block_word(outputs, 1)
        if slot == 0:
            self.first = list(outputs)
            if pair == 0:
                self.running = empty_statistics()
        else:
            add_pair(self.running, self.first, outputs)
        if pair == BLOCK_PAIRS - 1 and slot == 1:
            self.statistics = self.running
            self.running = empty_statistics()
            complete = self.filling
            self.filling ^= 1
            self.restart()
            return complete
        return None


class Estimator:
    IDLE = "idle"
    CAPTURE = "capture"
    STEP = "step"
    WAIT_SWAP = "wait_swap"

    def __init__(self, step_cycles=0):
        self.decimator = Decimator()
        self.state = self.IDLE
        self.step_cycles = step_cycles
        self.countdown = 0
        self.block = None
        self.set_address = 0
        self.read_taps = []
        self.read_offsets = []
        self.cancelled = False
        self.steps = 0
        self.cancels = 0
        self.wait_generation = None
        self.statistics = None

    @property
    def busy(self):
        return self.state in (self.STEP, self.WAIT_SWAP)


# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
class ImcModel:
    def __init__(self, taps=DEFAULT_TAPS, fanout_depth=2, step_cycles=0, beat_cycles=0):
        self.taps = taps
        self.coef_srams = [[0] * SRAM_WORDS for _ in range(LANES)]
        self.partitions = [Partition(lane, taps) for lane in range(LANES)]
        self.swap_control = SwapControl(fanout_depth)
        self.loader = CoefLoader(taps, beat_cycles)
        self.estimator = Estimator(step_cycles)
        self.staging = 0
        self.coef_holding = 0
        self.block_holding = 0
        self.acq = ([0] * LANES, [False] * LANES, False)
        self.core_in_reset = False
        self.aligned = False
        self.running_mask = 0
        self.ready_mask = 0
        self.reset_registers()

    def reset_registers(self):
        self.ctrl = 0
        self.lane_err = 0
        self.marker_period = DEFAULT_MARKER_PERIOD
        self.set_select = 0
        self.est_ctrl = DEFAULT_EST_CTRL
        self.offsets = [0] * LANES

    def core_reset(self):
        # SRAMs, banks, staging and holding registers have no reset and keep their data
        blocks = self.estimator.decimator.blocks
        self.reset_registers()
        self.swap_control = SwapControl(self.swap_control.depth)
        self.loader = CoefLoader(self.taps, self.loader.beat_cycles, self.loader.drain_cycles)
        self.estimator = Estimator(self.estimator.step_cycles)
        self.estimator.decimator.blocks = blocks
        for partition in self.partitions:
            partition.clear_ports()
        outputs, overranges, _ = self.acq
        self.acq = (outputs, overranges, False)

    def host_reset(self):
        # hresetn clears the AHB slave and the request crossing only, and the
        # model's whole transfers hold no state there, so nothing changes
        pass

    @property
    def pending(self):
        return self.swap_control.pending

    @property
    def loading(self):
        return self.loader.loading

    @property
    def irq(self):
        return bool(self.ctrl & CTRL_IRQ_EN) and self.lane_err != 0

    @property
    def active_generation(self):
        return self.partitions[0].bank.generation

    # Lane errors
    def lane_error(self, lane, kind):
        shift = {"overflow": 0, "underflow": 8, "framing": 16, "misaligned": 24}[kind]
        self.lane_err |= 1 << (shift + lane)

    # Coefficient loader
    def load(self):
        if self.loader.beat_cycles:
            self.loader.restart()
            return
        for phase, partition in enumerate(self.partitions):
            word = self.coef_srams[phase][self.set_select]
            for beat in coef_beats(word, self.offsets[phase], self.taps):
                partition.bank.load_beat(*beat)
        self.swap_control.pending = True

    def beat_data(self, phase, index):
        # Every beat reads the SRAM and the offset afresh
        if index == OFFSET_BEAT:
            return to_unsigned(self.offsets[phase], WORD_BITS)
        return (self.coef_srams[phase][self.set_select] >> (32 * index)) & 0xFFFFFFFF

    def set_changed(self):
        # A change of what the loader is sending starts it again from beat 0
        if self.loader.loading:
            self.loader.restart()

    # Estimator step
    def host_collision(self, entry=None):
        estimator = self.estimator
        if estimator.state != Estimator.STEP:
            return
        if entry is None or entry == estimator.set_address:
            estimator.cancelled = True

    def begin_step(self, block):
        estimator = self.estimator
        estimator.state = Estimator.STEP
        estimator.block = block
        estimator.set_address = self.set_select
        estimator.cancelled = False
        estimator.countdown = estimator.step_cycles
        estimator.statistics = estimator.decimator.statistics
        estimator.read_taps = [unpack_taps(sram[self.set_select], self.taps) for sram in self.coef_srams]
        estimator.read_offsets = list(self.offsets)
        if estimator.countdown == 0:
            self.finish_step()

    def finish_step(self):
        estimator = self.estimator
        if estimator.cancelled:
            estimator.cancels = (estimator.cancels + 1) & 0xFFFF
            estimator.state = Estimator.CAPTURE
            estimator.decimator.restart()
            return
        new_taps, new_offsets = sign_lms_step(estimator.read_taps, estimator.read_offsets,
                                              estimator.statistics, self.est_ctrl)
        for phase in range(LANES):
            self.coef_srams[phase][estimator.set_address] = pack_taps(new_taps[phase])
        self.offsets = new_offsets
        estimator.steps = (estimator.steps + 1) & 0xFFFF
        self.load()
        estimator.state = Estimator.WAIT_SWAP
        estimator.wait_generation = self.active_generation

    def estimator_clock(self, outputs, valid, generation):
        estimator = self.estimator
        if not self.ctrl & CTRL_EST_EN:
            if estimator.state != Estimator.STEP:
                estimator.state = Estimator.IDLE
                estimator.decimator.restart()
            return
        if estimator.state == Estimator.IDLE:
            estimator.state = Estimator.CAPTURE
        if estimator.state == Estimator.STEP:
            estimator.countdown -= 1
            if estimator.countdown <= 0:
                self.finish_step()
            return
        if estimator.state == Estimator.WAIT_SWAP:
            if self.active_generation == estimator.wait_generation:
                return
            estimator.state = Estimator.CAPTURE
            estimator.decimator.restart()

        # Capture only what the active set produced, with no set waiting or loading
        if self.pending or self.loading or generation != self.active_generation:
            estimator.decimator.restart()
            return
        spacing = decimation(self.est_ctrl)
        block = estimator.decimator.capture(outputs, valid, generation, spacing)
        if block is not None:
            self.begin_step(block)

    # Lane status from the deskew controller
    def sync_lanes(self, deskew):
        deskew.period = self.marker_period
        for lane, kind in deskew.errors:
            self.lane_error(lane, kind)
        deskew.errors = []
        self.running_mask = deskew.running_mask()
        self.ready_mask = deskew.ready_mask()
        self.aligned = deskew.state == Deskew.RUNNING and self.running_mask == (1 << LANES) - 1

    # One core cycle of the datapath, returning the acquisition registers
    def cycle(self, vector, valid=True, record_active=False):
        beat_index, finished = self.loader.clock()
        coef_swap, pin_record_active, _ = self.swap_control.clock(record_active, self.loader.loading)
        if finished:
            self.swap_control.pending = True
        results = []
        for phase, partition in enumerate(self.partitions):
            beat = None
            if beat_index is not None:
                beat = (beat_index, self.beat_data(phase, beat_index))
            results.append(partition.clock(vector, valid, beat, coef_swap, pin_record_active))
        outputs = [y for y, _, _ in results]
        overranges = [ovr for _, ovr, _ in results]
        out_valid = all(v for _, _, v in results)
        generation = self.partitions[0].output_generation

        # acq_valid held from a core reset until the first applied swap, and
        # the estimator samples the held flag
        acq_valid = out_valid and self.swap_control.coef_set_active
        self.estimator_clock(outputs, acq_valid, generation)
        acq = self.acq
        self.acq = (outputs, overranges, acq_valid)
        return acq

    # AHB-Lite slave
    def core_address(self, address):
        return address != REG_ID

    def ahb_write(self, address, data, size=2):
        if size != 2 or address & 3:
            return ERROR
        if self.core_address(address) and self.core_in_reset:
            return ERROR
        data &= 0xFFFFFFFF

        if address & COEF_WINDOW:
            phase = (address >> 12) & 0x7
            entry = (address >> 4) & 0xFF
            word = (address >> 2) & 0x3
            self.staging &= ~(0xFFFFFFFF << (32 * word))
            self.staging |= data << (32 * word)
            if word == 3:
                self.coef_srams[phase][entry] = self.staging
                self.host_collision(entry)
                if entry == self.set_select:
                    self.set_changed()
            return OKAY

        if address == REG_CTRL:
            self.ctrl = data & 0x7
        elif address == REG_LANE_ERR:
            self.lane_err &= ~data
        elif address == REG_MARKER_PERIOD:
            self.marker_period = data & 0xFFFE
        elif address == REG_SET_SELECT:
            self.set_select = data & 0xFF
            self.host_collision()
            self.set_changed()
        elif address == REG_COEF_CMD:
            if data & CMD_LOAD:
                self.load()
            if data & CMD_SWAP_NOW:
                self.swap_control.swap_now = True
        elif address == REG_EST_CTRL:
            self.est_ctrl = data & 0x0F0F0F0F
        elif REG_OFFSET <= address < REG_OFFSET + 4 * LANES:
            self.offsets[(address - REG_OFFSET) >> 2] = to_signed(data, WORD_BITS)
            self.host_collision()
            self.set_changed()
        else:
            return ERROR
        return OKAY

    def status(self):
        value = int(self.aligned)
        value |= int(self.pending) << 1
        value |= int(self.estimator.busy) << 2
        value |= int(self.swap_control.busy) << 3
        value |= (self.running_mask & 0xFF) << 8
        value |= (self.ready_mask & 0xFF) << 16
        return value

    def ahb_read(self, address, size=2):
        if size != 2 or address & 3:
            return ERROR, 0
        if self.core_address(address) and self.core_in_reset:
            return ERROR, 0

        if address & COEF_WINDOW:
            phase = (address >> 12) & 0x7
            entry = (address >> 4) & 0xFF
            word = (address >> 2) & 0x3
            if word == 0:
                self.coef_holding = self.coef_srams[phase][entry]
            return OKAY, (self.coef_holding >> (32 * word)) & 0xFFFFFFFF

        if address & 0xF000 == BLOCK_WINDOW:
            block = (address >> 11) & 1
            entry = (address >> 3) & 0xFF
            if address & 0x4 == 0:
                self.block_holding = self.estimator.decimator.blocks[block][entry]
                return OKAY, self.block_holding & 0xFFFFFFFF
            return OKAY, self.block_holding >> 32

        registers = {
            REG_ID: lambda: ID_VALUE,
            REG_CTRL: lambda: self.ctrl,
            REG_STATUS: self.status,
            REG_LANE_ERR: lambda: self.lane_err,
            REG_MARKER_PERIOD: lambda: self.marker_period,
            REG_SET_SELECT: lambda: self.set_select,
            REG_COEF_CMD: lambda: 0,
            REG_EST_CTRL: lambda: self.est_ctrl,
            REG_EST_STATUS: lambda: (self.estimator.cancels << 16) | self.estimator.steps,
        }
        for phase in range(LANES):
            registers[REG_OFFSET + 4 * phase] = lambda phase=phase: to_unsigned(self.offsets[phase], WORD_BITS)
        if address not in registers:
            return ERROR, 0
        return OKAY, registers[address]()

# ============================================================================
# detector.py  Cycle-level model of the trellis detector
# ============================================================================

FLUSH_IDLE = 0
FLUSH_DRAIN = 1
FLUSH_DUMMY = 2

DRAIN_CYCLES = 16
BLOCK = 64
ENGINE_STEPS = 2 * BLOCK
PENDING_MODULUS = 512


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def winner(metrics, first, second):
    if signed(metrics[second] - metrics[first], 12) > 0:
        return second
    return first


# ----------------------------------------------------------------------------
# Branch metrics
# ----------------------------------------------------------------------------

def branch_metrics(y0, y1, isi_sum, isi_difference):
    # Index 4*a + 2*b + c, branch from state 2*b + c to state 2*a + b
    newest = [
        y0 + y1 - isi_sum,
        y0 - y1 - isi_difference,
        y0 - y1 + isi_difference,
        y0 + y1 + isi_sum,
    ]
    metrics = [sat(rnd(value, 3), 9) for value in newest]
    metrics += [sat(rnd(-value, 3), 9) for value in newest]
    return metrics


# ----------------------------------------------------------------------------
# Add-compare-select
# ----------------------------------------------------------------------------

def add_compare_select(path_metric, branch_metric):
    new_metric = [0] * 4
    decision = [0] * 4
    difference = [0] * 4
    for state in range(4):
        a = state >> 1
        b = state & 1
        candidate0 = path_metric[2 * b] + branch_metric[4 * a + 2 * b]
        candidate1 = path_metric[2 * b + 1] + branch_metric[4 * a + 2 * b + 1]
        compare = signed(candidate0 - candidate1, 12)
        decision[state] = 1 if compare < 0 else 0
        new_metric[state] = (candidate1 if decision[state] else candidate0) & 0xFFF
        difference[state] = compare
    return new_metric, decision, difference


def best_state(path_metric):
    lower = winner(path_metric, 0, 1)
    upper = winner(path_metric, 2, 3)
    return winner(path_metric, lower, upper)


def survivor_word(decision, difference, dummy):
    word = dummy << 28
    for state in range(4):
        delta = min(rnd(abs(difference[state]), 2), 63)
        word |= decision[state] << state
        word |= delta << (4 + 6 * state)
    return word


# ----------------------------------------------------------------------------
# Traceback step
# ----------------------------------------------------------------------------

def engine_llr(state, reliability):
    newest = state >> 1
    competitor = min(reliability[p] for p in range(4) if (p >> 1) != newest)
    magnitude = min(rnd(competitor, 1), 31)
    if newest:
        return -magnitude
    return magnitude


def engine_step(state, reliability, word):
    decision = [(word >> s) & 1 for s in range(4)]
    delta = [(word >> (4 + 6 * s)) & 63 for s in range(4)]
    predecessor = [2 * (s & 1) + decision[s] for s in range(4)]
    competitor = 2 * (state & 1) + 1 - decision[state]
    new_reliability = []
    for p in range(4):
        candidates = [reliability[s] for s in range(4) if s != state and predecessor[s] == p]
        if p == competitor:
            candidates.append(delta[state])
        new_reliability.append(min(candidates) if candidates else 63)
    return predecessor[state], new_reliability


# ----------------------------------------------------------------------------
# Traceback bank (two-port macro and wrapper read registers)
# ----------------------------------------------------------------------------

class Bank:
    # Contents and read registers have no reset, so a reset leaves them alone.
    # Each word is held with a tag (epoch, symbol number) so that the model
    # can check that an engine reads the symbol that it expects.
    def __init__(self):
        self.memory = [None] * 256
        self.macro_a = None
        self.macro_b = None
        self.read_a = None
        self.read_b = None

    def clock(self, a_enable, a_write, a_address, a_data, b_enable, b_address):
        if a_enable and a_write and b_enable and a_address == b_address:
            raise AssertionError("traceback bank address read and written in one cycle")
        self.read_a = self.macro_a
        self.read_b = self.macro_b
        if a_enable and not a_write:
            self.macro_a = self.memory[a_address]
        if b_enable:
            self.macro_b = self.memory[b_address]
        if a_enable and a_write:
            self.memory[a_address] = a_data


# ----------------------------------------------------------------------------
# Backward engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.active = 0
        self.step = 0
        self.merge_slot = 0
        self.decode_slot = 0
        self.start_state = 0
        self.start_tag = (0, 0)
        self.valid1 = 0
        self.step1 = 0
        self.tag1 = None
        self.valid2 = 0
        self.step2 = 0
        self.tag2 = None
        self.state = 0
        self.reliability = [0] * 4

    def clear(self):
        # Steps already in the read pipeline finish on dummy words
        self.active = 0

    def request(self):
        decode = (self.step >> 6) & 1
        slot = self.decode_slot if decode else self.merge_slot
        address = (slot << 6) | (63 - (self.step & 63))
        merge_read = self.active and not decode
        decode_read = self.active and decode
        return merge_read, decode_read, address

    def process(self, merge_data, decode_data):
        # Returns (llr_write, llr, real, position, block_done) and the next
        # ML state and reliabilities
        if not self.valid2:
            return (0, 0, 0, 0, 0), None
        decode = (self.step2 >> 6) & 1
        entry = decode_data if decode else merge_data
        if entry is None:
            raise AssertionError("engine %d read an unwritten word" % self.index)
        word, tag = entry
        if tag != self.tag2:
            raise AssertionError("engine %d read %s, expected %s" % (self.index, tag, self.tag2))
        if self.step2 == 0:
            state = self.start_state
            reliability = [63] * 4
        else:
            state = self.state
            reliability = self.reliability
        llr = engine_llr(state, reliability)
        real = 1 - ((word >> 28) & 1)
        position = 63 - (self.step2 & 63)
        block_done = 1 if self.step2 == ENGINE_STEPS - 1 else 0
        update = engine_step(state, reliability, word)
        return (decode, llr, real, position, block_done), update

    def clock(self, start, start_state, start_tag, merge_slot, decode_slot, update, restart):
        if update is not None:
            self.state, self.reliability = update
        self.valid2 = self.valid1
        self.step2 = self.step1
        self.tag2 = self.tag1
        self.valid1 = self.active
        self.step1 = self.step
        self.tag1 = (self.start_tag[0], self.start_tag[1] - self.step)
        if self.active:
            self.step = (self.step + 1) & (ENGINE_STEPS - 1)
            if self.step == 0:
                self.active = 0
        if start:
            self.active = 1
            self.step = 0
            self.merge_slot = merge_slot
            self.decode_slot = decode_slot
            self.start_state = start_state
            self.start_tag = start_tag
        if restart:
            self.clear()


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

class Detector:
    def __init__(self):
        self.banks = [Bank(), Bank()]
        self.engines = [Engine(0), Engine(1)]
        self.epoch = -1
        self.reset()

    def reset(self):
        # Flush controller
        self.flush_state = FLUSH_IDLE
        self.drain_count = 0
        self.idle_count = 0
        self.pending = 0
        self.flush_busy = 0

        # Branch metric stage
        self.isi_sum = 0
        self.isi_difference = 0
        self.bm_valid = 0
        self.bm_dummy = 0
        self.branch_metric = [0] * 8

        # Add-compare-select stage
        self.path_metric = [0] * 4
        self.acs_valid = 0
        self.acs_dummy = 0
        self.decision_bits = [0] * 4
        self.difference = [0] * 4

        # Best state stage
        self.survivor_valid = 0
        self.survivor_word = 0
        self.best = 0
        self.decision_valid = 0
        self.decision = 0

        # Survivor writer
        self.write_position = 0
        self.write_block = 0
        self.first_block = 1
        self.epoch += 1
        self.symbol_count = 0

        # Reversal buffer and LLR register
        self.reversal_llr = [0] * BLOCK
        self.reversal_real = [0] * BLOCK
        self.direction = 0
        self.llr_valid = 0
        self.llr = 0

        for engine in self.engines:
            engine.reset()

    def outputs(self):
        return {
            "decision_valid": self.decision_valid,
            "decision": self.decision,
            "llr_valid": self.llr_valid,
            "llr": self.llr & 0x3F,
            "flush_busy": self.flush_busy,
        }

    def clock(self, inputs):
        detector_valid = inputs["detector_valid"] & 1
        y0_in = signed(inputs["detector_y0"], 12)
        w1_q = signed(inputs["detector_w1_q"], 12)
        isi_config = inputs["isi_config"]
        flush_request = inputs["flush_request"] & 1
        idle_limit = inputs["idle_flush_limit"] & 0xFFFF

        # Flush control
        restart = self.flush_state == FLUSH_DUMMY and self.pending == 0
        inject_dummy = self.flush_state == FLUSH_DUMMY
        idle = (idle_limit != 0 and self.flush_state == FLUSH_IDLE
                and not detector_valid and self.pending != 0)
        idle_next = self.idle_count + 1
        idle_fire = idle and idle_next >= idle_limit
        start = self.flush_state == FLUSH_IDLE and (flush_request or idle_fire)

        next_state = self.flush_state
        next_drain = self.drain_count
        if self.flush_state == FLUSH_IDLE:
            if start:
                next_state = FLUSH_DRAIN
                next_drain = 0
        elif self.flush_state == FLUSH_DRAIN:
            next_drain = (self.drain_count + 1) & (DRAIN_CYCLES - 1)
            if self.drain_count == DRAIN_CYCLES - 1:
                next_state = FLUSH_DUMMY
        elif restart:
            next_state = FLUSH_IDLE
        if next_state != FLUSH_DRAIN:
            next_drain = 0
        next_pending = (self.pending + detector_valid - self.llr_valid) % PENDING_MODULUS
        next_idle = (idle_next & 0xFFFF) if idle else 0

        # Branch metrics
        symbol_valid = detector_valid or inject_dummy
        y0 = y0_in if detector_valid else 0
        y1 = -w1_q if detector_valid else 0
        metrics = branch_metrics(y0, y1, self.isi_sum, self.isi_difference)
        isi1 = signed(isi_config, 12)
        isi2 = signed(isi_config >> 16, 12)

        # Add-compare-select
        acs = add_compare_select(self.path_metric, self.branch_metric)

        # Best state, survivor word and decision
        best = best_state(self.path_metric)
        word = survivor_word(self.decision_bits, self.difference, self.acs_dummy)

        # Survivor write and engine start
        writer_bank = self.write_block & 1
        writer_slot = self.write_block >> 1
        write_address = (writer_slot << 6) | self.write_position
        block_complete = self.survivor_valid and self.write_position == BLOCK - 1
        engine_start = [0, 0]
        if block_complete and not self.first_block:
            engine_start[writer_bank] = 1
        merge_slot = writer_slot
        decode_slot = [(writer_slot - 1) & 3, writer_slot]

        # Bank requests: engine k merges in bank k and decodes in bank 1 - k
        requests = [engine.request() for engine in self.engines]
        bank_inputs = []
        for k in range(2):
            writer_here = self.survivor_valid and writer_bank == k
            merge_read, _, merge_address = requests[k]
            _, decode_read, decode_address = requests[1 - k]
            if writer_here and merge_read:
                raise AssertionError("bank %d port A wanted by writer and engine" % k)
            a_enable = writer_here or merge_read
            a_address = write_address if writer_here else merge_address
            entry = (self.survivor_word, (self.epoch, self.symbol_count))
            bank_inputs.append((a_enable, writer_here, a_address, entry,
                                decode_read, decode_address))

        # Engine steps on the words in the read registers
        results = []
        updates = []
        for k in range(2):
            engine = self.engines[k]
            result, update = engine.process(self.banks[k].read_a, self.banks[1 - k].read_b)
            results.append(result)
            updates.append(update)
        if results[0][0] and results[1][0]:
            raise AssertionError("both engines decode in one cycle")
        llr_write, llr_value, llr_real, llr_position, _ = results[1] if results[1][0] else results[0]
        block_done = results[0][4] or results[1][4]

        # Reversal buffer
        address = llr_position ^ (63 if self.direction else 0)
        emit = llr_write and self.reversal_real[address]
        emitted = self.reversal_llr[address]

        # ------------------------------------------------------------------
        # Clock edge
        # ------------------------------------------------------------------

        # Survivor writer
        if restart:
            next_position = 0
            next_block = 0
            next_first_block = 1
        elif self.survivor_valid:
            next_position = (self.write_position + 1) & (BLOCK - 1)
            next_block = (self.write_block + 1) & 7 if block_complete else self.write_block
            next_first_block = 0 if block_complete else self.first_block
        else:
            next_position = self.write_position
            next_block = self.write_block
            next_first_block = self.first_block

        for k in range(2):
            self.banks[k].clock(*bank_inputs[k])
            self.engines[k].clock(engine_start[k], self.best, (self.epoch, self.symbol_count),
                                  merge_slot, decode_slot[k], updates[k], restart)
        self.write_position = next_position
        self.write_block = next_block
        self.first_block = next_first_block
        if restart:
            self.epoch += 1
            self.symbol_count = 0
        elif self.survivor_valid:
            self.symbol_count += 1

        # Reversal buffer and LLR register
        if llr_write:
            self.reversal_llr[address] = llr_value
            self.reversal_real[address] = llr_real
        if block_done:
            self.direction ^= 1
        if emit:
            self.llr = emitted
        self.llr_valid = 1 if emit else 0
        if restart and any(self.reversal_real):
            raise AssertionError("real LLR left in the reversal buffer at restart")

        # Best state stage
        if self.acs_valid:
            self.survivor_word = word
            self.best = best
        if self.acs_valid and not self.acs_dummy:
            self.decision = best >> 1
        self.survivor_valid = 1 if self.acs_valid and not restart else 0
        self.decision_valid = 1 if self.acs_valid and not self.acs_dummy else 0

        # Add-compare-select stage
        if restart:
            self.path_metric = [0] * 4
        elif self.bm_valid:
            self.path_metric = acs[0]
        if self.bm_valid:
            self.decision_bits = acs[1]
            self.difference = acs[2]
        self.acs_valid = 1 if self.bm_valid and not restart else 0
        self.acs_dummy = self.bm_dummy

        # Branch metric stage
        self.isi_sum = isi1 + isi2
        self.isi_difference = isi1 - isi2
        if symbol_valid:
            self.branch_metric = metrics
        self.bm_valid = 1 if symbol_valid and not restart else 0
        self.bm_dummy = 0 if detector_valid else 1

        # Flush controller
        self.flush_state = next_state
        self.drain_count = next_drain
        self.idle_count = next_idle
        self.pending = next_pending
        self.flush_busy = 1 if next_state != FLUSH_IDLE else 0

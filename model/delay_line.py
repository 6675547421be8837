# ============================================================================
# delay_line.py  Cycle-level model of the delay line and pairing
# ============================================================================

LINE_ENTRIES = 512
POINTER_MASK = 0x3FF
COUNT_MAX = (1 << 24) - 1
OWED_VIEW_MAX = 2047
RUN_SLOTS = 4


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


INPUT_WIDTHS = {
    "rst_n": (1, False),
    "core_reset_n": (1, False),
    "symbol_valid": (1, False),
    "z0_i": (12, True), "z0_q": (12, True),
    "zd_i": (12, True), "zd_q": (12, True),
    "s_axis_soft_tdata": (8, False),
    "s_axis_soft_tvalid": (1, False),
    "llr_accepted": (1, False),
    "llr_next_index": (10, False),
    "llr_pending": (5, False),
    "llr_dropped": (1, False),
    "llr_dropped_index": (10, False),
    "code_aided_enable": (1, False),
    "zero_run_limit": (10, False),
}


class DelayLine:
    """Delay line, soft-symbol pairing, dropped-run queue and mode.

    The data-path registers are reset by ``rst_n`` and the soft-symbol
    input and owed count by ``core_reset_n``. ``clock(inputs)`` commits the
    rising edge at the end of the cycle whose input levels it is given, a
    reset input included. Both resets are asynchronous in the RTL, so a
    reset that falls in a cycle clears the outputs of that same cycle: call
    ``apply_resets(inputs)`` before ``outputs()`` in every cycle.
    """

    def __init__(self):
        self.memory = [0] * LINE_ENTRIES
        self.write_index = 0
        self.write_data = 0
        self.stage1 = (0, 0, 0, (0, 0, 0, 0))
        self.stage2 = (0, 0, 0, (0, 0, 0, 0))
        self.reset()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset(self):
        self.reset_core()
        self.reset_datapath()

    def reset_core(self):
        self.soft_ready = 0
        self.soft_valid = 0
        self.soft_data = 0
        self.owed = 0

    def reset_datapath(self):
        self.restart_pending = 1
        self.write_pointer = 0
        self.read_pointer = 0
        self.discard = 0
        self.late_discard = 0

        # Run queue: slots of [start, end), head slot and count
        self.run_start = [0] * RUN_SLOTS
        self.run_end = [0] * RUN_SLOTS
        self.run_head = 0
        self.run_count = 0

        self.mode = 0
        self.zero_count = 0
        self.fallback_event = 0
        self.late_event = 0
        self.delay_drop_event = 0

        # Write register; its index and data are not reset
        self.write_valid = 0

        # Read pipeline; only valid bits and outputs are reset
        self.stage1_valid = 0
        self.stage2_valid = 0
        self.pair_valid = 0
        self.pair_soft = 0
        self.pair_age = 0
        self.pair_index = 0
        self.pair_z = (0, 0, 0, 0)

    def apply_resets(self, inputs):
        if not inputs.get("core_reset_n", 1):
            self.reset_core()
        if not inputs.get("rst_n", 1):
            self.reset_datapath()

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def outputs(self):
        z0_i, z0_q, zd_i, zd_q = self.pair_z
        return {
            "write_pointer": self.write_pointer,
            "s_axis_soft_tready": self.soft_ready,
            "pair_valid": self.pair_valid,
            "pair_soft": self.pair_soft,
            "pair_age": self.pair_age,
            "pair_index": self.pair_index,
            "pair_z0_i": z0_i,
            "pair_z0_q": z0_q,
            "pair_zd_i": zd_i,
            "pair_zd_q": zd_q,
            "code_aided_mode": self.mode,
            "fallback_event": self.fallback_event,
            "late_event": self.late_event,
            "delay_drop_event": self.delay_drop_event,
            "owed_count": min(OWED_VIEW_MAX, self.owed),
        }

    def clock(self, inputs):
        x = {}
        for name, (width, is_signed) in INPUT_WIDTHS.items():
            default = 1 if name in ("rst_n", "core_reset_n") else 0
            value = int(inputs.get(name, default))
            x[name] = signed(value, width) if is_signed else value & ((1 << width) - 1)

        if not x["core_reset_n"]:
            self.reset()
            return
        if not x["rst_n"]:
            self.clock_core(x)
            self.reset_datapath()
            return

        soft = (self.soft_valid, signed(self.soft_data, 8))
        owed_next = self.clock_core(x)
        self.clock_datapath(x, soft, owed_next)

    # ------------------------------------------------------------------------
    # Soft-symbol input and owed count
    # ------------------------------------------------------------------------

    def clock_core(self, x):
        owed_next = self.owed + x["llr_accepted"] - self.soft_valid
        owed_next = max(0, min(COUNT_MAX, owed_next))

        accept = x["s_axis_soft_tvalid"] and self.soft_ready
        self.soft_valid = 1 if accept else 0
        if accept:
            self.soft_data = x["s_axis_soft_tdata"]
        self.soft_ready = 1
        self.owed = owed_next
        return owed_next

    # ------------------------------------------------------------------------
    # Data path
    # ------------------------------------------------------------------------

    def clock_datapath(self, x, soft_input, owed_next):
        soft_valid, soft = soft_input
        wr = self.write_pointer
        rd = self.read_pointer

        # Run queue state
        head_valid = self.run_count != 0
        head_start = self.run_start[self.run_head]
        head_end = self.run_end[self.run_head]
        tail_slot = (self.run_head + self.run_count - 1) % RUN_SLOTS
        tail_end = self.run_end[tail_slot]
        extend = x["llr_dropped"] and head_valid and x["llr_dropped_index"] == tail_end
        overflow = x["llr_dropped"] and not extend and self.run_count == RUN_SLOTS
        push = x["llr_dropped"] and not extend and self.run_count < RUN_SLOTS

        # Restart after an enable or a fifth run
        restart = self.restart_pending or overflow

        # Pairing
        at_run = head_valid and rd == head_start
        entry = head_end if at_run else rd
        readable = entry != wr and not (self.write_valid and entry == self.write_index)
        arrival = soft_valid and not restart
        discard_hit = arrival and self.discard != 0
        late_hit = arrival and self.discard == 0 and self.late_discard != 0
        empty_hit = arrival and self.discard == 0 and self.late_discard == 0 and not readable
        pair = arrival and self.discard == 0 and self.late_discard == 0 and readable
        late = late_hit or empty_hit
        send = pair and x["code_aided_enable"] and (self.mode or soft != 0)
        age = (wr - entry) & POINTER_MASK

        # Write judged after the read
        full = (wr ^ rd) == LINE_ENTRIES and not pair
        write = x["symbol_valid"]
        drop = write and full

        # Mode
        limit = x["zero_run_limit"]
        zero_next = (self.zero_count + 1) & POINTER_MASK
        zero_hit = send and self.mode and soft == 0 and limit != 0 and zero_next >= limit
        fallback_cause = overflow or not x["code_aided_enable"] or late or zero_hit
        mode_next = (self.mode and not fallback_cause) or (not self.mode and send)
        if not self.mode or fallback_cause:
            zero_count_next = 0
        elif send:
            zero_count_next = zero_next if soft == 0 else 0
        else:
            zero_count_next = self.zero_count

        # Macro read, before this edge's write
        read_data = self.memory[entry & (LINE_ENTRIES - 1)] if send else None

        # Macro write from the write register
        if self.write_valid:
            self.memory[self.write_index & (LINE_ENTRIES - 1)] = self.write_data

        # Read pipeline and outputs
        if self.stage2_valid:
            self.pair_soft, self.pair_age, self.pair_index, self.pair_z = self.stage2
        self.pair_valid = self.stage2_valid
        if self.stage1_valid:
            self.stage2 = self.stage1
        self.stage2_valid = self.stage1_valid
        if send:
            self.stage1 = (soft, age, entry, unpack(read_data))
        self.stage1_valid = 1 if send else 0

        # Write register
        if write:
            self.write_index = wr
            self.write_data = pack(x["z0_i"], x["z0_q"], x["zd_i"], x["zd_q"])
        self.write_valid = 1 if write else 0
        self.write_pointer = (wr + 1) & POINTER_MASK if write else wr

        # Run queue, read pointer and discards
        if restart:
            self.read_pointer = x["llr_next_index"]
            self.discard = min(COUNT_MAX, owed_next + x["llr_pending"])
            self.late_discard = 0
            self.run_count = 0
            self.run_head = 0
        else:
            count = self.run_count
            head = self.run_head
            if extend:
                self.run_end[tail_slot] = (tail_end + 1) & POINTER_MASK
            if push:
                slot = (head + count) % RUN_SLOTS
                self.run_start[slot] = x["llr_dropped_index"]
                self.run_end[slot] = (x["llr_dropped_index"] + 1) & POINTER_MASK
            pop = False
            if pair:
                self.read_pointer = (entry + 1) & POINTER_MASK
                pop = at_run
            elif drop:
                self.read_pointer = (rd + 1) & POINTER_MASK
                if at_run:
                    if ((head_start + 1) & POINTER_MASK) == head_end:
                        pop = True
                    else:
                        self.run_start[head] = (head_start + 1) & POINTER_MASK
            if pop:
                self.run_head = (head + 1) % RUN_SLOTS
            self.run_count = count + (1 if push else 0) - (1 if pop else 0)

            self.discard -= 1 if discard_hit else 0
            late_discard = self.late_discard - (1 if late_hit else 0)
            if drop and not at_run:
                late_discard = min(COUNT_MAX, late_discard + 1)
            self.late_discard = late_discard

        self.restart_pending = 0
        self.fallback_event = 1 if self.mode and fallback_cause else 0
        self.late_event = 1 if late else 0
        self.delay_drop_event = 1 if drop else 0
        self.mode = 1 if mode_next else 0
        self.zero_count = zero_count_next


def pack(z0_i, z0_q, zd_i, zd_q):
    return ((z0_i & 0xFFF) | (z0_q & 0xFFF) << 12
            | (zd_i & 0xFFF) << 24 | (zd_q & 0xFFF) << 36)


def unpack(word):
    return (signed(word, 12), signed(word >> 12, 12),
            signed(word >> 24, 12), signed(word >> 36, 12))

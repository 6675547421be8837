# ============================================================================
# llr_output.py  Cycle-level model of the LLR FIFO and stream output
# ============================================================================

DEPTH = 16
STORAGE = DEPTH - 1
INDEX_MASK = 0x3FF

INPUT_WIDTHS = {
    "rst_n": (1, False),
    "core_reset_n": (1, False),
    "llr_valid": (1, False),
    "llr": (6, False),
    "m_axis_llr_tready": (1, False),
}


class LlrOutput:
    """16-entry LLR FIFO: an output register and 15 entries behind it.

    The output register, its counted flag, ``llr_accepted`` and
    ``llr_pending`` are reset by ``core_reset_n``, so an LLR offered on the
    port when the data path is disabled stays offered. Everything else is
    reset by ``rst_n``. ``clock(inputs)`` commits the rising edge at the end
    of the cycle whose input levels it is given. Call
    ``apply_resets(inputs)`` before ``outputs()`` in every cycle, because an
    asynchronous reset clears the outputs in the cycle in which it falls.
    """

    def __init__(self):
        self.storage = [0] * STORAGE
        self.reset()

    def reset(self):
        self.reset_core()
        self.reset_datapath()

    def reset_core(self):
        self.out_valid = 0
        self.out_data = 0
        self.out_counted = 0
        self.accepted = 0
        self.pending = 0

    def reset_datapath(self):
        self.read_slot = 0
        self.write_slot = 0
        self.count = 0
        self.next_index = 0
        self.dropped = 0
        self.dropped_index = 0

    def apply_resets(self, inputs):
        if not inputs.get("core_reset_n", 1):
            self.reset_core()
        if not inputs.get("rst_n", 1):
            self.reset_datapath()

    def outputs(self):
        return {
            "m_axis_llr_tdata": self.out_data,
            "m_axis_llr_tvalid": self.out_valid,
            "llr_accepted": self.accepted,
            "llr_pending": self.pending,
            "llr_next_index": self.next_index,
            "llr_dropped": self.dropped,
            "llr_dropped_index": self.dropped_index,
        }

    def clock(self, inputs):
        x = {}
        for name, (width, _) in INPUT_WIDTHS.items():
            default = 1 if name in ("rst_n", "core_reset_n") else 0
            x[name] = int(inputs.get(name, default)) & ((1 << width) - 1)

        if not x["core_reset_n"]:
            self.reset()
            return
        running = x["rst_n"]
        if not running:
            self.reset_datapath()

        accept = self.out_valid and x["m_axis_llr_tready"]
        full = self.count + self.out_valid == DEPTH
        arrive = running and x["llr_valid"]
        push = arrive and not full
        drop = arrive and full
        take = not self.out_valid or accept

        # Owed accounting
        self.accepted = 1 if self.out_valid and not self.out_counted and (accept or not running) else 0
        counted = self.out_valid and not accept and (self.out_counted or not running)

        # Output register and storage
        count = self.count
        read_slot = self.read_slot
        write_slot = self.write_slot
        if take and count != 0:
            self.out_data = self.storage[read_slot]
            self.out_valid = 1
            read_slot = (read_slot + 1) % STORAGE
            count -= 1
            if push:
                self.storage[write_slot] = x["llr"]
                write_slot = (write_slot + 1) % STORAGE
                count += 1
        elif take:
            self.out_valid = 1 if push else 0
            if push:
                self.out_data = x["llr"]
        elif push:
            self.storage[write_slot] = x["llr"]
            write_slot = (write_slot + 1) % STORAGE
            count += 1
        self.out_counted = 1 if counted else 0

        # Entry index and drops
        self.dropped = 1 if drop else 0
        self.dropped_index = self.next_index
        if arrive:
            self.next_index = (self.next_index + 1) & INDEX_MASK

        if running:
            self.read_slot = read_slot
            self.write_slot = write_slot
            self.count = count
        else:
            self.reset_datapath()
        self.pending = self.count + (1 if self.out_valid and not self.out_counted else 0)

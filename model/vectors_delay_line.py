#!/usr/bin/env python3
# ============================================================================
# vectors_delay_line.py  Delay-line and LLR-output vectors from a traffic run
# ============================================================================

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from delay_line import OWED_VIEW_MAX, DelayLine  # noqa: E402
from llr_output import LlrOutput  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DELAY_LINE_INPUTS = [
    ("rst_n", 1), ("core_reset_n", 1), ("symbol_valid", 1),
    ("z0_i", 12), ("z0_q", 12), ("zd_i", 12), ("zd_q", 12),
    ("s_axis_soft_tdata", 8), ("s_axis_soft_tvalid", 1),
    ("llr_accepted", 1), ("llr_next_index", 10), ("llr_pending", 5),
    ("llr_dropped", 1), ("llr_dropped_index", 10),
    ("code_aided_enable", 1), ("zero_run_limit", 10),
]

DELAY_LINE_OUTPUTS = [
    ("write_pointer", 10), ("s_axis_soft_tready", 1),
    ("pair_valid", 1), ("pair_soft", 8), ("pair_age", 10), ("pair_index", 10),
    ("pair_z0_i", 12), ("pair_z0_q", 12), ("pair_zd_i", 12), ("pair_zd_q", 12),
    ("code_aided_mode", 1), ("fallback_event", 1), ("late_event", 1),
    ("delay_drop_event", 1), ("owed_count", 11),
]

LLR_OUTPUT_INPUTS = [
    ("rst_n", 1), ("core_reset_n", 1), ("llr_valid", 1), ("llr", 6),
    ("m_axis_llr_tready", 1),
]

LLR_OUTPUT_OUTPUTS = [
    ("m_axis_llr_tdata", 6), ("m_axis_llr_tvalid", 1), ("llr_accepted", 1),
    ("llr_pending", 5), ("llr_next_index", 10), ("llr_dropped", 1),
    ("llr_dropped_index", 10),
]


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def pack(fields, values):
    word = 0
    for name, bits in fields:
        word = (word << bits) | (int(values[name]) & ((1 << bits) - 1))
    return word


def write_vectors(directory, name, fields, rows):
    digits = (sum(bits for _, bits in fields) + 3) // 4
    with open(os.path.join(directory, name), "w") as handle:
        for row in rows:
            handle.write(f"{pack(fields, row):0{digits}x}\n")


def write_cycles(directory, cycles):
    with open(os.path.join(directory, "cycles"), "w") as handle:
        handle.write(f"{cycles}\n")


# ----------------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------------

Phase = collections.namedtuple("Phase", [
    "name", "cycles", "symbol_rate", "detector_latency", "decoder_latency",
    "stall", "soft_gap", "zero_soft", "code_aided", "zero_run_limit",
    "extra_soft", "disable", "core_reset", "consistent", "stall_plan",
    "inject_drop",
])


def phase(name, cycles, **changes):
    base = dict(symbol_rate=0.9, detector_latency=120, decoder_latency=150,
                stall=None, soft_gap=0.05, zero_soft=None, code_aided=1,
                zero_run_limit=64, extra_soft=0.0, disable=None,
                core_reset=None, consistent=True, stall_plan=None,
                inject_drop=0.0)
    base.update(changes)
    return Phase(name, cycles, **base)


def schedule():
    phases = [
        phase("start", 300),
        phase("steady", 5000),
        phase("short_stalls", 4000, stall=(0.02, 4, 14)),
        phase("stall_20", 1500, stall=(0.004, 20, 21)),
        phase("stall_100", 3000, stall=(0.002, 60, 140)),
        phase("stall_600", 3000, stall=(0.0007, 600, 601)),
        phase("stall_3000", 6000, stall=(0.0004, 3000, 3001)),
        phase("recover", 2000),
    ]
    for latency in (384, 386, 387, 388, 389, 390, 392):
        phases.append(phase(f"round_trip_{latency}", 1400, symbol_rate=1.0,
                            detector_latency=120, decoder_latency=latency,
                            soft_gap=0.0))

    # Two dropped runs one entry apart, met by back-to-back soft symbols,
    # then the same with the line full, so that runs shrink from the front
    phases += [
        phase("adjacent_runs", 6000, symbol_rate=1.0, soft_gap=0.0,
              stall_plan=(adjacent_runs, 120, 200)),
        phase("adjacent_runs_full", 6000, symbol_rate=1.0, soft_gap=0.0,
              decoder_latency=391, stall_plan=(adjacent_runs, 120, 200)),
        phase("run_behind_long_stall", 6000, symbol_rate=1.0, soft_gap=0.0,
              stall_plan=(run_behind_long_stall, 200, 400)),
        phase("adjacent_recover", 1500),
    ]
    phases += [
        phase("zero_runs", 4000, zero_soft=(0.002, 4, 30), zero_run_limit=8),
        phase("zero_limit_off", 1500, zero_soft=(0.01, 20, 60), zero_run_limit=0),
        phase("code_aided_toggle", 3000, code_aided=None),
        phase("disable_held", 3000, disable=(0.002, 4, 30), stall=(0.01, 5, 40)),
        phase("disable_long", 2500, disable=(0.001, 200, 600)),
        phase("core_reset", 3000, core_reset=(0.001, 4, 20)),
        phase("near_write", 3000, symbol_rate=0.3, detector_latency=1,
              decoder_latency=0, soft_gap=0.0),
        phase("sparse", 3000, symbol_rate=0.05, detector_latency=30,
              decoder_latency=20),
        phase("stall_restart", 8000, stall=(0.0005, 1500, 4000),
              disable=(0.0003, 10, 40)),
        phase("injected_settle", 4500, consistent=False),
        phase("injected_start", 30, disable=(1.0, 20, 21), consistent=False),
        phase("injected_drops", 6000, symbol_rate=1.0, soft_gap=0.0, inject_drop=0.02,
              consistent=False),
        phase("extra_soft", 2000, extra_soft=0.01, consistent=False),
        phase("final_reset", 20, core_reset=(1.0, 12, 13), consistent=False),
        phase("after", 3000),
    ]

    # A decoder that holds more LLRs than OWED shows, with and without
    # restarts, so that the owed, discard and late counts pass 2,047
    phases += [
        phase("long_hold", 9000, symbol_rate=1.0, soft_gap=0.0, decoder_latency=3000),
        phase("long_hold_restart", 9000, symbol_rate=1.0, soft_gap=0.0, decoder_latency=2600,
              disable=(0.0004, 10, 40)),
        phase("long_hold_recover", 4000),
    ]
    return phases


# Soft symbols and drops that meet a run in the cycle after it became the
# head, each of which the vectors must hold
HEAD_CHANGE_CASES = [
    "soft_at_new_head_pop", "soft_at_new_head_shrink", "soft_at_new_head_push_into_empty",
    "soft_at_new_head_pop_then_push", "drop_at_new_head_shrink",
    "pop_while_new_head_extends",
]


def adjacent_runs(rnd):
    """Two dropped runs one written LLR apart.

    The FIFO fills in 16 cycles of stall. A single ready cycle then takes
    the head while the arriving LLR is still dropped, so the LLR after it
    is written, and the stall goes on for the second run.
    """
    first = rnd.randint(1, 4)
    second = rnd.randint(1, 3)
    return [0] * (15 + first) + [1] + [0] * second


def run_behind_long_stall(rnd):
    """A short run, a few LLRs taken, then a stall longer than the decoder's
    latency, so that the short run is skipped while the next one grows."""
    return [0] * rnd.randint(17, 30) + [1] * rnd.randint(2, 8) + [0] * rnd.randint(200, 300)


def soft_value(epoch, index, zero):
    if zero:
        return 0
    return ((index * 73 + epoch * 31 + 5) % 255) - 127


class Traffic:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.delay_line = DelayLine()
        self.llr_output = LlrOutput()
        self.delay_rows = []
        self.llr_rows = []
        self.checked = 0
        self.mismatched = 0
        self.events = collections.Counter()
        self.peaks = collections.Counter()

        self.cycle = 0
        self.epoch = 0
        self.symbols_written = 0
        self.detector = collections.deque()
        self.shadow_fifo = collections.deque()
        self.decoder = collections.deque()
        self.arrivals = {}
        self.stall_left = 0
        self.disable_left = 0
        self.core_reset_left = 0
        self.zero_left = 0
        self.code_aided = 1
        self.pending_soft = None
        self.ready_plan = collections.deque()
        self.plan_wait = 0
        self.head_change = None

    def draw(self, setting, counter):
        if setting is None or counter > 0:
            return counter
        probability, low, high = setting
        if self.random.random() < probability:
            return self.random.randint(low, high)
        return 0

    def run(self, phases):
        for item in phases:
            for _ in range(item.cycles):
                self.step(item)

    def step(self, item):
        rnd = self.random

        # Resets
        self.core_reset_left = self.draw(item.core_reset, self.core_reset_left)
        self.disable_left = self.draw(item.disable, self.disable_left)
        core_reset_n = 0 if self.core_reset_left > 0 or self.cycle < 6 else 1
        rst_n = 0 if (not core_reset_n or self.disable_left > 0 or self.cycle < 10) else 1
        if self.core_reset_left > 0:
            self.core_reset_left -= 1
        if self.disable_left > 0:
            self.disable_left -= 1

        resets = {"rst_n": rst_n, "core_reset_n": core_reset_n}
        self.delay_line.apply_resets(resets)
        self.llr_output.apply_resets(resets)
        if not rst_n:
            if self.symbols_written or self.detector:
                self.epoch += 1
            self.symbols_written = 0
            self.detector.clear()
            held = list(self.shadow_fifo)[:1] if self.llr_output.out_valid else []
            self.shadow_fifo = collections.deque(held)
        if not core_reset_n:
            self.decoder.clear()
            self.shadow_fifo.clear()
            self.pending_soft = None

        llr_out = self.llr_output.outputs()
        delay_out = self.delay_line.outputs()

        # Configuration
        if item.code_aided is None:
            if rnd.random() < 0.002:
                self.code_aided ^= 1
        else:
            self.code_aided = item.code_aided

        # Front end
        symbol_valid = 1 if rst_n and rnd.random() < item.symbol_rate else 0
        z = [rnd.randint(-2048, 2047) for _ in range(4)]
        if symbol_valid:
            index = self.symbols_written & 0x3FF
            self.symbols_written += 1
            self.detector.append((self.cycle + item.detector_latency, index))

        # Detector stand-in
        llr_valid = 0
        llr = 0
        if rst_n and self.detector and self.detector[0][0] <= self.cycle:
            _, index = self.detector.popleft()
            llr_valid = 1
            llr = rnd.randint(0, 63)
            full = self.llr_output.count + self.llr_output.out_valid == 16
            if not full:
                self.shadow_fifo.append((self.epoch, index))

        # Decoder stand-in
        self.stall_left = self.draw(item.stall, self.stall_left)
        tready = 0 if self.stall_left > 0 else 1
        if self.stall_left > 0:
            self.stall_left -= 1
        tready &= self.run_pair_ready(item)
        if not core_reset_n:
            tready = 0
        if llr_out["m_axis_llr_tvalid"] and tready:
            epoch, index = self.shadow_fifo.popleft()
            self.zero_left = self.draw(item.zero_soft, self.zero_left)
            zero = self.zero_left > 0
            if self.zero_left > 0:
                self.zero_left -= 1
            value = soft_value(epoch, index, zero)
            self.decoder.append((self.cycle + item.decoder_latency, value, (epoch, index)))

        soft_valid = 0
        soft_data = 0
        if core_reset_n:
            if self.pending_soft is None:
                if self.decoder and self.decoder[0][0] <= self.cycle and rnd.random() >= item.soft_gap:
                    self.pending_soft = self.decoder.popleft()[1:]
                elif rnd.random() < item.extra_soft:
                    self.pending_soft = (rnd.randint(-127, 127), None)
            if self.pending_soft is not None:
                soft_valid = 1
                soft_data = self.pending_soft[0] & 0xFF
                if delay_out["s_axis_soft_tready"]:
                    self.arrivals[self.cycle] = self.pending_soft[1]
                    self.pending_soft = None

        # A pair leaves four cycles after its soft symbol was accepted, and
        # must carry the entry of the LLR that the soft symbol answers
        if delay_out["pair_valid"] and item.consistent:
            self.checked += 1
            if self.arrivals.get(self.cycle - 4) != (self.epoch, delay_out["pair_index"]):
                self.mismatched += 1
        self.arrivals.pop(self.cycle - 4, None)
        for name in ("fallback_event", "late_event", "delay_drop_event"):
            self.events[name] += delay_out[name]
        self.events["llr_dropped"] += llr_out["llr_dropped"]
        for name, value in (("owed_peak", self.delay_line.owed),
                            ("discard_peak", self.delay_line.discard),
                            ("late_peak", self.delay_line.late_discard)):
            self.peaks[name] = max(self.peaks[name], value)
        self.events["pairs"] += delay_out["pair_valid"]
        if delay_out["pair_valid"] and delay_out["pair_age"] == 512:
            self.events["age_512"] += 1

        # Drops at the read pointer and at the ends of the queued runs,
        # against the protocol, so that runs become the head in every way
        dropped = llr_out["llr_dropped"]
        dropped_index = llr_out["llr_dropped_index"]
        chance = max(item.inject_drop, self.skip_chance(), self.second_run_chance())
        if not dropped and item.inject_drop and rnd.random() < chance:
            dropped = 1
            dropped_index = self.injected_index()

        self.count_head_changes(delay_out, symbol_valid)

        # Records
        llr_in = {"rst_n": rst_n, "core_reset_n": core_reset_n,
                  "llr_valid": llr_valid, "llr": llr, "m_axis_llr_tready": tready}
        delay_in = {
            "rst_n": rst_n, "core_reset_n": core_reset_n,
            "symbol_valid": symbol_valid,
            "z0_i": z[0], "z0_q": z[1], "zd_i": z[2], "zd_q": z[3],
            "s_axis_soft_tdata": soft_data, "s_axis_soft_tvalid": soft_valid,
            "llr_accepted": llr_out["llr_accepted"],
            "llr_next_index": llr_out["llr_next_index"],
            "llr_pending": llr_out["llr_pending"],
            "llr_dropped": dropped,
            "llr_dropped_index": dropped_index,
            "code_aided_enable": self.code_aided,
            "zero_run_limit": item.zero_run_limit,
        }
        self.llr_rows.append((llr_in, llr_out))
        self.delay_rows.append((delay_in, delay_out))

        before = self.queue_state()
        line = self.delay_line
        tail = (line.run_head + line.run_count - 1) % 4
        extending = dropped and line.run_count == 2 and dropped_index == line.run_end[tail]
        self.llr_output.clock(llr_in)
        self.delay_line.clock(delay_in)
        self.head_change = self.classify_head_change(before, self.queue_state())
        if self.head_change == "pop" and extending:
            self.events["pop_while_new_head_extends"] += 1
        self.cycle += 1

    # ------------------------------------------------------------------------
    # Run pairs
    # ------------------------------------------------------------------------

    def run_pair_ready(self, item):
        """Decoder ready from the phase's stall plan, between waits."""
        if item.stall_plan is None:
            self.ready_plan.clear()
            return 1
        plan, wait_low, wait_high = item.stall_plan
        if not self.ready_plan:
            if self.plan_wait > 0:
                self.plan_wait -= 1
                return 1
            self.ready_plan.extend(plan(self.random))
            self.plan_wait = self.random.randint(wait_low, wait_high)
        return self.ready_plan.popleft()

    def skip_chance(self):
        line = self.delay_line
        head = line.run_head
        if line.run_count in (1, 2) and line.soft_valid and line.read_pointer == line.run_start[head]:
            return 0.5
        return 0.0

    def second_run_chance(self):
        line = self.delay_line
        if line.run_count == 1 and line.read_pointer != line.run_start[line.run_head]:
            return 0.2
        return 0.0

    def injected_index(self):
        line = self.delay_line
        pointer = line.read_pointer
        if not line.run_count:
            # At the pointer, after the waiting soft symbol moves it on, or
            # a little ahead of it
            here = pointer + 1 if line.soft_valid else pointer
            choices = [here, pointer + self.random.randint(2, 6)]
        else:
            head = line.run_head
            tail = (head + line.run_count - 1) % 4
            tail_end = line.run_end[tail]
            choices = [line.run_end[head] + 1, tail_end, tail_end + self.random.randint(1, 4)]
            # The waiting soft symbol skips the head run: a run pushed behind
            # a single one, or the following run extended as it becomes the head
            if self.skip_chance():
                choices = [line.run_end[head] + 1] if line.run_count == 1 else [tail_end]
            elif self.second_run_chance():
                choices = [tail_end + self.random.randint(1, 4)]
            elif line.run_count >= 3:
                choices = [tail_end]
        return self.random.choice(choices) & 0x3FF

    # ------------------------------------------------------------------------
    # Coverage of head changes
    # ------------------------------------------------------------------------

    def queue_state(self):
        line = self.delay_line
        return (line.run_count, line.run_head, line.run_start[line.run_head])

    @staticmethod
    def classify_head_change(before, after):
        count, head, start = before
        count_after, head_after, start_after = after
        if count_after == 0:
            return None
        if count == 0:
            return "push_into_empty"
        if head_after != head:
            return "pop_then_push" if count == 1 else "pop"
        if start_after != start:
            return "shrink"
        return None

    def count_head_changes(self, delay_out, symbol_valid):
        """Soft symbols and full-line drops at a run that became the head
        in the previous cycle."""
        line = self.delay_line
        if self.head_change is None or not line.run_count:
            return
        if line.read_pointer != line.run_start[line.run_head]:
            return
        full = (line.write_pointer ^ line.read_pointer) == 512
        if line.soft_valid and not line.restart_pending and line.discard == 0 and line.late_discard == 0:
            self.events["soft_at_new_head_" + self.head_change] += 1
        elif symbol_valid and full:
            self.events["drop_at_new_head_" + self.head_change] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "delay_line"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="comma-separated phases to run after the start phase")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    phases = schedule()
    if args.only:
        names = args.only.split(",")
        unknown = set(names) - {item.name for item in phases}
        if unknown:
            parser.error("no phase " + ", ".join(sorted(unknown)))
        phases = [item for item in phases if item.name == "start" or item.name in names]

    traffic = Traffic(args.seed)
    traffic.run(phases)
    write_vectors(args.out, "stimulus.hex", DELAY_LINE_INPUTS, [row[0] for row in traffic.delay_rows])
    write_vectors(args.out, "expected.hex", DELAY_LINE_OUTPUTS, [row[1] for row in traffic.delay_rows])
    write_cycles(args.out, len(traffic.delay_rows))

    summary = dict(traffic.events)
    summary["checked"] = traffic.checked
    summary["mismatched"] = traffic.mismatched
    print(f"delay_line vectors: {len(traffic.delay_rows)} cycles in {args.out}")
    print("  " + ", ".join(f"{name} {value}" for name, value in sorted(summary.items())))
    status = 0
    if traffic.mismatched:
        print("FAIL: pairs whose soft symbol belongs to another entry")
        status = 1
    for name in HEAD_CHANGE_CASES:
        if not args.only and not summary.get(name):
            print(f"FAIL: no cycle with {name.replace('_', ' ')}")
            status = 1
    print("  " + ", ".join(f"{name} {value}" for name, value in sorted(traffic.peaks.items())))
    for name in ("owed_peak", "discard_peak", "late_peak"):
        if not args.only and traffic.peaks[name] <= OWED_VIEW_MAX:
            print(f"FAIL: {name.replace('_', ' ')} {traffic.peaks[name]} within the 11-bit view")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

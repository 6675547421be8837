#!/usr/bin/env python3
# ============================================================================
# vectors_carrier_timing_recovery.py  Unit vectors and bench run
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

from carrier_timing_recovery import CarrierTimingRecovery

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "recovery")

INPUTS = [
    "rst_n", "symbol_valid", "symbol_index",
    "z0_i", "z0_q", "z1_i", "z1_q", "zd_i", "zd_q",
    "decision_valid", "decision",
    "pair_valid", "pair_soft", "pair_age", "pair_index",
    "pair_z0_i", "pair_z0_q", "pair_zd_i", "pair_zd_q",
    "code_aided_mode",
    "carrier_tentative_gains", "carrier_code_aided_gains",
    "timing_tentative_gains", "timing_code_aided_gains",
    "carrier_shifts", "timing_shifts", "lock_config", "control_enable",
]

OUTPUTS = [
    "detector_valid", "detector_y0", "detector_w1_q",
    "timing_frequency", "timing_adjust", "timing_adjust_valid",
    "carrier_frequency", "carrier_lock", "timing_lock", "lock_lost_event",
]

RTL = [
    "rtl/swordfish_tables_pkg.sv", "rtl/clock_gate.sv", "tb/models/sg13g2_slgcp_1.v",
    "rtl/sine_table.sv", "rtl/prefix_adder.sv", "rtl/carrier_nco.sv", "rtl/rotation_term.sv", "rtl/soft_product.sv", "rtl/derotator.sv",
    "rtl/code_aided_derotator.sv", "rtl/error_detector.sv", "rtl/loop_filter.sv",
    "rtl/lock_detector.sv", "rtl/carrier_timing_recovery.sv",
    "tb/unit/carrier_timing_recovery_tb.sv",
]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def gains(rng):
    kind = rng.random()
    if kind < 0.3:
        return rng.getrandbits(32)
    if kind < 0.8:
        return (rng.randrange(0, 256) << 16) | rng.randrange(0, 4096)
    return rng.choice([0, 0x0010_0400, 0x0001_0040, 0xFFFF_FFFF])


def shifts(rng):
    if rng.random() < 0.3:
        return rng.getrandbits(32)
    fields = [rng.randrange(0, 16) for _ in range(4)]
    return fields[0] | fields[1] << 8 | fields[2] << 16 | fields[3] << 24


def lock_config(rng):
    carrier = rng.choice([0, 0, 1, 4, 30, 300, rng.getrandbits(12)])
    timing = rng.choice([0, 256, 512, 1024, 2048, rng.getrandbits(12)])
    return carrier | timing << 16


def sample(rng, level):
    return max(-2048, min(2047, int(rng.gauss(0.0, level))))


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.index = 0
        self.decisions = [0] * 6
        self.enable = 1
        self.config = {}
        self.new_segment()

    def new_segment(self):
        rng = self.rng
        self.remaining = rng.randrange(300, 3000)
        self.symbol_rate = rng.choice([1.0, 1.0, 0.9, 0.5, 0.1])
        self.pair_rate = rng.choice([0.0, 0.3, 0.9, 1.0])
        self.level = rng.choice([0.0, 30.0, 300.0, 900.0, 4000.0])
        self.mode = rng.random() < 0.5
        self.mode_toggle = rng.choice([0.0, 0.0, 0.01, 0.2])
        self.reset_cycles = rng.choice([0] * 12 + [1, 4])
        self.config = {
            "carrier_tentative_gains": gains(rng),
            "carrier_code_aided_gains": gains(rng),
            "timing_tentative_gains": gains(rng),
            "timing_code_aided_gains": gains(rng),
            "carrier_shifts": shifts(rng),
            "timing_shifts": shifts(rng),
            "lock_config": lock_config(rng),
        }

        # Silent segments meet both lock thresholds exactly
        if self.level == 0.0:
            self.remaining += 600
            self.config["lock_config"] = rng.choice([0, 0x0001_0000])

    def next(self):
        rng = self.rng
        if self.remaining == 0:
            self.new_segment()
        self.remaining -= 1

        x = {"rst_n": 1}
        if self.reset_cycles:
            self.reset_cycles -= 1
            x["rst_n"] = 0

        # Front end symbols
        valid = int(rng.random() < self.symbol_rate)
        x["symbol_valid"] = valid
        x["symbol_index"] = self.index
        for name in ("z0_i", "z0_q", "z1_i", "z1_q", "zd_i", "zd_q"):
            x[name] = sample(rng, self.level)
        if valid:
            self.index = (self.index + 1) & 0x3FF

        # Decisions six cycles behind the symbol, as the detector sends them
        self.decisions = [valid] + self.decisions[:-1]
        x["decision_valid"] = self.decisions[-1] if rng.random() < 0.98 else rng.getrandbits(1)
        x["decision"] = rng.getrandbits(1)

        # Pairs
        x["pair_valid"] = int(rng.random() < self.pair_rate)
        x["pair_soft"] = rng.choice([0, 127, -128, rng.randrange(-128, 128), rng.randrange(-128, 128)])
        x["pair_age"] = rng.choice([1, 512, rng.randrange(1, 513), rng.randrange(1, 513)])
        x["pair_index"] = rng.getrandbits(10)
        for name in ("pair_z0_i", "pair_z0_q", "pair_zd_i", "pair_zd_q"):
            x[name] = sample(rng, self.level)

        # Mode and configuration, with single-cycle changes now and then
        if rng.random() < self.mode_toggle:
            self.mode = not self.mode
        x["code_aided_mode"] = int(self.mode)
        if rng.random() < 0.002:
            name = rng.choice(list(self.config))
            self.config[name] = rng.getrandbits(32)
        x.update(self.config)

        # ENABLE low for a few cycles now and then, window ends included
        if self.enable == 1 and rng.random() < 0.003:
            self.enable = -rng.randrange(1, 300)
        elif self.enable < 0:
            self.enable += 1
            if self.enable == 0:
                self.enable = 1
        x["control_enable"] = int(self.enable > 0)
        return x


# ----------------------------------------------------------------------------
# Mode switches
# ----------------------------------------------------------------------------

# The vectors open with a fixed sequence of mode changes. The mode rises two
# cycles before the pair that set it reaches the pair register and falls in
# the cycle after a fallback cause, as the delay line drives it. Decisions
# and pairs are placed on both sides of each change, including the cycle in
# which the port has changed and the registered copy has not. From cycle 220
# the two sources alternate, so that every short pulse of the mode shows.
# The code-aided ki changes in cycle GAIN_WRITE, while pairs run in code-aided
# mode, so that the pairs of cycles GAIN_WRITE - 8 and GAIN_WRITE - 7 take
# D * ki with the old ki and their loop filter step with the new one.
MODE_CYCLES = 400
SWITCH_RISE = 60
SWITCH_PAIR = 62
FALLBACK = 140
PAIR_TO_ERROR = 9
GAIN_WRITE = 100
GAIN_BEFORE = 0x000C_1800
GAIN_AFTER = 0x0093_1800


def mode_switch_stimulus(seed):
    rng = random.Random(seed)
    code_aided = set(range(SWITCH_RISE, FALLBACK)) | {250} | set(range(270, 280)) | set(range(281, 301))
    decisions = set(range(10, 81)) | {FALLBACK - 1, FALLBACK} | set(range(165, 200)) | set(range(220, 321, 2))
    pairs = (set(range(SWITCH_PAIR, 151)) - {FALLBACK - PAIR_TO_ERROR}) | set(range(220, 321, 2))
    sequence = []
    for cycle in range(MODE_CYCLES):
        x = {
            "rst_n": int(cycle >= 4),
            "symbol_valid": int(cycle >= 4),
            "symbol_index": max(cycle - 4, 0) & 0x3FF,
            "decision_valid": int(cycle in decisions),
            "decision": rng.getrandbits(1),
            "pair_valid": int(cycle in pairs),
            "pair_soft": rng.choice([-128, 127, rng.randrange(1, 128)]),
            "pair_age": rng.randrange(1, 513),
            "pair_index": rng.getrandbits(10),
            "code_aided_mode": int(cycle in code_aided),
            "carrier_tentative_gains": 0x000C_1800,
            "carrier_code_aided_gains": GAIN_AFTER if cycle >= GAIN_WRITE else GAIN_BEFORE,
            "timing_tentative_gains": 0x0017_9000,
            "timing_code_aided_gains": 0x0017_9000,
            "carrier_shifts": 0,
            "timing_shifts": 0,
            "lock_config": 0x00C8_0080,
            "control_enable": 1,
        }
        for name in ("z0_i", "z0_q", "z1_i", "z1_q", "zd_i", "zd_q",
                     "pair_z0_i", "pair_z0_q", "pair_zd_i", "pair_zd_q"):
            x[name] = sample(rng, 300.0)
        sequence.append(x)
    return sequence


def check_mode_rule(sequence, outputs):
    """An error reaches the filters when its source matches the registered
    mode in the cycle in which it leaves the error detector. A tentative error
    leaves one cycle after its decision, a code-aided one nine cycles after
    its pair, and its correction is valid three cycles later."""
    failures = []
    dropped = 0
    for cycle in range(12, len(sequence) - 3):
        mode = sequence[cycle - 1]["code_aided_mode"]
        code_aided = sequence[cycle - PAIR_TO_ERROR]["pair_valid"]
        tentative = sequence[cycle - 1]["decision_valid"]
        accepted = code_aided if mode else tentative
        dropped += (tentative if mode else code_aided)
        if outputs[cycle + 3]["timing_adjust_valid"] != accepted:
            failures.append(cycle)
    switching_pair = outputs[SWITCH_PAIR + PAIR_TO_ERROR + 3]["timing_adjust_valid"]
    return failures, dropped, switching_pair


# ----------------------------------------------------------------------------
# Vector file and bench
# ----------------------------------------------------------------------------

def write_vectors(path, cycles, seed):
    model = CarrierTimingRecovery()
    stimulus = Stimulus(seed)
    sequence = mode_switch_stimulus(seed)
    mode_outputs = []
    counts = {"adjust": 0, "lock_changes": 0, "saturated": 0, "lock_lost": 0, "disabled_losses": 0}
    previous_lock = (0, 0)
    with open(path, "w") as handle:
        handle.write("%08x\n" % cycles)
        for cycle in range(cycles):
            x = sequence[cycle] if cycle < len(sequence) else stimulus.next()
            if not x["rst_n"]:
                model.reset()
            y = model.outputs()
            y["lock_lost_event"] = model.lock_lost_event(x["lock_config"], x["control_enable"])
            counts["lock_lost"] += y["lock_lost_event"]
            counts["disabled_losses"] += model.lock_lost_event(x["lock_config"], 1) and not x["control_enable"]
            if cycle < len(sequence):
                mode_outputs.append(y)
            model.clock(x)
            words = [x[name] & 0xFFFFFFFF for name in INPUTS]
            words += [y[name] & 0xFFFFFFFF for name in OUTPUTS]
            handle.write(" ".join("%08x" % w for w in words) + "\n")
            counts["adjust"] += y["timing_adjust_valid"]
            lock = (y["carrier_lock"], y["timing_lock"])
            counts["lock_changes"] += lock != previous_lock
            previous_lock = lock
            counts["saturated"] += abs(y["carrier_frequency"]) >= 0x7FFF_FFFF
    counts["mode"] = check_mode_rule(sequence, mode_outputs)
    return counts


def run_bench(vectors):
    obj = os.path.join(BUILD, "obj")
    command = [
        "verilator", "--binary", "-j", "2", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-LATCH", "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM",
        "--top-module", "carrier_timing_recovery_tb", "-Mdir", obj,
        "-o", "carrier_timing_recovery_tb",
    ] + [os.path.join(ROOT, f) for f in RTL]
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode:
        sys.stderr.write(build.stderr)
        return build.returncode
    result = subprocess.run([os.path.join(obj, "carrier_timing_recovery_tb"), "+vectors=" + vectors],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    if result.returncode == 0 and "PASS carrier_timing_recovery" not in result.stdout:
        sys.stderr.write("FAIL carrier_timing_recovery: no PASS line\n")
        return 1
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors-only", action="store_true")
    args = parser.parse_args()

    if args.cycles < MODE_CYCLES:
        parser.error("--cycles must be at least %d" % MODE_CYCLES)
    os.makedirs(BUILD, exist_ok=True)
    vectors = os.path.join(BUILD, "carrier_timing_recovery_%d.hex" % args.seed)
    counts = write_vectors(vectors, args.cycles, args.seed)
    print("vectors %s: %d cycles, %d corrections, %d lock changes, %d cycles with f_c saturated"
          % (vectors, args.cycles, counts["adjust"], counts["lock_changes"], counts["saturated"]))
    print("lock losses: %d events, %d more held off by ENABLE low" % (
        counts["lock_lost"], counts["disabled_losses"]))
    failures, dropped, switching_pair = counts["mode"]
    print("mode switches: switching pair %s, %d errors of the other source dropped, %d cycles against the rule"
          % ("counted" if switching_pair else "lost", dropped, len(failures)))
    if failures or not switching_pair:
        return 1
    if args.vectors_only:
        return 0
    return run_bench(vectors)


if __name__ == "__main__":
    sys.exit(main())

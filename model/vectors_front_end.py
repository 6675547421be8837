#!/usr/bin/env python3
# ============================================================================
# vectors_front_end.py  Front-end unit test vectors and bench runner
# ============================================================================

import argparse
import math
import os
import random
import subprocess
import sys

import numpy as np

import gmsk
import tables
from front_end import FrontEnd

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "front_end")
CYCLES = 24000
SPANS = (3, 4, 5)

RTL = [
    "rtl/swordfish_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/constant_multiplier.sv",
    "rtl/sample_input.sv",
    "rtl/prefix_adder.sv",
    "rtl/timing_nco.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/interpolant_window.sv",
    "rtl/matched_filter_c0.sv",
    "rtl/matched_filter_c1.sv",
    "rtl/derivative_filter.sv",
    "rtl/front_end.sv",
    "tb/models/sg13g2_slgcp_1.v",
    "tb/unit/front_end_tb.sv",
]


# ----------------------------------------------------------------------------
# Sample sources
# ----------------------------------------------------------------------------

def gmsk_samples(count, seed, delay, ebn0_db, amplitude=gmsk.AMPLITUDE, frequency=0.0):
    rng = np.random.default_rng(seed)
    symbols = list(rng.choice([-1, 1], count // 2 + 8))
    in_phase, quadrature = gmsk.modulate(symbols, delay=delay, carrier_phase=float(rng.uniform(0, 2 * math.pi)),
                                         frequency=frequency, ebn0_db=ebn0_db, amplitude=amplitude,
                                         samples=count, rng=rng)
    return list(zip(in_phase, quadrature))


def random_samples(count, rng):
    # Full-scale samples drive the interpolator and filters into saturation
    return [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(count)]


def pack(first, second):
    word = first[0] & 0x3FF
    word |= (first[1] & 0x3FF) << 10
    word |= (second[0] & 0x3FF) << 20
    word |= (second[1] & 0x3FF) << 30
    return word


# ----------------------------------------------------------------------------
# Stimulus plan
# ----------------------------------------------------------------------------

class Plan:
    """Per-cycle stimulus in phases, each stressing one part of the unit."""

    def __init__(self, seed, cycles):
        self.rng = random.Random(seed)
        self.cycles = cycles
        self.hold_left = 0
        self.reset_left = 0
        self.frequency = 0
        self.jitter = 0

    def phase(self, t):
        fraction = t / self.cycles
        if t < 6:
            return "reset"
        if fraction < 0.2:
            return "full_rate"
        if fraction < 0.27:
            return "drift"
        if fraction < 0.45:
            return "gaps"
        if fraction < 0.55:
            return "fast_timing"
        if fraction < 0.62:
            return "saturation"
        if fraction < 0.70:
            return "pending_limits"
        return "mixed"

    def inputs(self, t):
        rng = self.rng
        phase = self.phase(t)
        result = {"rst_n": 1, "s_axis_sample_tvalid": 1, "hold": 0,
                  "timing_frequency": self.frequency & 0xFFFFFFFF,
                  "timing_adjust": rng.getrandbits(32), "timing_adjust_valid": 0}

        if phase == "reset":
            result["rst_n"] = 0
            return phase, result

        # Resets in mid-traffic
        if phase in ("gaps", "mixed") and self.reset_left == 0 and rng.random() < 0.0015:
            self.reset_left = rng.randint(1, 4)
        if self.reset_left:
            self.reset_left -= 1
            result["rst_n"] = 0

        if phase == "full_rate":
            # Loop noise about a sample boundary: each correction is undone
            # by the next, so the sampling instant jitters without drifting
            self.frequency = 0
            if t % 2 == 0:
                self.jitter = rng.randint(1 << 20, 1 << 27)
                result["timing_adjust"] = -self.jitter & 0xFFFFFFFF
            else:
                result["timing_adjust"] = self.jitter
            result["timing_adjust_valid"] = 1

        elif phase == "drift":
            # A symbol rate above one a cycle fills the buffer
            self.frequency = -(1 << 26)

        elif phase in ("gaps", "mixed"):
            result["s_axis_sample_tvalid"] = 1 if rng.random() < 0.75 else 0
            if self.hold_left == 0 and rng.random() < 0.01:
                self.hold_left = rng.randint(1, 40)
            if rng.random() < 0.01:
                self.frequency = rng.randint(-(1 << 28), 1 << 28)
            if rng.random() < 0.5:
                result["timing_adjust_valid"] = 1
                result["timing_adjust"] = rng.randint(-(1 << 30), 1 << 30) & 0xFFFFFFFF
            if phase == "mixed" and rng.random() < 0.05:
                result["timing_adjust"] = rng.getrandbits(32)

        elif phase == "fast_timing":
            # Large integrator values give steps of one and three samples and
            # fill the buffer
            if rng.random() < 0.02:
                self.frequency = rng.choice([-1, 1]) * rng.randint(1 << 29, (1 << 31) - 1)
            if rng.random() < 0.3:
                result["timing_adjust_valid"] = 1
                result["timing_adjust"] = rng.getrandbits(32)

        elif phase == "saturation":
            self.frequency = 0

        elif phase == "pending_limits":
            # Corrections pile up behind holds until the pending sum saturates
            if self.hold_left == 0 and rng.random() < 0.03:
                self.hold_left = rng.randint(4, 30)
            result["timing_adjust_valid"] = 1 if rng.random() < 0.9 else 0
            sign = 1 if (t // 200) % 2 == 0 else -1
            magnitude = rng.randint(1 << 29, (1 << 31) - 1)
            result["timing_adjust"] = (sign * magnitude) & 0xFFFFFFFF
            self.frequency = rng.randint(-(1 << 30), 1 << 30) if rng.random() < 0.05 else self.frequency

        if self.hold_left:
            self.hold_left -= 1
            result["hold"] = 1

        result["timing_frequency"] = self.frequency & 0xFFFFFFFF
        return phase, result


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

OUTPUT_NAMES = ("z0_i", "z0_q", "z1_i", "z1_q", "zd_i", "zd_q")


def build_case(span, seed, cycles):
    rng = random.Random(seed)
    stream = gmsk_samples(2 * cycles, seed, delay=0.0, ebn0_db=10.0)
    stream += gmsk_samples(2 * cycles, seed + 1, delay=0.37, ebn0_db=6.0, amplitude=470.0, frequency=2e-3)
    saturating = random_samples(2 * cycles, rng)

    model = FrontEnd(span)
    plan = Plan(seed, cycles)
    stimulus = []
    expected = []
    pointer = 0
    random_pointer = 0
    stats = {"issues": [0, 0, 0, 0], "ready_low_running": 0, "full_rate_ready_low": 0,
             "pending_saturated": 0, "symbols": 0, "interpolant_saturated": 0, "resets": 0}

    for t in range(cycles):
        phase, inputs = plan.inputs(t)

        if phase == "saturation":
            first, second = saturating[random_pointer], saturating[random_pointer + 1]
        else:
            first, second = stream[pointer], stream[pointer + 1]
        inputs["s_axis_sample_tdata"] = pack(first, second) if inputs["s_axis_sample_tvalid"] else rng.getrandbits(40)

        if not inputs["rst_n"]:
            model.reset()
            stats["resets"] += 1
        outputs = model.outputs()
        ready = model.comb(inputs)["s_axis_sample_tready"]

        # Coverage
        if model.running and not inputs["hold"] and len(model.samples) >= 5:
            stats["issues"][model._advance()[0]] += 1
        if model.running and not inputs["hold"] and not ready:
            stats["ready_low_running"] += 1
            if phase == "full_rate" and t > 40:
                stats["full_rate_ready_low"] += 1
        if abs(model.pending) == (1 << 31) or model.pending == (1 << 31) - 1:
            stats["pending_saturated"] += 1
        if outputs["symbol_valid"]:
            stats["symbols"] += 1
        if model.interpolants is not None:
            if any(abs(value) > 2047 for pair in model.interpolants for value in pair):
                stats["interpolant_saturated"] += 1

        stimulus.append(inputs)
        expected.append((ready, outputs))

        if inputs["rst_n"] and inputs["s_axis_sample_tvalid"] and ready:
            if phase == "saturation":
                random_pointer += 2
            else:
                pointer += 2
        model.clock(inputs)

    return stimulus, expected, stats


def stimulus_word(inputs):
    word = inputs["timing_adjust_valid"]
    word |= (inputs["timing_adjust"] & 0xFFFFFFFF) << 1
    word |= (inputs["timing_frequency"] & 0xFFFFFFFF) << 33
    word |= inputs["hold"] << 65
    word |= (inputs["s_axis_sample_tdata"] & ((1 << 40) - 1)) << 66
    word |= inputs["s_axis_sample_tvalid"] << 106
    word |= inputs["rst_n"] << 107
    return word


def expected_word(ready, outputs):
    word = 0
    for k, name in enumerate(reversed(OUTPUT_NAMES)):
        word |= (outputs[name] & 0xFFF) << (12 * k)
    word |= outputs["symbol_valid"] << 72
    word |= ready << 73
    return word


def write_case(directory, stimulus, expected):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        handle.write("// generated by model/vectors_front_end.py\n")
        for inputs in stimulus:
            handle.write("%028x\n" % stimulus_word(inputs))
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.write("// generated by model/vectors_front_end.py\n")
        for ready, outputs in expected:
            handle.write("%020x\n" % expected_word(ready, outputs))
    with open(os.path.join(directory, "length.hex"), "w") as handle:
        handle.write("// generated by model/vectors_front_end.py\n")
        handle.write("%08x\n" % len(stimulus))


# ----------------------------------------------------------------------------
# Sampling instant at every span
# ----------------------------------------------------------------------------

def instant_outputs(span, stream, cycles):
    """z0 and zd of each symbol at full rate with the timing held still."""
    model = FrontEnd(span)
    inputs = {"hold": 0, "timing_frequency": 0, "timing_adjust": 0, "timing_adjust_valid": 0,
              "s_axis_sample_tvalid": 1}
    pointer = 0
    symbols = []
    for _ in range(cycles):
        outputs = model.outputs()
        if outputs["symbol_valid"]:
            symbols.append(tuple(outputs[name] for name in ("z0_i", "z0_q", "zd_i", "zd_q")))
        inputs["s_axis_sample_tdata"] = pack(stream[pointer], stream[pointer + 1])
        if model.comb(inputs)["s_axis_sample_tready"]:
            pointer += 2
        model.clock(inputs)
    return symbols


def check_instant(seed, cycles=2000, settle=16):
    """Every span must sample at the instant that span 4 samples at.

    A span leaves out or adds outer taps only, so its z0 and zd may differ
    from span 4's by no more than those taps can give. The comparison
    allows for the symbols by which a wider window delays its outputs.
    """
    stream = gmsk_samples(2 * cycles + 16, seed, delay=0.5, ebn0_db=30.0)
    reference = instant_outputs(4, stream, cycles)
    failures = 0
    for span in SPANS:
        symbols = instant_outputs(span, stream, cycles)
        lag = (FrontEnd(span).centre - FrontEnd(4).centre) // 2
        bounds = []
        for table, shift in ((tables.P0, tables.SHIFT0), (tables.PD, tables.SHIFTD)):
            outer = sum(abs(table[j]) for j in range(11) if min(span, 4) < abs(j - 5) <= max(span, 4))
            bounds.append((outer * 2048 >> shift) + 1)
        worst = [0, 0]
        for k in range(settle, min(len(reference), len(symbols) - lag)):
            for index in range(4):
                worst[index // 2] = max(worst[index // 2], abs(symbols[k + lag][index] - reference[k][index]))
        passed = worst[0] <= bounds[0] and worst[1] <= bounds[1]
        failures += not passed
        print("span %d: sampling instant against span 4, z0 within %d (limit %d), zd within %d (limit %d)  %s"
              % (span, worst[0], bounds[0], worst[1], bounds[1], "PASS" if passed else "FAIL"))
    return failures


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def run_bench(span, directory):
    objects = os.path.join(BUILD, "obj_span%d" % span)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "front_end_tb", "-GMF0_SPAN=%d" % span, "-Mdir", objects, "-o", "front_end_tb"]
    command += [os.path.join(ROOT, name) for name in RTL]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(objects, "front_end_tb"), "+vectors=%s" % directory],
                            check=False, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("-")]
    for line in lines:
        print("  " + line)
    return any(line.startswith("PASS") for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="store_true", help="build and run the bench after writing the vectors")
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    failures = check_instant(arguments.seed)
    for span in SPANS:
        directory = os.path.join(BUILD, "vectors", "span%d" % span)
        stimulus, expected, stats = build_case(span, arguments.seed + span, arguments.cycles)
        write_case(directory, stimulus, expected)
        print("span %d: %d cycles, %d symbols, steps of 1/2/3 samples %d/%d/%d, ready low %d "
              "(%d at full rate), pending saturated %d cycles, saturated interpolant pairs %d, reset cycles %d"
              % (span, arguments.cycles, stats["symbols"], stats["issues"][1], stats["issues"][2],
                 stats["issues"][3], stats["ready_low_running"], stats["full_rate_ready_low"],
                 stats["pending_saturated"], stats["interpolant_saturated"], stats["resets"]))
        if arguments.run and not run_bench(span, directory):
            failures += 1

    if arguments.run:
        print("%d passed, %d failed" % (2 * len(SPANS) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

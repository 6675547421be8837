#!/usr/bin/env python3
# ============================================================================
# vectors_detector.py  Detector vectors and Verilator bench run
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from detector import Detector

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "detector")

RTL_FILES = [
    "rtl/detector.sv",
    "rtl/flush_controller.sv",
    "rtl/prefix_adder.sv",
    "rtl/branch_metric.sv",
    "rtl/add_compare_select.sv",
    "rtl/best_state.sv",
    "rtl/traceback.sv",
    "rtl/traceback_engine.sv",
    "rtl/reversal_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "tb/models/sg13g2_slgcp_1.v",
]

SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def pack_isi(isi1, isi2):
    return (isi1 & 0xFFF) | ((isi2 & 0xFFF) << 16)


# ----------------------------------------------------------------------------
# Stimulus recorder
# ----------------------------------------------------------------------------

class Bench:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = Detector()
        self.stimulus = []
        self.expected = []
        self.isi = pack_isi(150, 40)
        self.limit = 0
        self.llr_count = 0
        self.flush_count = 0
        self.busy_before = 0
        self.tail = 0
        self.busy_since = 0
        self.sent_since_reset = 0
        self.llrs_since_reset = 0

    def cycle(self, valid=0, y0=0, w1_q=0, flush_request=0, rst_n=1):
        if not rst_n:
            self.model.reset()
            self.sent_since_reset = 0
            self.llrs_since_reset = 0
        outputs = self.model.outputs()
        self.stimulus.append(
            (rst_n << 79) | (valid << 78) | (flush_request << 77)
            | ((y0 & 0xFFF) << 64) | ((w1_q & 0xFFF) << 52)
            | ((self.limit & 0xFFFF) << 32) | (self.isi & 0xFFFFFFFF))
        self.expected.append(
            (outputs["decision_valid"] << 11) | (outputs["decision"] << 10)
            | (outputs["llr_valid"] << 9) | (outputs["flush_busy"] << 8)
            | outputs["llr"])
        self.llr_count += outputs["llr_valid"]
        self.llrs_since_reset += outputs["llr_valid"]
        self.sent_since_reset += valid & rst_n
        if outputs["flush_busy"] and not self.busy_before:
            self.flush_count += 1
            self.busy_since = 0
            self.tail = self.random.randint(0, 13)
        self.busy_since += 1
        self.busy_before = outputs["flush_busy"]
        if rst_n:
            self.model.clock({
                "detector_valid": valid,
                "detector_y0": y0 & 0xFFF,
                "detector_w1_q": w1_q & 0xFFF,
                "isi_config": self.isi,
                "flush_request": flush_request,
                "idle_flush_limit": self.limit,
            })
        return outputs

    def held(self):
        # Symbols issued before the hold still arrive for up to 13 cycles
        return self.busy_before and self.busy_since > self.tail

    def reset(self, length):
        for _ in range(length):
            self.cycle(rst_n=0)

    def idle(self, length):
        for _ in range(length):
            self.cycle()

    def wait_flush_done(self, limit=2000):
        for _ in range(limit):
            if not self.model.outputs()["flush_busy"]:
                # A finished flush leaves no real symbol without its LLR
                if self.sent_since_reset != self.llrs_since_reset:
                    raise RuntimeError("%d symbols but %d LLRs" % (
                        self.sent_since_reset, self.llrs_since_reset))
                return
            self.cycle()
        raise RuntimeError("flush did not end")

    def flush(self):
        self.cycle(flush_request=1)
        self.wait_flush_done()

    def symbols(self, count, source, gap_probability=0.0, gap_length=1,
                flush_at=None):
        # Sends count symbols through the front-end hold, one a cycle when
        # no gap is drawn
        sent = 0
        cycles = 0
        while sent < count:
            request = 1 if flush_at is not None and cycles == flush_at else 0
            cycles += 1
            if self.held():
                self.cycle(flush_request=request)
                continue
            if gap_probability and self.random.random() < gap_probability:
                for _ in range(self.random.randint(1, gap_length)):
                    self.cycle(flush_request=request)
                    request = 0
                continue
            y0, w1_q = source(sent)
            self.cycle(valid=1, y0=y0, w1_q=w1_q, flush_request=request)
            sent += 1


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def random_source(bench, span=2048):
    def source(_):
        return (bench.random.randint(-span, span - 1), bench.random.randint(-span, span - 1))
    return source


def signal_source(bench, amplitude, isi1, isi2, c1_amplitude, noise):
    bits = []

    def symbol(n):
        while len(bits) <= n + 2:
            bits.append(1 - 2 * bench.random.randint(0, 1))
        return bits[n] if n >= 0 else 1

    def source(n):
        y0 = amplitude * symbol(n)
        y0 += isi1 * (symbol(n - 1) + symbol(n + 1)) + isi2 * (symbol(n - 2) + symbol(n + 2))
        y0 += int(bench.random.gauss(0.0, noise))
        y1 = c1_amplitude * symbol(n) * symbol(n - 1) * symbol(n - 2) + int(bench.random.gauss(0.0, noise))
        y0 = max(-2048, min(2047, y0))
        w1_q = max(-2048, min(2047, -y1))
        return y0, w1_q
    return source


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def build(bench, long_symbols):
    rng = bench.random

    # Start-up, flush with nothing inside, flush during a flush
    bench.reset(3)
    bench.idle(4)
    bench.flush()
    bench.cycle(flush_request=1)
    bench.idle(5)
    bench.cycle(flush_request=1)
    bench.wait_flush_done()

    # Random symbols with gaps, then a requested flush
    bench.symbols(3000, random_source(bench), gap_probability=0.3, gap_length=4)
    bench.flush()

    # Long full-rate run of a noisy signal with C1 term
    bench.isi = pack_isi(180, 45)
    bench.symbols(long_symbols, signal_source(bench, 700, 180, 45, 120, 160))
    bench.flush()

    # Block-boundary lengths before a flush
    for count in (1, 63, 64, 65, 127, 128, 129, 191, 192, 256):
        bench.symbols(count, signal_source(bench, 600, 150, 40, 0, 200))
        bench.idle(rng.randint(0, 3))
        bench.flush()

    # Idle flush at several limits
    for limit in (1, 2, 17, 300):
        bench.limit = limit
        for _ in range(3):
            bench.symbols(rng.randint(20, 400), signal_source(bench, 500, 120, 30, 60, 250),
                          gap_probability=0.05, gap_length=limit + 2)
            bench.idle(limit + rng.randint(0, 20))
            bench.wait_flush_done()

    # Limit lowered while counting, and a request at expiry
    bench.limit = 400
    bench.symbols(150, random_source(bench))
    bench.idle(100)
    bench.limit = 40
    bench.cycle()
    bench.wait_flush_done()
    bench.limit = 10
    bench.symbols(90, random_source(bench))
    bench.idle(9)
    bench.cycle(flush_request=1)
    bench.wait_flush_done()

    # Idle flush off across long gaps
    bench.limit = 0
    bench.symbols(500, random_source(bench), gap_probability=0.02, gap_length=600)
    bench.flush()

    # Saturating metrics and ISI extremes, configuration changing mid-run
    for isi1, isi2 in ((2047, -2048), (-2048, 2047), (0, 0), (-1, 1), (1023, -700)):
        bench.isi = pack_isi(isi1, isi2)
        bench.symbols(700, random_source(bench), gap_probability=0.1, gap_length=3)
    for _ in range(40):
        bench.isi = pack_isi(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        bench.symbols(rng.randint(1, 30), random_source(bench))
    bench.flush()

    # Flush requests at random points in traffic
    bench.isi = pack_isi(160, 50)
    bench.limit = 0
    for _ in range(12):
        bench.symbols(rng.randint(100, 1500), signal_source(bench, 650, 160, 50, 90, 220),
                      gap_probability=0.15, gap_length=5, flush_at=rng.randint(0, 1200))
    bench.flush()

    # Resets in mid-traffic, in a flush and in the first cycle after reset
    for _ in range(10):
        bench.symbols(rng.randint(10, 700), random_source(bench), gap_probability=0.2, gap_length=3)
        bench.reset(rng.randint(1, 5))
        bench.symbols(rng.randint(0, 20), random_source(bench))
    bench.symbols(300, random_source(bench))
    bench.cycle(flush_request=1)
    bench.idle(rng.randint(20, 200))
    bench.reset(2)
    bench.cycle(valid=1, y0=100, w1_q=-30, flush_request=1)
    bench.wait_flush_done()
    bench.symbols(200, random_source(bench))
    bench.flush()
    bench.idle(8)


def write_vectors(bench):
    os.makedirs(BUILD, exist_ok=True)
    with open(os.path.join(BUILD, "stimulus.hex"), "w") as handle:
        for word in bench.stimulus:
            handle.write("%020x\n" % word)
    with open(os.path.join(BUILD, "expected.hex"), "w") as handle:
        for word in bench.expected:
            handle.write("%03x\n" % word)


def run_bench(cycles, seed):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sources = [os.path.join(ROOT, name) for name in RTL_FILES]
    sources += [os.path.join(sram_dir, name) for name in SRAM_MODELS]
    sources.append(os.path.join(ROOT, "tb", "unit", "detector_tb.sv"))
    object_dir = os.path.join(BUILD, "obj")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-j", "2",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH",
         "--timescale", "1ns/1ps", "+define+FUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", "detector_tb", "--Mdir", object_dir,
         "-o", "detector_tb"] + sources,
        capture_output=True, text=True)
    if build.returncode != 0:
        sys.stderr.write(build.stderr)
        return False
    result = subprocess.run(
        [os.path.join(object_dir, "detector_tb"),
         "+verilator+rand+reset+2", "+verilator+seed+%d" % (seed + 1),
         "+stimulus=" + os.path.join(BUILD, "stimulus.hex"),
         "+expected=" + os.path.join(BUILD, "expected.hex"),
         "+cycles=%d" % cycles],
        capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    return result.returncode == 0 and "PASS detector_tb" in result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long", type=int, default=20000, help="symbols in the full-rate run")
    parser.add_argument("--run", action="store_true", help="build and run the Verilator bench")
    arguments = parser.parse_args()

    bench = Bench(arguments.seed)
    build(bench, arguments.long)
    write_vectors(bench)
    print("seed %d: %d cycles, %d LLRs, %d flushes" % (
        arguments.seed, len(bench.stimulus), bench.llr_count, bench.flush_count))
    if arguments.run and not run_bench(len(bench.stimulus), arguments.seed):
        sys.exit(1)


if __name__ == "__main__":
    main()

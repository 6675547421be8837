#!/usr/bin/env python3
# ============================================================================
# coefficients.py  Filter, sine and ISI table generator
# ============================================================================

import math
import os
import sys

import numpy as np

import gmsk

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "swordfish_tables_pkg.sv")
TABLES_PATH = os.path.join(ROOT, "model", "tables.py")

L = gmsk.PULSE_SYMBOLS
NOMINAL_SPAN = 4
NOMINAL_LEVEL = 384.0
INTERPOLANT_GAIN = 4.0
TARGET_PEAK = 1024.0
SIMULATION_SYMBOLS = 1 << 17
SEED = 20261


def round_half_up(x):
    return int(math.floor(x + 0.5))


# ----------------------------------------------------------------------------
# Laurent pulses (binary CPM, h = 1/2)
# ----------------------------------------------------------------------------

def psi(t):
    t = np.asarray(t, dtype=float)
    mirrored = np.where(t < L, t, 2 * L - t)
    value = np.sin(math.pi * gmsk.phase_pulse(mirrored))
    return np.where((t >= 0) & (t < 2 * L), value, 0.0)


def pulse_c0(t):
    t = np.asarray(t, dtype=float)
    result = np.ones_like(t)
    for i in range(L):
        result = result * psi(t + i)
    return result


def pulse_c1(t):
    # Pulse 1 of Kaleh's formulation: bit 1 of k = 1 moves its factor by L
    t = np.asarray(t, dtype=float)
    return psi(t) * psi(t + 1 + L) * psi(t + 2) * psi(t + 3)


def pulse_c0_derivative(t):
    step = 1e-6
    t = np.asarray(t, dtype=float)
    return (pulse_c0(t + step) - pulse_c0(t - step)) / (2 * step)


# C0 spans L + 1 symbols and C1 spans L - 1, both symmetric about their centre
C0_PEAK = (L + 1) / 2.0
C1_PEAK = (L - 1) / 2.0


def make_pulse_tables():
    offsets0 = (np.arange(11) - 5) / 2.0
    offsets1 = (np.arange(5) - 2) / 2.0
    c0 = pulse_c0(C0_PEAK + offsets0)
    c1 = pulse_c1(C1_PEAK + offsets1)
    cd = pulse_c0_derivative(C0_PEAK + offsets0)
    scale = 255.0 / np.max(c0)
    p0 = [round_half_up(v * scale) for v in c0]
    p1 = [round_half_up(v * scale) for v in c1]
    pd = [round_half_up(v * 255.0 / np.max(np.abs(cd))) for v in cd]
    return p0, p1, pd


def make_quarter_sine():
    return [round_half_up(511.0 * math.sin(2.0 * math.pi * (k + 0.5) / 1024.0)) for k in range(256)]


# ----------------------------------------------------------------------------
# Nominal-level simulation for shifts and ISI
# ----------------------------------------------------------------------------

def filter_outputs(samples, first, count, p0, p1, pd, span, sample_offset=0):
    """Unscaled filter sums for symbols first..first+count-1.

    samples[k] is the interpolant at k half-symbols. Symbol n's matched
    filter 0 centre is half-symbol 2n + 5, where its C0 pulse peaks.
    """
    n = np.arange(first, first + count)
    centre = 2 * n + 5 + sample_offset
    z0 = np.zeros(count, dtype=complex)
    zd = np.zeros(count, dtype=complex)
    z1 = np.zeros(count, dtype=complex)
    for tau in range(-span, span + 1):
        z0 += p0[5 + tau] * samples[centre + tau]
        zd += pd[5 + tau] * samples[centre + tau]
    for tau in range(-2, 3):
        z1 += p1[2 + tau] * samples[centre - 2 + tau]
    return n, z0, z1, zd


def simulate(p0, p1, pd, span):
    rng = np.random.default_rng(SEED)
    symbols = rng.choice([-1, 1], SIMULATION_SYMBOLS)
    envelope = NOMINAL_LEVEL * INTERPOLANT_GAIN * gmsk.baseband(symbols)

    first = 16
    count = SIMULATION_SYMBOLS - 32
    n, z0, z1, zd = filter_outputs(envelope, first, count, p0, p1, pd, span)

    # Pseudo-symbols: (-j)**n * a0[n] is a constant times the running product
    # of the symbols, and the constant is removed like a carrier phase.
    running = np.cumprod(symbols.astype(float))
    a0 = np.exp(1j * math.pi / 2.0 * np.cumsum(symbols.astype(float)))
    turn = (-1j) ** (np.arange(SIMULATION_SYMBOLS) % 4)
    reference = np.mean(turn * a0 / running)
    quarter = turn[n] / reference

    return {
        "n": n,
        "d": running,
        "y0": (quarter * z0).real,
        "y1": -(quarter * z1).imag,
        "z0_peak": np.max(np.abs(z0)),
    }


def phase_peaks(p0, pd, span):
    """Largest unscaled |z0| and |zd| over sampling phases 1/16 symbol apart."""
    rng = np.random.default_rng(SEED + 1)
    symbols = rng.choice([-1, 1], 8192)
    worst0 = 0.0
    worstd = 0.0
    for step in range(-8, 8):
        envelope = NOMINAL_LEVEL * INTERPOLANT_GAIN * gmsk.baseband(symbols, delay=step / 16.0)
        _, z0, _, zd = filter_outputs(envelope, 16, 8192 - 32, p0, [0] * 5, pd, span)
        worst0 = max(worst0, np.max(np.abs(z0)))
        worstd = max(worstd, np.max(np.abs(zd)))
    return worst0, worstd


def regress_isi(result, scale):
    n = result["n"]
    d = result["d"]
    columns = [d[n], d[n - 1], d[n + 1], d[n - 2], d[n + 2]]
    matrix = np.stack(columns, axis=1)
    weights, _, _, _ = np.linalg.lstsq(matrix, result["y0"] / scale, rcond=None)
    triple = d[n] * d[n - 1] * d[n - 2]
    y1_gain = np.mean(result["y1"] * triple) / scale
    return weights, y1_gain


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def sv_list(values, width, per_line):
    items = []
    for v in values:
        text = "%d'sd%d" % (width, abs(v))
        items.append(("-" + text) if v < 0 else text)
    lines = []
    for k in range(0, len(items), per_line):
        lines.append("    " + ", ".join(items[k:k + per_line]))
    return ",\n".join(lines)


def py_list(values, per_line):
    lines = []
    for k in range(0, len(values), per_line):
        lines.append("    " + ", ".join("%d" % v for v in values[k:k + per_line]) + ",")
    return "\n".join(lines)


def write_package(tables):
    rule = "// " + "=" * 76
    text = [
        rule,
        "// swordfish_tables_pkg.sv  Generated by model/coefficients.py, do not edit",
        rule,
        "",
        "package swordfish_tables_pkg;",
        "",
        "  // C0 pulse, half-symbol steps from -5 to +5 about its peak",
        "  localparam logic signed [8:0] P0 [0:10] = '{",
        sv_list(tables["P0"], 9, 11),
        "  };",
        "",
        "  // Time derivative of C0, same instants",
        "  localparam logic signed [8:0] PD [0:10] = '{",
        sv_list(tables["PD"], 9, 11),
        "  };",
        "",
        "  // C1 pulse, half-symbol steps from -2 to +2 about its peak, C0's scale",
        "  localparam logic signed [8:0] P1 [0:4] = '{",
        sv_list(tables["P1"], 9, 5),
        "  };",
        "",
        "  // Output shifts",
        "  localparam int SHIFT0 = %d;" % tables["SHIFT0"],
        "  localparam int SHIFT1 = %d;" % tables["SHIFT1"],
        "  localparam int SHIFTD = %d;" % tables["SHIFTD"],
        "",
        "  // Quarter-wave sine",
        "  localparam logic signed [9:0] QUARTER_SINE [0:255] = '{",
        sv_list(tables["QUARTER_SINE"], 10, 8),
        "  };",
        "",
        "  // ISI register defaults at the nominal level",
        "  localparam logic signed [11:0] ISI1_DEFAULT = %s;" % sv_list([tables["ISI1_DEFAULT"]], 12, 1).strip(),
        "  localparam logic signed [11:0] ISI2_DEFAULT = %s;" % sv_list([tables["ISI2_DEFAULT"]], 12, 1).strip(),
        "",
        "endpackage",
        "",
    ]
    with open(PACKAGE_PATH, "w") as handle:
        handle.write("\n".join(text))


def write_tables(tables):
    rule = "# " + "=" * 76
    text = [
        rule,
        "# tables.py  Generated by model/coefficients.py, do not edit",
        rule,
        "",
        "P0 = [",
        py_list(tables["P0"], 11),
        "]",
        "",
        "PD = [",
        py_list(tables["PD"], 11),
        "]",
        "",
        "P1 = [",
        py_list(tables["P1"], 5),
        "]",
        "",
        "SHIFT0 = %d" % tables["SHIFT0"],
        "SHIFT1 = %d" % tables["SHIFT1"],
        "SHIFTD = %d" % tables["SHIFTD"],
        "",
        "QUARTER_SINE = [",
        py_list(tables["QUARTER_SINE"], 16),
        "]",
        "",
        "ISI1_DEFAULT = %d" % tables["ISI1_DEFAULT"],
        "ISI2_DEFAULT = %d" % tables["ISI2_DEFAULT"],
        "",
    ]
    with open(TABLES_PATH, "w") as handle:
        handle.write("\n".join(text))


def main():
    p0, p1, pd = make_pulse_tables()
    result = simulate(p0, p1, pd, NOMINAL_SPAN)

    # Shifts put the noise-free peak of |z0| nearest 1024 on a log scale
    shift0 = int(round(math.log2(result["z0_peak"] / TARGET_PEAK)))
    worst0, worstd = phase_peaks(p0, pd, NOMINAL_SPAN)
    shiftd = int(round(math.log2(worstd / TARGET_PEAK)))
    weights, y1_gain = regress_isi(result, 2.0 ** shift0)
    isi1 = round_half_up((weights[1] + weights[2]) / 2.0)
    isi2 = round_half_up((weights[3] + weights[4]) / 2.0)

    tables = {
        "P0": p0,
        "PD": pd,
        "P1": p1,
        "SHIFT0": shift0,
        "SHIFT1": shift0,
        "SHIFTD": shiftd,
        "QUARTER_SINE": make_quarter_sine(),
        "ISI1_DEFAULT": isi1,
        "ISI2_DEFAULT": isi2,
    }
    write_package(tables)
    write_tables(tables)

    print("P0     %s" % p0)
    print("PD     %s" % pd)
    print("P1     %s" % p1)
    print("SHIFT0 %d  peak |z0| %.1f at the optimum, %.1f at any phase" % (shift0, result["z0_peak"] / 2 ** shift0, worst0 / 2 ** shift0))
    print("SHIFTD %d  peak |zd| %.1f at any phase" % (shiftd, worstd / 2 ** shiftd))
    print("y0 regression  d[n] %.2f  d[n-1] %.2f  d[n+1] %.2f  d[n-2] %.2f  d[n+2] %.2f" % tuple(weights))
    print("y1 gain on d[n]d[n-1]d[n-2]  %.2f" % y1_gain)
    print("ISI1_DEFAULT %d  ISI2_DEFAULT %d" % (isi1, isi2))
    return 0


if __name__ == "__main__":
    sys.exit(main())

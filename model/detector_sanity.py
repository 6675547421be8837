#!/usr/bin/env python3
# ============================================================================
# detector_sanity.py  Detector LLR quality on a noisy synthetic input
# ============================================================================

import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from detector import Detector

# Noise is fixed at the channelizer output and the signal level sets the SNR,
# so the ISI values follow the amplitude as they would in the register.
NOISE = 110.0
ISI1_RATIO = 0.25
ISI2_RATIO = 0.0667
C1_RATIO = 0.133
SYMBOLS = 20000
SNR_DB = (0.0, 3.0, 6.0, 9.0, 12.0)
SEED = 7


def quantize(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


# ----------------------------------------------------------------------------
# Synthetic matched-filter outputs
# ----------------------------------------------------------------------------

def noise_shaping(r1, r2):
    # Three taps g with sum(g[k]*g[k+j]) = (1, r1, r2), so that white noise
    # through g has the autocorrelation of a matched-filter output
    roots = numpy.roots([r2, r1, 1.0, r1, r2])
    inside = [root for root in roots if abs(root) < 1.0]
    taps = numpy.real(numpy.poly(inside))
    taps = taps / math.sqrt(float(numpy.sum(taps * taps)))
    return [float(t) for t in taps]


# y0[n] = A*d[n] + ISI1*(d[n-1] + d[n+1]) + ISI2*(d[n-2] + d[n+2]) + n0[n] and
# y1[n] = A1*d[n]*d[n-1]*d[n-2] + n1[n]. n0 has the autocorrelation
# NOISE**2 * (1, ISI1/A, ISI2/A) and n1 the variance NOISE**2 * A1/A.
def synthesize(rng, amplitude):
    isi1 = ISI1_RATIO * amplitude
    isi2 = ISI2_RATIO * amplitude
    c1 = C1_RATIO * amplitude
    taps = noise_shaping(ISI1_RATIO, ISI2_RATIO)
    data = [1 - 2 * rng.randint(0, 1) for _ in range(SYMBOLS)]
    white = [rng.gauss(0.0, NOISE) for _ in range(SYMBOLS + 2)]

    def symbol(n):
        return data[n] if 0 <= n < SYMBOLS else 1

    y0 = []
    y1 = []
    for n in range(SYMBOLS):
        value = amplitude * symbol(n)
        value += isi1 * (symbol(n - 1) + symbol(n + 1))
        value += isi2 * (symbol(n - 2) + symbol(n + 2))
        value += taps[0] * white[n + 2] + taps[1] * white[n + 1] + taps[2] * white[n]
        y0.append(value)
        y1.append(c1 * symbol(n) * symbol(n - 1) * symbol(n - 2)
                  + rng.gauss(0.0, NOISE * math.sqrt(C1_RATIO)))
    return data, y0, y1, isi1, isi2


# ----------------------------------------------------------------------------
# Floating-point Viterbi on the same branch metric
# ----------------------------------------------------------------------------

def float_viterbi(y0, y1, isi1, isi2):
    level = [1.0, -1.0]
    metric = [0.0] * 4
    history = []
    for n in range(len(y0)):
        new_metric = [0.0] * 4
        choice = [0] * 4
        for state in range(4):
            a = state >> 1
            b = state & 1
            best = None
            for c in range(2):
                branch = (level[a] * y0[n] - level[a] * level[b] * isi1
                          - level[a] * level[c] * isi2 + level[a] * level[b] * level[c] * y1[n])
                candidate = metric[2 * b + c] + branch
                if best is None or candidate > best:
                    best = candidate
                    choice[state] = c
            new_metric[state] = best
        metric = new_metric
        history.append(choice)
    state = max(range(4), key=lambda s: metric[s])
    decided = []
    for choice in reversed(history):
        decided.append(level[state >> 1])
        state = 2 * (state & 1) + choice[state]
    return list(reversed(decided))


# ----------------------------------------------------------------------------
# Fixed-point detector model
# ----------------------------------------------------------------------------

def run_detector(y0, y1, isi1, isi2):
    detector = Detector()
    isi = (quantize(isi1) & 0xFFF) | ((quantize(isi2) & 0xFFF) << 16)
    llrs = []
    decisions = []

    def clock(valid, sample0, sample1, flush_request):
        outputs = detector.outputs()
        if outputs["llr_valid"]:
            value = outputs["llr"]
            llrs.append(value - 64 if value & 0x20 else value)
        if outputs["decision_valid"]:
            decisions.append(1 - 2 * outputs["decision"])
        detector.clock({
            "detector_valid": valid,
            "detector_y0": sample0 & 0xFFF,
            "detector_w1_q": sample1 & 0xFFF,
            "isi_config": isi,
            "flush_request": flush_request,
            "idle_flush_limit": 0,
        })
        return outputs

    for n in range(len(y0)):
        clock(1, quantize(y0[n]), quantize(-y1[n]), 0)
    clock(0, 0, 0, 1)
    while detector.outputs()["flush_busy"]:
        clock(0, 0, 0, 0)
    return llrs, decisions


def error_rate(data, decided):
    return sum(1 for d, e in zip(data, decided) if d != e) / len(data)


def main():
    rng = random.Random(SEED)
    rows = []
    print("SNR (dB)  threshold  float Viterbi  decision  LLR sign  mean |LLR|  mean |LLR| wrong")
    for snr in SNR_DB:
        amplitude = NOISE * 10.0 ** (snr / 20.0)
        data, y0, y1, isi1, isi2 = synthesize(rng, amplitude)
        llrs, decisions = run_detector(y0, y1, isi1, isi2)
        if len(llrs) != SYMBOLS or len(decisions) != SYMBOLS:
            print("FAIL: %d LLRs and %d decisions for %d symbols" % (len(llrs), len(decisions), SYMBOLS))
            sys.exit(1)
        threshold = error_rate(data, [1 if value >= 0 else -1 for value in y0])
        viterbi = error_rate(data, float_viterbi(y0, y1, isi1, isi2))
        decision = error_rate(data, decisions)
        # An LLR of 0 counts as an error
        wrong = [abs(l) for d, l in zip(data, llrs) if d * l <= 0]
        llr_error = len(wrong) / SYMBOLS
        mean_magnitude = sum(abs(l) for l in llrs) / SYMBOLS
        mean_wrong = sum(wrong) / len(wrong) if wrong else 0.0
        rows.append((snr, threshold, viterbi, llr_error, mean_magnitude))
        print("%8.1f  %9.4f  %13.4f  %8.4f  %8.4f  %10.2f  %16.2f" % (
            snr, threshold, viterbi, decision, llr_error, mean_magnitude, mean_wrong))

    # The LLR sign must track the float Viterbi, stay below the threshold
    # detector, and |LLR| must grow with SNR
    failures = []
    for snr, threshold, viterbi, llr_error, _ in rows:
        if llr_error > 1.2 * viterbi + 0.002:
            failures.append("LLR sign error %.4f against Viterbi %.4f at %.1f dB" % (llr_error, viterbi, snr))
        if llr_error > threshold:
            failures.append("LLR sign error above threshold detector at %.1f dB" % snr)
    for earlier, later in zip(rows, rows[1:]):
        if later[4] <= earlier[4]:
            failures.append("mean |LLR| does not grow from %.1f to %.1f dB" % (earlier[0], later[0]))
        if later[3] > earlier[3]:
            failures.append("LLR sign error grows from %.1f to %.1f dB" % (earlier[0], later[0]))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        sys.exit(1)
    print("PASS detector_sanity")


if __name__ == "__main__":
    main()

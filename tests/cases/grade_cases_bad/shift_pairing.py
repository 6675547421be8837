#!/usr/bin/env python3
# ============================================================================
# shift_pairing.py  Adjacent-runs case with its soft symbols one LLR early
# ============================================================================

# Usage: python3 tests/cases/grade_cases_bad/shift_pairing.py CASES OUT
# Prints the first cycle in which the shifted soft symbols can act.

import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402

RUN = "adjacent_runs"


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split("\n")[1:] if line.strip()]


def main():
    if len(sys.argv) != 3:
        fail("usage: shift_pairing.py CASES OUT")
    cases, out = sys.argv[1:]
    source = os.path.join(cases, RUN)

    # The committed case must be the model's, because the shift is placed
    # from the model's own run
    case = make_cases.adjacent_runs()
    make_cases.place_adjacent(case)
    trace = make_cases.trace_run(case)
    soft = [value & 0xFF for value in trace.result.soft]
    if read_hex(os.path.join(source, "soft.hex")) != soft:
        fail("%s is not the model's %s; run python3 model/make_cases.py %s" % (source, RUN, RUN))

    # Soft symbols from the first run's end on move one LLR earlier, so the
    # LLR sent between the first two runs pairs with the next one's symbol
    outcomes = case.outcomes[0]
    entry = (min(outcomes) - 1) & make_cases.INDEX_MASK
    number = trace.accepted.index(entry) + 1
    shifted = soft[:number] + soft[number + 1:] + soft[-1:]

    target = os.path.join(out, RUN)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    make_cases.write_hex(os.path.join(target, "soft.hex"), shifted, 2)
    print(trace.result.llr_cycles[number] + case.round_trip)


if __name__ == "__main__":
    main()

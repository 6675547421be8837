#!/usr/bin/env python3
# ============================================================================
# vectors_llr_output.py  LLR-output vectors from the delay-line traffic run
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vectors_delay_line import (LLR_OUTPUT_INPUTS, LLR_OUTPUT_OUTPUTS, ROOT,  # noqa: E402
                                Traffic, phase, schedule, write_cycles,
                                write_vectors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "llr_output"))
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Extra churn at the full and empty boundaries of the FIFO
    phases = schedule() + [
        phase("churn", 6000, symbol_rate=0.95, detector_latency=5,
              stall=(0.2, 1, 24)),
        phase("churn_disable", 6000, symbol_rate=0.95, detector_latency=5,
              stall=(0.2, 1, 24), disable=(0.01, 1, 6)),
    ]
    traffic = Traffic(args.seed)
    traffic.run(phases)
    write_vectors(args.out, "stimulus.hex", LLR_OUTPUT_INPUTS, [row[0] for row in traffic.llr_rows])
    write_vectors(args.out, "expected.hex", LLR_OUTPUT_OUTPUTS, [row[1] for row in traffic.llr_rows])
    write_cycles(args.out, len(traffic.llr_rows))
    print(f"llr_output vectors: {len(traffic.llr_rows)} cycles in {args.out}, "
          f"{traffic.events['llr_dropped']} drops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

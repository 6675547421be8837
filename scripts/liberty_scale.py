#!/usr/bin/env python3
# ============================================================================
# liberty_scale.py  Cell delays of a Liberty file scaled by one factor
# ============================================================================

"""Usage: liberty_scale.py IN OUT FACTOR

Scales the cell_rise and cell_fall tables and leaves transitions, checks and
everything else as they are. flow/scripts/timing_model.tcl reads the copies
5% up as late and 5% down as early libraries, which stands in for the
constraints' set_timing_derate that the timing model writer ignores.
"""

import re
import sys

DELAY = re.compile(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{)(.*?)(\})", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)", re.S)
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    factor = float(sys.argv[3])
    text = open(sys.argv[1]).read()

    def scale_number(match):
        return "%.6g" % (float(match.group(0)) * factor)

    def scale_values(match):
        return "values(" + NUMBER.sub(scale_number, match.group(1)) + ")"

    def scale_table(match):
        return match.group(1) + VALUES.sub(scale_values, match.group(2)) + match.group(3)

    scaled, count = DELAY.subn(scale_table, text)
    if count == 0:
        raise SystemExit("FAIL no cell_rise or cell_fall table in %s" % sys.argv[1])
    open(sys.argv[2], "w").write(scaled)
    print("%d delay tables of %s scaled by %g" % (count, sys.argv[1], factor))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# liberty_merge.py  Timing checks with on-chip variation into a block model
# ============================================================================

"""Usage: liberty_merge.py NOMINAL OCV OUT

OpenSTA's timing model writer ignores set_timing_derate. The chip applies
its own derate to the model's delay arcs, but no derate reaches a check
arc, so the setup and hold arcs of the block's inputs come out optimistic.
OCV is the same model written from libraries whose late delays are 5% up
and early delays 5% down (flow/scripts/timing_model.tcl). Its setup, hold,
recovery and removal groups replace those of NOMINAL, and every other
group stays nominal.
"""

import re
import sys

CHECKS = re.compile(r"^(setup|hold|recovery|removal)_")


def blocks(text, start, end):
    """Top-level groups 'name(arg) { ... }' between start and end."""
    found = []
    position = start
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position, end)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise SystemExit("FAIL unbalanced braces after offset %d" % match.start())
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.start(), index))
        position = index
    return found


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, text)
    return match.group(1).strip() if match else ""


def checks(text):
    """(pin, related pin, timing type) -> text of each check group."""
    library = blocks(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        raise SystemExit("FAIL no single library group")
    found = {}
    for kind, name, start, end in blocks(text, text.index("{", library[0][2]) + 1, library[0][3] - 1):
        if kind != "cell":
            continue
        pins = []
        for pin_kind, pin, pin_start, pin_end in blocks(text, text.index("{", start) + 1, end - 1):
            if pin_kind == "pin":
                pins.append((pin, pin_start, pin_end))
            elif pin_kind == "bus":
                pins.append((pin, pin_start, pin_end))
                for bit_kind, bit, bit_start, bit_end in blocks(text, text.index("{", pin_start) + 1, pin_end - 1):
                    if bit_kind == "pin":
                        pins.append((bit, bit_start, bit_end))
        for pin, pin_start, pin_end in pins:
            for group, _, group_start, group_end in blocks(text, text.index("{", pin_start) + 1, pin_end - 1):
                if group != "timing":
                    continue
                body = text[group_start:group_end]
                timing_type = attribute(body, "timing_type")
                if CHECKS.match(timing_type):
                    key = (pin, attribute(body, "related_pin"), timing_type)
                    found[key] = (group_start, group_end)
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    nominal = open(sys.argv[1]).read()
    ocv = open(sys.argv[2]).read()
    nominal_checks = checks(nominal)
    ocv_checks = checks(ocv)
    if set(nominal_checks) != set(ocv_checks):
        missing = sorted(set(nominal_checks) ^ set(ocv_checks))
        raise SystemExit("FAIL the models differ in their check arcs: %s" % missing[:5])
    if not nominal_checks:
        raise SystemExit("FAIL no check arc in %s" % sys.argv[1])

    merged = []
    position = 0
    for key, (start, end) in sorted(nominal_checks.items(), key=lambda item: item[1][0]):
        merged.append(nominal[position:start])
        ocv_start, ocv_end = ocv_checks[key]
        merged.append(ocv[ocv_start:ocv_end])
        position = end
    merged.append(nominal[position:])
    open(sys.argv[3], "w").write("".join(merged))
    print("%d check arcs taken from %s" % (len(nominal_checks), sys.argv[2]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# liberty_merge.py  Hand-off Liberty view from the block's timing models
# ============================================================================

"""Usage: liberty_merge.py NOMINAL OCV FIGURES OUT

OpenSTA's timing model writer ignores set_timing_derate. The chip applies
its own derate to the model's delay arcs, but no derate reaches a check
arc, so the setup and hold arcs of the block's inputs come out optimistic.
OCV is the same model written from libraries whose late delays are 5% up
and early delays 5% down (flow/scripts/timing_model.tcl). Its setup, hold,
recovery and removal groups replace those of NOMINAL, and every other
group stays nominal.

FIGURES holds two kinds of line from the nominal session:
  insertion CLOCK rise R fall F PIN
  reset PORT CLOCK PIN=0|1 rise R fall F
An insertion line sets the minimum and maximum clock tree paths of the
clock pin to the reference register's latency. The reset lines of a port
replace all its timing groups, each by a setup arc on its clock under the
condition that PIN has that value. A value of - leaves that edge out.
"""

import re
import sys

CHECKS = re.compile(r"^(setup|hold|recovery|removal)_")
TREE_PATHS = re.compile(r"^(min|max)_clock_tree_path$")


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


def inside(text, start, end):
    return blocks(text, text.index("{", start) + 1, end - 1)


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, text)
    return match.group(1).strip() if match else ""


def pins(text):
    """Pin name -> (start, end, [(start, end) of each timing group])."""
    library = blocks(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        raise SystemExit("FAIL no single library group")
    found = {}
    for kind, _, start, end in inside(text, library[0][2], library[0][3]):
        if kind != "cell":
            continue
        spans = []
        for pin_kind, pin, pin_start, pin_end in inside(text, start, end):
            if pin_kind == "pin":
                spans.append((pin, pin_start, pin_end))
            elif pin_kind == "bus":
                spans.append((pin, pin_start, pin_end))
                for bit_kind, bit, bit_start, bit_end in inside(text, pin_start, pin_end):
                    if bit_kind == "pin":
                        spans.append((bit, bit_start, bit_end))
        for pin, pin_start, pin_end in spans:
            groups = [(group_start, group_end)
                      for group, _, group_start, group_end in inside(text, pin_start, pin_end)
                      if group == "timing"]
            found[pin] = (pin_start, pin_end, groups)
    return found


def checks(text):
    """(pin, related pin, timing type) -> span of each check group."""
    found = {}
    for pin, (_, _, groups) in pins(text).items():
        for start, end in groups:
            body = text[start:end]
            timing_type = attribute(body, "timing_type")
            if CHECKS.match(timing_type):
                found[(pin, attribute(body, "related_pin"), timing_type)] = (start, end)
    return found


def read_figures(path):
    insertions = {}
    resets = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 6 and words[0] == "insertion" and words[2] == "rise" and words[4] == "fall":
            insertions[words[1]] = (float(words[3]), float(words[5]))
        elif (len(words) == 8 and words[0] == "reset" and re.match(r"^\w+=[01]$", words[3])
              and words[4] == "rise" and words[6] == "fall"):
            values = [None if value == "-" else float(value) for value in (words[5], words[7])]
            if values == [None, None]:
                raise SystemExit("FAIL no rise or fall value in %s: %s" % (path, line.strip()))
            resets.setdefault(words[1], []).append((words[2], words[3], *values))
        elif words:
            raise SystemExit("FAIL line not understood in %s: %s" % (path, line.strip()))
    return insertions, resets


def scalar(name, value):
    return '%s(scalar) {\n          values("%.5f");\n        }' % (name, value)


def tree_path(body, rise, fall):
    """A clock tree path group with its rise and fall delays replaced."""
    for name, value in (("cell_rise", rise), ("cell_fall", fall)):
        body, count = re.subn(r"%s\s*\(scalar\)\s*\{[^}]*\}" % name, scalar(name, value), body)
        if count != 1:
            raise SystemExit("FAIL %d %s tables in a clock tree path" % (count, name))
    return body


def reset_arc(clock, condition, rise, fall):
    pin, value = condition.split("=")
    lines = ["timing() {",
             '        related_pin : "%s";' % clock,
             "        timing_type : setup_rising;",
             '        when : "%s%s";' % ("" if value == "1" else "!", pin),
             '        sdf_cond : "%s == 1\'b%s";' % (pin, value)]
    for name, constraint in (("rise_constraint", rise), ("fall_constraint", fall)):
        if constraint is not None:
            lines.append("        " + scalar(name, constraint))
    return "\n".join(lines) + "\n      }"


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    nominal = open(sys.argv[1]).read()
    ocv = open(sys.argv[2]).read()
    insertions, resets = read_figures(sys.argv[3])

    # Check arcs with the derate
    nominal_checks = checks(nominal)
    ocv_checks = checks(ocv)
    if set(nominal_checks) != set(ocv_checks):
        missing = sorted(set(nominal_checks) ^ set(ocv_checks))
        raise SystemExit("FAIL the models differ in their check arcs: %s" % missing[:5])
    if not nominal_checks:
        raise SystemExit("FAIL no check arc in %s" % sys.argv[1])
    edits = {}
    for key, (start, end) in nominal_checks.items():
        ocv_start, ocv_end = ocv_checks[key]
        edits[start] = (end, ocv[ocv_start:ocv_end])

    # Insertion delay of each clock
    nominal_pins = pins(nominal)
    clocks = set()
    for pin, (_, _, groups) in nominal_pins.items():
        for start, end in groups:
            if TREE_PATHS.match(attribute(nominal[start:end], "timing_type")):
                if pin not in insertions:
                    raise SystemExit("FAIL no insertion delay for clock pin %s" % pin)
                edits[start] = (end, tree_path(nominal[start:end], *insertions[pin]))
                clocks.add(pin)
    if clocks != set(insertions):
        raise SystemExit("FAIL insertion delays for %s, clock tree paths on %s"
                         % (" ".join(sorted(insertions)), " ".join(sorted(clocks))))

    # Reset arcs, in place of all the port's groups
    for port, arcs in resets.items():
        if port not in nominal_pins:
            raise SystemExit("FAIL no pin %s in %s" % (port, sys.argv[1]))
        pin_start, pin_end, groups = nominal_pins[port]
        arc_text = "\n      ".join(reset_arc(*arc) for arc in arcs)
        if not groups:
            closing = nominal.rindex("\n", pin_start, pin_end)
            edits[closing] = (closing, "\n      " + arc_text)
            continue
        for start, end in groups[1:]:
            edits[start] = (end, "")
        edits[groups[0][0]] = (groups[0][1], arc_text)

    merged = []
    position = 0
    for start in sorted(edits):
        end, replacement = edits[start]
        merged.append(nominal[position:start] if replacement else nominal[position:start].rstrip())
        merged.append(replacement)
        position = end
    merged.append(nominal[position:])
    open(sys.argv[4], "w").write("".join(merged))
    print("%d check arcs taken from %s, insertion of %s, reset arcs on %s"
          % (len(nominal_checks), sys.argv[2], " ".join(sorted(insertions)), " ".join(sorted(resets))))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# stage_report.py  Cell and wire delay of register-to-register stages
# ============================================================================
"""Usage: stage_report.py FOLDER BUDGET_NS [--all]

FOLDER holds the JSON path reports of scripts/stage_paths.tcl. Every path
is split into the launch register's clock-to-output delay, the delay of
logic cells, the delay of buffers added by repair, and wire delay. Stages
whose cell delay (clock-to-output, logic and buffers) exceeds the budget
are listed, grouped by endpoint register.
"""

import json
import re
import sys
from pathlib import Path

REPAIR_BUFFER = re.compile(r"^(place|rebuffer|split|wire|max_length|input|output|hold|clone|buffer)\d")


def register_name(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def split(check):
    path = check["source_path"]
    clock = check.get("source_clock_path") or []
    clock_arrival = clock[-1]["arrival"] if clock else 0.0
    # With ideal clocks the clock path still lists the net's arrival, while
    # the register launches at the edge
    if clock_arrival >= path[0]["arrival"]:
        clock_arrival = 0.0
    clock_to_q = path[0]["arrival"] - clock_arrival
    logic = buffers = wires = 0.0
    for before, after in zip(path, path[1:]):
        delay = after["arrival"] - before["arrival"]
        if after["instance"] and after["instance"] == before["instance"]:
            if REPAIR_BUFFER.match(after["instance"]):
                buffers += delay
            else:
                logic += delay
        else:
            wires += delay
    return clock_to_q * 1e9, logic * 1e9, buffers * 1e9, wires * 1e9


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    budget = float(sys.argv[2])
    show_all = "--all" in sys.argv[3:]
    files = sorted(folder.glob("*.json"))
    if not files:
        sys.exit(f"FAIL no path reports in {folder}")

    stages = []
    for file in files:
        text = file.read_text()
        if "{" not in text:
            sys.exit(f"FAIL no JSON in {file}")
        checks = json.loads(text[text.index("{"):])["checks"]
        if not checks:
            sys.exit(f"FAIL no paths in {file}")
        for check in checks:
            if not check["startpoint"].endswith(("/Q", "/Q_N")) or "/" not in check["endpoint"]:
                continue
            clock_to_q, logic, buffers, wires = split(check)
            stages.append({
                "group": check["path_group"],
                "start": check["startpoint"],
                "end": check["endpoint"],
                "register": register_name(check["endpoint"]),
                "cells": clock_to_q + logic + buffers,
                "logic": clock_to_q + logic,
                "buffers": buffers,
                "wires": wires,
                "slack": check["slack"] * 1e9,
            })
    if not stages:
        sys.exit("FAIL no register-to-register paths")

    worst = {}
    for stage in stages:
        kept = worst.get(stage["register"])
        if kept is None or stage["cells"] > kept["cells"]:
            worst[stage["register"]] = stage
    over = sorted((s for s in worst.values() if show_all or s["cells"] > budget),
                  key=lambda s: -s["cells"])

    print(f"{len(stages)} register-to-register endpoints, {len(worst)} registers, "
          f"budget {budget:.2f} ns of cell delay")
    print(f"{len(over)} registers over the budget" if not show_all else "")
    print(f"{'cells':>6} {'logic':>6} {'bufs':>5} {'wires':>6} {'slack':>7}  endpoint register  <-  worst start")
    for stage in over:
        print(f"{stage['cells']:6.2f} {stage['logic']:6.2f} {stage['buffers']:5.2f} "
              f"{stage['wires']:6.2f} {stage['slack']:7.3f}  {stage['register']}  <-  "
              f"{stage['start'].rsplit('/', 1)[0]}")

    ranked = sorted(stages, key=lambda s: s["slack"])[:200]
    if ranked:
        share = sum(s["wires"] + s["buffers"] for s in ranked) / len(ranked)
        print(f"worst {len(ranked)} endpoints by slack: mean wire plus repair buffer delay "
              f"{share:.2f} ns, mean wire delay {sum(s['wires'] for s in ranked) / len(ranked):.2f} ns")


if __name__ == "__main__":
    main()

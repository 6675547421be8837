#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Synthesized cells and area by unit
# ============================================================================

import argparse
import re
import sys

# Buffers are left out as the floorplan script leaves them out, because
# ABC inserts them and the flow removes them before placement.
BUFFER_PREFIX = "sg13g2_buf_"

IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE_LINE = re.compile(r"^module\s+" + IDENTIFIER + r"\s*\(")
INSTANCE_LINE = re.compile(r"^\s+" + IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\($")


def fail(message):
    sys.exit(f"unit_cells.py: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_libraries(path):
    files = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.partition(":")
            files[key.strip()] = value.split()
    for key in ("LIB_FILES", "ADDITIONAL_LEFS"):
        if not files.get(key):
            fail(f"{path} gives no {key}")
    return files["LIB_FILES"], files["ADDITIONAL_LEFS"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)\s*;", chunk)
            if area is None:
                fail(f"{path}: cell {name} has no area")
            cells[name] = {"area": float(area.group(1)),
                           "register": re.search(r"\bff\s*\(", chunk) is not None}
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;",
                text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    return sizes


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE_LINE.match(line)
            if match:
                current = plain(match.group(1))
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE_LINE.match(line)
                if match:
                    modules[current].append((plain(match.group(1)), plain(match.group(2))))
    if not modules:
        fail(f"{path} holds no module")
    return modules


def read_stat(path, top):
    with open(path) as handle:
        text = handle.read()
    # A hierarchical report gives the top's own area first and its total last
    areas = re.findall(r"Chip area for (?:top )?module '\\?" + re.escape(top) + r"': ([0-9.]+)", text)
    if not areas:
        fail(f"{path} gives no chip area for {top}")
    summary = text.split("=== design hierarchy ===")[-1]
    count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", summary, re.M)
    if count is None:
        fail(f"{path} gives no cell count for {top}")
    return int(count.group(1)), float(areas[-1])


# ----------------------------------------------------------------------------
# Totals by module
# ----------------------------------------------------------------------------

def empty():
    return {"cells": 0, "registers": 0, "area": 0.0, "buffers": 0,
            "library_area": 0.0, "macros": []}


def add(total, part):
    for key in ("cells", "registers", "area", "buffers", "library_area"):
        total[key] += part[key]
    total["macros"] += part["macros"]


def module_totals(modules, liberty, lef_sizes, top):
    totals = {}

    def visit(module, path):
        own = empty()
        children = []
        for cell_type, instance in modules[module]:
            if cell_type in modules:
                child = visit(cell_type, f"{path}.{instance}" if path else instance)
                children.append(child)
                continue
            if cell_type not in liberty:
                fail(f"{module}: cell {instance} of unknown type {cell_type}")
            own["library_area"] += liberty[cell_type]["area"]
            if cell_type in lef_sizes:
                own["macros"].append((f"{path}.{instance}" if path else instance, cell_type))
            elif cell_type.startswith(BUFFER_PREFIX):
                own["buffers"] += 1
            else:
                own["cells"] += 1
                own["area"] += liberty[cell_type]["area"]
                own["registers"] += liberty[cell_type]["register"]
        total = empty()
        add(total, own)
        for child in children:
            add(total, totals[child]["total"])
        totals[module] = {"own": own, "total": total, "children": children, "path": path}
        return module

    visit(top, "")
    return totals


def all_cells(total):
    return total["cells"] + total["buffers"] + len(total["macros"])


def check_against_stat(totals, top, stat_path, netlist_path):
    count, area = read_stat(stat_path, top)
    total = totals[top]["total"]
    if all_cells(total) != count or abs(total["library_area"] - area) > 0.01:
        fail(f"{netlist_path} sums to {all_cells(total)} cells and "
             f"{total['library_area']:.3f} um2, {stat_path} to {count} and {area:.3f}")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def unit_rows(totals, top):
    block_area = totals[top]["total"]["area"]

    def row(name, module_type, figures):
        return [name, module_type, f"{figures['cells']:,}", f"{figures['registers']:,}",
                f"{figures['area']:,.0f}", f"{100.0 * figures['area'] / block_area:.1f}"]

    def by_area(modules):
        return sorted(modules, key=lambda module: -totals[module]["total"]["area"])

    rows = []
    for unit in by_area(totals[top]["children"]):
        entry = totals[unit]
        module_type = unit.split("$")[0]
        rows.append(row(entry["path"], module_type, entry["total"]))
        if not entry["children"]:
            continue
        for sub_unit in by_area(entry["children"]):
            rows.append(row(totals[sub_unit]["path"], sub_unit.split("$")[0], totals[sub_unit]["total"]))
        if entry["own"]["cells"]:
            rows.append(row(entry["path"] + " (own logic)", module_type, entry["own"]))
    if totals[top]["own"]["cells"]:
        rows.append(row(top + " (own logic)", top, totals[top]["own"]))
    rows.append(row("total", "", totals[top]["total"]))
    return rows


def percent_above(value, reference):
    return f"{100.0 * (value - reference) / reference:.1f}%"


def write_table(out, top, hierarchical, flat, lef_sizes):
    unit_total = hierarchical[top]["total"]
    flat_total = flat[top]["total"]
    macros = sorted(unit_total["macros"])

    lines = [
        ".. Generated by scripts/unit_cells.py (make unit-cells). Do not edit.",
        "",
        "The following table comes from a second run of the flow's synthesis on",
        "the same RTL, with the same libraries and ABC script, in which every unit",
        "and sub-unit keeps its own module. ABC maps each module alone, while",
        "constants and unused signals are still passed across module boundaries",
        "(SYNTH_OPT_HIER). ABC's buffers are left out, as in the outline. The units",
        f"total {unit_total['cells']:,} cells ({unit_total['registers']:,} registers) and "
        f"{unit_total['area']:,.0f} um2. That is {percent_above(unit_total['cells'], flat_total['cells'])} more cells",
        f"and {percent_above(unit_total['area'], flat_total['area'])} more area than the flow's flat synthesis of the same RTL",
        f"({flat_total['cells']:,} cells, {flat_total['registers']:,} registers, {flat_total['area']:,.0f} um2), since only the",
        "flat synthesis optimizes across unit boundaries. The table therefore gives",
        "each unit's share, and the flat synthesis gives the block's size.",
        "",
    ]
    header = ["Instance", "Module", "Cells", "Registers", "Area (um2)", "Share (%)"]
    lines += simple_table(header, unit_rows(hierarchical, top))

    macro_rows = []
    for path, macro in macros:
        width, height = lef_sizes[macro]
        macro_rows.append([path, macro, f"{width:.2f} x {height:.2f}", f"{width * height:,.0f}"])
    macro_area = sum(width * height for width, height in (lef_sizes[macro] for _, macro in macros))
    macro_rows.append(["total", "", "", f"{macro_area:,.0f}"])
    lines += [
        "",
        "The SRAM macros are counted apart from the units, at the size that their",
        "LEF gives, in the following table.",
        "",
    ]
    lines += simple_table(["Instance", "Macro", "Size (um)", "Area (um2)"], macro_rows)

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="swordfish_demod")
parser.add_argument("--libraries", required=True)
parser.add_argument("--hierarchical", nargs=2, required=True, metavar=("NETLIST", "STAT"))
parser.add_argument("--flat", nargs=2, required=True, metavar=("NETLIST", "STAT"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

liberty_files, lef_files = read_libraries(arguments.libraries)
liberty = read_liberty(liberty_files)
lef_sizes = read_lef_sizes(lef_files)

results = []
for netlist, stat in (arguments.hierarchical, arguments.flat):
    modules = read_netlist(netlist)
    if arguments.top not in modules:
        fail(f"{netlist} has no module {arguments.top}")
    totals = module_totals(modules, liberty, lef_sizes, arguments.top)
    check_against_stat(totals, arguments.top, stat, netlist)
    results.append(totals)

hierarchical, flat = results
if len(flat) != 1:
    fail(f"{arguments.flat[0]} is not flat")
if len(hierarchical[arguments.top]["children"]) < 2:
    fail(f"{arguments.hierarchical[0]} kept no unit hierarchy")
macro_types = [sorted(macro for _, macro in totals[arguments.top]["total"]["macros"])
               for totals in (hierarchical, flat)]
if macro_types[0] != macro_types[1]:
    fail("the two syntheses hold different macros")

write_table(arguments.out, arguments.top, hierarchical, flat, lef_sizes)
print(f"unit_cells.py: wrote {arguments.out}")

#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py  Ratio tables and layer fits from rc_correlation.tcl
# ============================================================================

import argparse
import math
import re
import statistics
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CAP_SCALE = {"PF": 1e3, "FF": 1.0}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}
WORST_ENDPOINTS = 20


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) per net."""
    names = {}
    nets = {}
    cap_unit = res_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * CAP_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * RES_SCALE[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = fields[1]
                name = names.get(name, name).replace("\\", "")
                net = [float(fields[2]) * cap_unit, 0.0]
                nets[name] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    net[1] += float(fields[3]) * res_unit
            elif line.startswith("*") and net is None and section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return nets


def read_def_routes(path):
    """Routed length per layer (um) and via count per cut layer, per net."""
    lengths = {}
    units = 1000.0
    in_nets = False
    net = None
    layer = None
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                net = {"name": stripped.split()[1].replace("\\", "")}
                lengths[net["name"]] = net
            tokens = stripped.replace(";", " ").split()
            if not tokens or net is None:
                continue
            if tokens[0] in ("+", "NEW") and len(tokens) > 2 and tokens[1] in ("ROUTED", "FIXED", "COVER"):
                tokens = tokens[2:]
            elif tokens[0] == "NEW":
                tokens = tokens[1:]
            else:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    points.append((x, y))
                    index += 4
                    continue
                word = tokens[index]
                if word == "RECT":
                    break
                if re.match(r"(?i)via\d", word):
                    cut = "Via" + word[3]
                    net[cut] = net.get(cut, 0) + 1
                index += 1
            for start, end in zip(points, points[1:]):
                span = abs(end[0] - start[0]) + abs(end[1] - start[1])
                net[layer] = net.get(layer, 0.0) + span / units
    return lengths


def read_guides(path, units):
    """Guide length per layer (um): the long side less the short side of each box."""
    lengths = {}
    net = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = {}
                lengths[fields[0].replace("\\", "")] = net
            elif len(fields) == 5:
                x1, y1, x2, y2 = (float(value) for value in fields[:4])
                span = abs(abs(x2 - x1) - abs(y2 - y1)) / units
                net[fields[4]] = net.get(fields[4], 0.0) + span
    return lengths


def summary(ratios):
    ratios = sorted(ratios)
    if not ratios:
        return None
    count = len(ratios)

    def percentile(fraction):
        return ratios[min(count - 1, int(fraction * count))]

    return {
        "count": count,
        "median": statistics.median(ratios),
        "mean": statistics.fmean(ratios),
        "p10": percentile(0.10),
        "p25": percentile(0.25),
        "p75": percentile(0.75),
        "p90": percentile(0.90),
    }


def ratio_rows(reference, estimate, names, index):
    ratios = []
    total_reference = total_estimate = 0.0
    for name in names:
        if name not in reference or name not in estimate:
            continue
        value = estimate[name][index]
        extracted = reference[name][index]
        if value <= 0 or extracted <= 0:
            continue
        ratios.append(extracted / value)
        total_reference += extracted
        total_estimate += value
    row = summary(ratios)
    if row:
        row["sum"] = total_reference / total_estimate
    return row


def print_ratio_table(title, reference, sources, groups):
    print(f"\n{title}")
    print(f"{'source':<14}{'nets':<8}{'qty':<4}{'count':>7}{'median':>8}{'mean':>8}"
          f"{'p10':>8}{'p25':>8}{'p75':>8}{'p90':>8}{'sum':>8}")
    for source, estimate in sources.items():
        for group, names in groups.items():
            for index, quantity in ((0, "C"), (1, "R")):
                row = ratio_rows(reference, estimate, names, index)
                if not row:
                    continue
                print(f"{source:<14}{group:<8}{quantity:<4}{row['count']:>7}"
                      + "".join(f"{row[key]:>8.3f}" for key in ("median", "mean", "p10", "p25", "p75", "p90", "sum")))


def fit(rows, targets, columns):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    active = list(range(len(columns)))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], vector, rcond=None)
        negative = [active[i] for i, value in enumerate(solution) if value < 0]
        if not negative:
            break
        active = [column for column in active if column not in negative]
    values = dict.fromkeys(columns, 0.0)
    for column, value in zip(active, solution):
        values[columns[column]] = value
    predicted = matrix[:, active] @ solution
    error = numpy.abs(predicted - vector) / numpy.maximum(vector, 1e-9)
    return values, float(numpy.median(error))


def wire_rc(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--extracted", required=True, help="sign-off SPEF")
    parser.add_argument("--eco", help="SPEF of the ECO's extraction on the same database")
    parser.add_argument("--rc", help="layer RC file the estimates used")
    parser.add_argument("--fit", action="store_true", help="fit layer values against the routed wires")
    arguments = parser.parse_args()
    out = arguments.out

    kinds = {}
    for line in (out / "nets.tsv").read_text().splitlines():
        name, kind, _ = line.split("\t")
        kinds[name.replace("\\", "")] = kind
    path_nets = {}
    for line in (out / "path_nets.txt").read_text().splitlines():
        endpoint, net = line.split("\t")
        path_nets.setdefault(net.replace("\\", ""), endpoint)

    extracted = read_spef(arguments.extracted)
    sources = {}
    for source in ("placement", "global_route"):
        sources[source] = read_spef(out / f"{source}.spef")
    if arguments.eco:
        sources["eco"] = read_spef(arguments.eco)
    groups = {
        "signal": [name for name, kind in kinds.items() if kind == "signal"],
        "clock": [name for name, kind in kinds.items() if kind == "clock"],
        "paths": list(path_nets),
    }
    print_ratio_table("Extracted over estimated, per net", extracted, sources, groups)

    # Signal nets by extracted capacitance, where short nets and long ones
    # part ways
    print("\nExtracted over estimated C, signal nets by extracted C (median)")
    classes = ((0, 5), (5, 20), (20, 50), (50, math.inf))
    print(f"{'source':<14}" + "".join(f"{f'{low:g}-{high:g} fF':>14}" for low, high in classes))
    for source, estimate in sources.items():
        line = f"{source:<14}"
        for low, high in classes:
            names = [name for name in groups["signal"] if low <= extracted.get(name, (-1, 0))[0] < high]
            row = ratio_rows(extracted, estimate, names, 0)
            line += f"{row['median'] if row else math.nan:>8.3f} {row['count'] if row else 0:>5d}"
        print(line)

    # Every net, for other tables
    with open(out / "nets_rc.tsv", "w") as table:
        table.write("net\tkind\tC_extracted\t" + "\t".join(f"C_{source}" for source in sources)
                    + "\tR_extracted\t" + "\t".join(f"R_{source}" for source in sources) + "\n")
        for name, kind in sorted(kinds.items()):
            if name not in extracted:
                continue
            values = [extracted[name][0]] + [estimate.get(name, (math.nan, math.nan))[0] for estimate in sources.values()]
            values += [extracted[name][1]] + [estimate.get(name, (math.nan, math.nan))[1] for estimate in sources.values()]
            table.write(f"{name}\t{kind}\t" + "\t".join(f"{value:.4g}" for value in values) + "\n")

    # Nets of the worst paths
    print("\nNets of the worst paths (C in fF, R in ohm)")
    header = f"{'net':<44}{'C ext':>8}" + "".join(f"{'C ' + source[:5]:>10}" for source in sources)
    header += f"{'R ext':>8}" + "".join(f"{'R ' + source[:5]:>10}" for source in sources)
    print(header)
    for name in sorted(path_nets, key=lambda net: -extracted.get(net, (0, 0))[0])[:25]:
        if name not in extracted:
            continue
        line = f"{name[-43:]:<44}{extracted[name][0]:>8.1f}"
        line += "".join(f"{estimate.get(name, (math.nan, 0))[0]:>10.1f}" for estimate in sources.values())
        line += f"{extracted[name][1]:>8.0f}"
        line += "".join(f"{estimate.get(name, (0, math.nan))[1]:>10.0f}" for estimate in sources.values())
        print(line)

    # Slack of the worst endpoints
    tables = {}
    for file in sorted(out.glob("slack_*.tsv")):
        tables[file.stem[6:]] = dict(line.split("\t") for line in file.read_text().splitlines())
    order = [source for source in ("extracted", "placement", "global_route", "eco") if source in tables]
    if "extracted" not in tables:
        raise SystemExit("FAIL no slack table of the extraction")
    print("\nWorst and total negative setup slack (ns) under each source")
    for key in ("worst", "tns"):
        print(f"{key:<14}" + "".join(f"{source[:12]:>14}" for source in order))
        print(f"{'':<14}" + "".join(f"{float(tables[source][key]) * 1e9:>14.3f}" for source in order))
    endpoints = [key for key in tables["extracted"] if key not in ("worst", "tns")]
    for source in order:
        missing = [key for key in endpoints if key not in tables[source]]
        if missing:
            raise SystemExit(f"FAIL {source}: no slack for {len(missing)} endpoints, {missing[0]} first")
    for ranking in [source for source in ("extracted", "global_route") if source in tables]:
        worst = sorted(endpoints, key=lambda key: float(tables[ranking][key]))[:WORST_ENDPOINTS]
        print(f"\nSetup slack (ns) of the {len(worst)} worst endpoints under {ranking}")
        print(f"{'endpoint':<48}" + "".join(f"{source[:12]:>14}" for source in order))
        for key in worst:
            print(f"{key[-47:]:<48}" + "".join(f"{float(tables[source][key]):>14.3f}" for source in order))
        for source in order[1:]:
            leads = sorted(float(tables[source][key]) - float(tables["extracted"][key]) for key in worst)
            print(f"LEAD {source} on the {len(worst)} worst under {ranking}: median {statistics.median(leads):.3f} ns,"
                  f" mean {statistics.fmean(leads):.3f}, min {leads[0]:.3f}, max {leads[-1]:.3f}")

    if not arguments.fit:
        return

    # Routed wires against guides, per layer
    routes = read_def_routes(out / "routed.def")
    guides = read_guides(out / "guides.txt", 1000.0)
    signal = [name for name in groups["signal"] if name in routes and name in extracted]
    print("\nRouted and guide length per layer, signal nets (mm)")
    print(f"{'layer':<10}{'routed':>10}{'guides':>10}{'ratio':>8}")
    detour = {}
    for layer in LAYERS:
        routed = sum(routes[name].get(layer, 0.0) for name in signal)
        guided = sum(guides.get(name, {}).get(layer, 0.0) for name in signal)
        detour[layer] = routed / guided if guided else 1.0
        print(f"{layer:<10}{routed / 1e3:>10.1f}{guided / 1e3:>10.1f}{detour[layer]:>8.3f}")
    for cut in CUTS:
        print(f"{cut:<10}{sum(routes[name].get(cut, 0) for name in signal):>10d} vias")

    # Layer values against the routed wires
    columns = LAYERS
    capacitance, cap_error = fit([[routes[name].get(layer, 0.0) for layer in LAYERS] for name in signal],
                                 [extracted[name][0] for name in signal], columns)
    resistance, res_error = fit([[routes[name].get(layer, 0.0) for layer in LAYERS]
                                 + [routes[name].get(cut, 0) for cut in CUTS] for name in signal],
                                [extracted[name][1] for name in signal], LAYERS + CUTS)
    print("\nLayer values fitted to the extraction over the routed wires")
    print(f"{'layer':<10}{'C fF/um':>10}{'R ohm/um':>10}{'detour':>8}")
    for layer in LAYERS:
        print(f"{layer:<10}{capacitance[layer]:>10.4f}{resistance[layer]:>10.4f}{detour[layer]:>8.3f}")
    for cut in CUTS:
        print(f"{cut:<10}{'':>10}{resistance[cut]:>10.2f} ohm per via")
    print(f"median relative error of the fit: C {cap_error:.3f}, R {res_error:.3f}")

    # Layer values for the global-route estimate, fitted against its own
    # lengths per layer and cut counts (pin stubs on Metal2 included), by
    # least squares on each net's capacitance and summed resistance. Via2 to
    # Via4 keep the extraction's values, because the placement estimate
    # takes each pin's resistance from their mean.
    routed_cuts = {cut: resistance[cut] for cut in CUTS[1:]}
    unit_files = {name: out / f"unit_{name}.spef" for name in LAYERS[1:] + CUTS}
    missing = [str(file) for file in unit_files.values() if not file.exists()]
    if missing:
        raise SystemExit(f"FAIL no unit estimate {missing[0]} (run rc_correlation.tcl with UNIT_RC=1)")
    units = {name: read_spef(file) for name, file in unit_files.items()}
    estimated = units[LAYERS[1]]
    names = [name for name in signal if name in estimated
             and sum(units[layer][name][0] for layer in LAYERS[1:]) > 0]
    lengths = [[units[layer][name][0] for layer in LAYERS[1:]] for name in names]
    counts = [[units[cut][name][1] for cut in CUTS] for name in names]
    capacitance, cap_error = fit(lengths, [extracted[name][0] for name in names], LAYERS[1:])
    held = [sum(routed_cuts[cut] * row[index + 1] for index, cut in enumerate(CUTS[1:])) for row in counts]
    resistance, res_error = fit([length + row[:1] for length, row in zip(lengths, counts)],
                                [extracted[name][1] - offset for name, offset in zip(names, held)],
                                LAYERS[1:] + CUTS[:1])
    resistance.update(routed_cuts)
    res_error = statistics.median(
        abs(sum(resistance[key] * value for key, value in zip(LAYERS[1:] + CUTS, length + row)) - extracted[name][1])
        / extracted[name][1] for name, length, row in zip(names, lengths, counts) if extracted[name][1] > 0)
    print(f"\nGlobal route's own lengths and cuts over {len(names)} signal nets, against the routed wires")
    print(f"{'layer':<10}{'estimate':>10}{'routed':>10}{'C fF/um':>10}{'R ohm/um':>10}")
    for index, layer in enumerate(LAYERS[1:]):
        total = sum(row[index] for row in lengths)
        print(f"{layer:<10}{total / 1e3:>9.1f}m{sum(routes[name].get(layer, 0.0) for name in names) / 1e3:>9.1f}m"
              f"{capacitance[layer]:>10.4f}{resistance[layer]:>10.4f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut:<10}{sum(row[index] for row in counts):>10.0f}{sum(routes[name].get(cut, 0) for name in names):>10d}"
              f"{'':>10}{resistance[cut]:>10.2f} ohm per via")
    print(f"median relative error of the fit: C {cap_error:.3f}, R {res_error:.3f}")
    print("set_layer_rc lines (kohm/um, pF/um, kohm per cut):")
    for layer in LAYERS[1:]:
        print(f"set_layer_rc -layer {layer} -resistance {resistance[layer] * 1e-3:.3E}"
              f" -capacitance {capacitance[layer] * 1e-3:.3E}")
    for cut in CUTS:
        print(f"set_layer_rc -via {cut:<7} -resistance {resistance[cut] * 1e-3:.2E}")

    # Wire values for the placement estimate
    if arguments.rc and "placement" in sources:
        old = wire_rc(arguments.rc)
        placement = sources["placement"]
        print("\nWire values for the placement estimate (length from the estimate's own C)")
        for kind in ("signal", "clock"):
            res_per_um, cap_per_um = old[kind]
            names = [name for name in groups[kind] if name in placement and name in extracted and placement[name][0] > 0]
            length = sum(placement[name][0] / (cap_per_um * 1e3) for name in names)
            cap = sum(extracted[name][0] for name in names) / length
            res = sum(extracted[name][1] for name in names) / length
            print(f"{kind:<8} nets {len(names):>6}  steiner {length / 1e3:>9.1f} mm  "
                  f"C {cap:.4f} fF/um  R {res:.4f} ohm/um")


if __name__ == "__main__":
    main()

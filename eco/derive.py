#!/usr/bin/env python3
# ============================================================================
# derive.py  Changed cones between two synthesized netlists
# ============================================================================
"""Usage: derive.py LIBERTY BASE.v NEW.v PLAN.json

Compares the base and the patched synthesis register by register and writes
the ECO plan: the new registers, the gates to add, the pins to reconnect and
the derived counts."""

import json
import re
import sys

import numpy as np

WORDS = 16
ROUNDS = 4

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
            pin = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match and cell is not None:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin is not None:
            if match.group(1) == "input":
                cell["inputs"].append(pin)
            else:
                cell["outputs"].setdefault(pin, None)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin is not None:
            cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v['{m.group(1)}']", expr)
    if expr.strip() in ("0", "1"):
        value = int(expr.strip())
        return lambda v: np.full(WORDS, -value, dtype=np.int64).view(np.uint64)
    return eval("lambda v: " + expr)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][A-Za-z0-9_$.]*)\s*(\[\d+\])?|(\d+'[bh][0-9a-fA-F]+)")


def net_list(text, widths):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for match in TOKEN.finditer(text):
        escaped, escaped_index, plain, plain_index, constant = match.groups()
        if constant:
            size, value = constant.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            nets += [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            continue
        name = escaped if escaped else plain
        index = escaped_index if escaped else plain_index
        if index:
            nets.append(name + index)
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            nets.append(name)
    return nets


def read_netlist(path):
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^\s*(?:wire|input|output)\s*\[(\d+):(\d+)\]\s*(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(3).lstrip("\\")
        widths[name] = (int(match.group(1)), int(match.group(2)))
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(4).lstrip("\\")
        if match.group(2) is None:
            ports[name] = match.group(1)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = match.group(1)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", body):
            nets = net_list(pin_match.group(2), widths)
            if len(nets) == 1:
                pins[pin_match.group(1)] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin_match.group(1)}[{len(nets) - 1 - position}]"] = net
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def is_register(master):
    return "dfrbp" in master or "slgcp" in master


def is_buffer(master):
    return master.startswith("sg13g2_buf_")


class Design:
    def __init__(self, tag, liberty, ports, instances):
        self.tag = tag
        self.liberty = liberty
        self.alias = {}
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                bare = pin.split("[")[0]
                output = cell is not None and bare in cell["outputs"] if cell else pin_is_macro_output(pin)
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # Leaves: register and clock-gate outputs, macro outputs, input ports
    def leaf_key(self, net):
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if is_register(master) or master not in self.liberty:
            return f"leaf:{self.key(name)}/{pin}"
        return None

    # Registers go by the name of their output net, which synthesis keeps
    # more often than the instance name, unless that name is a number
    def key(self, name):
        master, pins = self.instances[name]
        if not is_register(master):
            return name
        output = pins.get("Q", pins.get("GCLK"))
        if output and not re.fullmatch(r"_\d+_", output):
            plain = "q:" + output
        elif not re.fullmatch(r"_\d+_", name):
            plain = name
        else:
            plain = f"anonymous:{self.tag}:{name}"
        return self.alias.get(plain, plain)

    def plain_key(self, name):
        alias, self.alias = self.alias, {}
        plain = self.key(name)
        self.alias = alias
        return plain

    def simulate(self, leaf_values):
        values = {}
        order = self.topological_order()
        for net in self.leaves:
            key = self.leaf_key(net)
            values[net] = leaf_values(key)
        for name in order:
            master, pins = self.instances[name]
            cell = self.liberty[master]
            inputs = {pin: values[pins[pin]] for pin in cell["inputs"] if pin in pins}
            for pin, function in cell["outputs"].items():
                if pin in pins and function:
                    values[pins[pin]] = self.functions[master][pin](inputs)
        return values

    def topological_order(self):
        if hasattr(self, "order"):
            return self.order
        self.functions = {}
        gates = [n for n, (m, _) in self.instances.items() if m in self.liberty and not is_register(m)]
        self.leaves = set()
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.leaf_key(net) is not None:
                    self.leaves.add(net)
        for net in list(self.loads):
            if self.leaf_key(net) is not None:
                self.leaves.add(net)
        for name in gates:
            master = self.instances[name][0]
            if master not in self.functions:
                cell = self.liberty[master]
                self.functions[master] = {p: compile_function(f, cell["inputs"])
                                          for p, f in cell["outputs"].items() if f}
        depth = {}
        ready = set(self.leaves)
        pending = {}
        for name in gates:
            master, pins = self.instances[name]
            inputs = [pins[p] for p in self.liberty[master]["inputs"] if p in pins]
            pending[name] = [net for net in inputs if net not in ready]
        order = []
        waiting = {}
        for name, nets in pending.items():
            for net in nets:
                waiting.setdefault(net, []).append(name)
        count = {name: len(set(nets)) for name, nets in pending.items()}
        stack = [name for name, left in count.items() if left == 0]
        done = set()
        while stack:
            name = stack.pop()
            if name in done:
                continue
            done.add(name)
            order.append(name)
            master, pins = self.instances[name]
            for pin in self.liberty[master]["outputs"]:
                net = pins.get(pin)
                for user in waiting.pop(net, []) if net else []:
                    count[user] -= 1
                    if count[user] == 0:
                        stack.append(user)
        if len(order) != len(gates):
            raise SystemExit(f"derive: {len(gates) - len(order)} gates in a combinational loop or undriven")
        self.order = order
        return order

    # Compare points: every input pin of a register, clock gate or macro,
    # and every output port
    def compare_points(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if is_register(master) or master not in self.liberty:
                for pin, net in pins.items():
                    if self.leaf_key(net) is None or not pin_is_output(self, name, pin):
                        if not pin_is_output(self, name, pin):
                            points[f"{self.key(name)}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points["port:" + port] = port
        return points


def pin_is_macro_output(pin):
    return pin.split("[")[0] in ("A_DOUT", "B_DOUT")


def pin_is_output(design, name, pin):
    master = design.instances[name][0]
    cell = design.liberty.get(master)
    if cell is None:
        return pin_is_macro_output(pin)
    return pin.split("[")[0] in cell["outputs"]


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def main():
    liberty_path, base_path, new_path, plan_path = sys.argv[1:5]
    liberty = read_liberty(liberty_path)
    base = Design("base", liberty, *read_netlist(base_path))
    new = Design("new", liberty, *read_netlist(new_path))

    # Random leaf values by key, shared by both netlists
    generator = np.random.default_rng(20261225)
    table = {}

    def leaf_values(key):
        if key.startswith("const:"):
            return np.full(WORDS, -int(key[6:]), dtype=np.int64).view(np.uint64)
        if key not in table:
            table[key] = generator.integers(0, 2**63, WORDS, dtype=np.int64).view(np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, WORDS, dtype=np.int64).view(np.uint64)
        return table[key]

    # Synthesis merges equal registers and keeps either name, so a register
    # of one netlist that the other lacks takes the name of the register
    # whose inputs read the same
    base_names = {base.key(n): n for n, (m, _) in base.instances.items() if is_register(m)}
    for attempt in range(8):
        base_values = base.simulate(leaf_values)
        new_values = new.simulate(leaf_values)

        # A register's own output reads the same marker in both netlists,
        # so that a register that holds its value can match
        marker = leaf_values("marker:own")

        def signature(design, name):
            master, pins = design.instances[name]
            own = f"leaf:{design.key(name)}/Q"
            values = []
            for pin in sorted(pins):
                if pin_is_output(design, name, pin):
                    continue
                value = design.simulate_cone(
                    pins[pin], lambda key: marker if key == own else leaf_values(key))
                values.append(value.tobytes())
            return master, tuple(values)
        new_keys = {new.key(n) for n, (m, _) in new.instances.items() if is_register(m)}
        by_signature = {}
        for key, name in base_names.items():
            if key not in new_keys:
                by_signature.setdefault(signature(base, name), key)
        added = 0
        for name, (master, pins) in new.instances.items():
            if not is_register(master) or new.key(name) in base_names:
                continue
            match = by_signature.get(signature(new, name))
            if match is not None:
                new.alias[new.plain_key(name)] = match
                added += 1
        print(f"derive: pass {attempt}: {added} registers matched by their inputs", flush=True)
        if added == 0:
            break
        new.__dict__.pop("order", None)

    # Registers keep their names, so a compare point of the patched netlist
    # is new, changed or equal
    base_points = base.compare_points()
    new_points = new.compare_points()
    changed = []
    base_keys = {base.key(n) for n in base.instances}
    for point, net in sorted(new_points.items()):
        if point.rsplit("/", 1)[0] not in base_keys and not point.startswith("port:"):
            changed.append((point, "new"))
            continue
        if point not in base_points:
            changed.append((point, "new pin"))
            continue
        if not np.array_equal(new_values[net], base_values[base_points[point]]):
            changed.append((point, "changed"))
    new_keys = {new.key(n) for n in new.instances}
    new_registers = sorted(n for n, (m, _) in new.instances.items() if is_register(m) and new.key(n) not in base_keys)
    removed_registers = sorted(n for n, (m, _) in base.instances.items()
                               if is_register(m) and base.key(n) not in new_keys)
    base_by_key = {base.key(n): n for n in base.instances}

    # Base nets by value, driven by logic rather than buffers
    by_value = {}
    for net, value in base_values.items():
        driver = base.driver.get(net)
        if driver and is_buffer(base.instances[driver[0]][0]):
            continue
        by_value.setdefault(value.tobytes(), net)

    def base_reference(net):
        if net.startswith("const:"):
            return {"const": int(net[6:])}
        if net not in base.driver:
            return {"port": net}
        name, pin = base.driver[net]
        return {"base": [name, pin]}

    # A leaf substitution: the changed point's base cone gives the patched
    # value once one leaf reads a new register in place of an old one
    def substitute(point, base_net):
        base_support = set(cone_leaves(base, base_net))
        new_support = set(cone_leaves(new, new_points[point]))
        new_leaves = [f"leaf:{new.key(r)}/Q" for r in new_registers]
        for old in sorted(base_support - new_support):
            for replacement in [leaf for leaf in new_leaves if leaf in new_support]:
                trial = dict(table)

                def trial_values(key, old=old, replacement=replacement):
                    if key == old:
                        return leaf_values(replacement)
                    return leaf_values(key)
                values = base.simulate_cone(base_net, trial_values)
                if np.array_equal(values, new_values[new_points[point]]):
                    return old, replacement
        return None

    gates = []
    rewires = []
    created = {}
    counter = [0]

    def realize(net):
        if net.startswith("const:"):
            return {"const": int(net[6:])}
        if net in created:
            return created[net]
        key = new.leaf_key(net)
        if key is not None and key.startswith("leaf:"):
            register = key[5:].rsplit("/", 1)[0]
            if register in {new.key(r) for r in new_registers}:
                created[net] = {"new": net}
                return created[net]
        match = by_value.get(new_values[net].tobytes())
        if match is not None:
            created[net] = base_reference(match)
            return created[net]
        if key is not None:
            raise SystemExit(f"derive: leaf {key} has no base net")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if is_buffer(master):
            created[net] = realize(pins["A"])
            return created[net]
        counter[0] += 1
        gate = {"name": f"eco_{counter[0]}", "master": master, "pins": {}}
        created[net] = {"new": f"eco_net_{counter[0]}"}
        for input_pin in liberty[master]["inputs"]:
            gate["pins"][input_pin] = realize(pins[input_pin])
        gate["pins"][pin] = created[net]
        gates.append(gate)
        return created[net]

    print(f"derive: {len(changed)} compare points new or changed", flush=True)
    for point, kind in changed:
        print(f"  {kind:8s} {point}", flush=True)
    substitutions = []
    for point, kind in changed:
        if point.startswith("port:"):
            raise SystemExit(f"derive: output {point} changed; not handled")
        if kind == "changed":
            result = substitute(point, base_points[point])
            if result:
                substitutions.append((point, result))
                continue
        name, pin = point.rsplit("/", 1)
        reference = realize(new_points[point])
        if kind == "changed":
            rewires.append({"inst": base_by_key[name], "pin": pin, "ref": reference})

    registers = []
    for name in new_registers:
        master, pins = new.instances[name]
        entry = {"name": name, "master": master, "pins": {}}
        for pin, net in pins.items():
            if pin_is_output(new, name, pin):
                entry["pins"][pin] = {"new": net}
            else:
                entry["pins"][pin] = realize(net)
        registers.append(entry)

    referenced = {r["base"][0] for entry in gates + registers for r in entry["pins"].values() if "base" in r}

    # Pins that read the old leaf inside the substituted cones move to the
    # new register. A gate of those cones that also feeds other logic is
    # first moved as well, which holds wherever that logic does not depend on
    # the old leaf; otherwise it keeps its inputs and gets an ECO copy for the
    # substituted cones. Copies lengthen the paths through them.
    def check(gates_trial, rewires_trial):
        edited = apply_plan(base, registers, gates_trial, rewires_trial)
        for _ in range(ROUNDS):
            table.clear()
            edited_values = edited.simulate(leaf_values)
            trial_values = new.simulate(leaf_values)
            edited_points = edited.compare_points()
            for point, net in new_points.items():
                if point not in edited_points:
                    return False
                if not np.array_equal(trial_values[net], edited_values[edited_points[point]]):
                    return False
        return True

    for copy_shared in (False, True):
        gates_trial = list(gates)
        rewires_trial = list(rewires)
        counter_trial = [counter[0]]
        for old, replacement in sorted({s for _, s in substitutions}):
            points = [p for p, s in substitutions if s == (old, replacement)]
            register = [r for r in new_registers if new.key(r) == replacement[5:-2]][0]
            target = {"new": new.instances[register][1]["Q"]}
            substitute_edits(base, [base_points[p] for p in points],
                             {tuple(p.rsplit("/", 1)) for p in points}, old, target, gates_trial,
                             rewires_trial, counter_trial, referenced if copy_shared else set(), copy_shared)
        if not substitutions or check(gates_trial, rewires_trial):
            break
    gates[:] = gates_trial
    rewires[:] = rewires_trial
    print(f"derive: substitution {'with' if copy_shared else 'without'} copies of shared gates", flush=True)

    # Counts that the ECO's goals derive from. Gates are counted without the
    # synthesis buffers, which the floorplan removes; the nets are those of
    # the base whose pins change, the new ones, the two scan insertions
    # (the successor's scan input and the scan enable) and the clock leaves.
    edited = apply_plan(base, registers, gates, rewires)
    dead = sorted(set(dead_gates(edited)) - set(dead_gates(base)))
    new_nets = set()
    for entry in registers + gates:
        for pin, reference in entry["pins"].items():
            if "new" in reference:
                new_nets.add(reference["new"])
    loaded = set()
    for entry in registers + gates:
        for pin, reference in entry["pins"].items():
            if pin in ("CLK",) or "new" in reference:
                continue
            loaded.add(json.dumps(reference, sort_keys=True))
    unloaded = set()
    for rewire in rewires:
        unloaded.add(through_buffers(base, base.instances[rewire["inst"]][1][rewire["pin"]]))
    for name in dead:
        master, pins = base.instances[name]
        for pin in liberty[master]["inputs"]:
            if pin in pins:
                unloaded.add(through_buffers(base, pins[pin]))
    scan_nets = 2 * len(registers)
    counts = {
        "registers_added": len(registers),
        "gates_added": len(gates),
        "cells_added": len(registers) + len(gates),
        "gates_removed": len(dead),
        "nets_new": len(new_nets),
        "nets_loaded": len(loaded),
        "nets_unloaded": len(unloaded),
        "scan_nets": scan_nets,
        "clock_leaves": len(registers),
    }
    counts["nets_changed"] = (counts["nets_new"] + counts["nets_loaded"] + counts["nets_unloaded"]
                              + scan_nets + counts["clock_leaves"])

    plan = {
        "counts": counts,
        "changed_points": [{"point": p, "kind": k} for p, k in changed],
        "substitutions": [{"point": p, "old": o, "new": n} for p, (o, n) in substitutions],
        "registers": registers,
        "gates": gates,
        "rewires": rewires,
        "removed_registers": removed_registers,
    }
    json.dump(plan, open(plan_path, "w"), indent=1)

    # Check: the base with the plan's edits gives the patched value at every
    # compare point, for fresh random leaves
    edited = apply_plan(base, registers, gates, rewires)
    for _ in range(ROUNDS):
        table.clear()
        edited_values = edited.simulate(leaf_values)
        new_values = new.simulate(leaf_values)
        edited_points = edited.compare_points()
        for point, net in new_points.items():
            if point not in edited_points:
                owners = [n for n, (m, _) in edited.instances.items() if is_register(m) and edited.key(n) == point.rsplit("/", 1)[0]]
                plain = [n for n, (m, _) in new.instances.items() if is_register(m) and new.key(n) == point.rsplit("/", 1)[0]]
                print(owners, plain, [n for n, (m, p) in base.instances.items() if p.get("Q") == "carrier_tentative_gains[5]"], [(n, edited.instances[n]) for n, (m, p) in edited.instances.items() if p.get("Q") == "carrier_tentative_gains[5]"][:2])
                raise SystemExit(f"derive: check: {point} missing after the edits")
            if not np.array_equal(new_values[net], edited_values[edited_points[point]]):
                raise SystemExit(f"derive: check: {point} differs after the edits")
    print(f"derive: {len(changed)} compare points new or changed, {len(substitutions)} by a leaf substitution")
    print(f"derive: {len(registers)} registers and {len(gates)} gates to add, {len(rewires)} pins to reconnect")
    for key, value in counts.items():
        print(f"derive: count {key} {value}")
    for point, kind in changed:
        print(f"  {kind:8s} {point}")


def through_buffers(design, net):
    while net in design.driver:
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        if not is_buffer(master):
            break
        net = pins["A"]
    return net


def real_loads(design, net):
    loads = []
    for name, pin in design.loads.get(net, []):
        master, pins = design.instances[name]
        if is_buffer(master):
            output = [n for p, n in pins.items() if pin_is_output(design, name, p)][0]
            loads += real_loads(design, output)
        else:
            loads.append((name, pin))
    return loads


def substitute_edits(design, point_nets, point_pins, old, target, gates, rewires, counter, referenced,
                     copy_shared):
    # Gates of the points' cones that depend on the old leaf, in order
    cone = set()
    stack = list(point_nets)
    seen = set()
    while stack:
        net = through_buffers(design, stack.pop())
        if net in seen or design.leaf_key(net) is not None:
            continue
        seen.add(net)
        name, pin = design.driver[net]
        cone.add(name)
        master, pins = design.instances[name]
        stack += [pins[p] for p in design.liberty[master]["inputs"] if p in pins]
    order = [name for name in design.topological_order() if name in cone]

    def source(name, pin):
        return through_buffers(design, design.instances[name][1][pin])

    def output(name):
        master, pins = design.instances[name]
        return [n for p, n in pins.items() if pin_is_output(design, name, p)][0]
    dependent = set()
    for name in order:
        master, pins = design.instances[name]
        for pin in design.liberty[master]["inputs"]:
            net = source(name, pin)
            if design.leaf_key(net) == old or design.driver.get(net, ("",))[0] in dependent:
                dependent.add(name)
    private = set()
    for name in reversed(order):
        if name not in dependent:
            continue
        loads = real_loads(design, output(name))
        if not copy_shared or (name not in referenced and all(
                load[0] in private or (design.key(load[0]), load[1]) in point_pins for load in loads)):
            private.add(name)
    copies = {}
    for name in order:
        if name not in dependent or name in private:
            continue
        master, pins = design.instances[name]
        counter[0] += 1
        copy = {"name": f"eco_{counter[0]}", "master": master, "pins": {}}
        for pin in design.liberty[master]["inputs"]:
            net = source(name, pin)
            driver = design.driver.get(net, ("",))[0]
            if design.leaf_key(net) == old:
                copy["pins"][pin] = target
            elif driver in copies:
                copy["pins"][pin] = copies[driver]
            else:
                copy["pins"][pin] = reference_of(design, net)
        copies[name] = {"new": f"eco_net_{counter[0]}"}
        copy["pins"][[p for p in pins if pin_is_output(design, name, p)][0]] = copies[name]
        gates.append(copy)

    # Private gates and the points read the new value in place
    readers = [(name, pin) for name in private for pin in design.liberty[design.instances[name][0]]["inputs"]]
    for name, pin in readers + [(n, p) for n, (m, pins) in design.instances.items()
                                for p in pins if (design.key(n), p) in point_pins]:
        if pin not in design.instances[name][1]:
            continue
        net = source(name, pin)
        driver = design.driver.get(net, ("",))[0]
        if design.leaf_key(net) == old:
            rewires.append({"inst": name, "pin": pin, "ref": target})
        elif driver in copies:
            rewires.append({"inst": name, "pin": pin, "ref": copies[driver]})


def reference_of(design, net):
    if net.startswith("const:"):
        return {"const": int(net[6:])}
    if net not in design.driver:
        return {"port": net}
    name, pin = design.driver[net]
    return {"base": [name, pin]}


def dead_gates(design):
    dead = set()
    while True:
        found = False
        for name, (master, pins) in design.instances.items():
            if name in dead or master not in design.liberty or is_register(master):
                continue
            if not design.liberty[master]["inputs"]:
                continue
            outputs = [n for p, n in pins.items() if pin_is_output(design, name, p)]
            if any(n in design.ports for n in outputs):
                continue
            live = False
            for net in outputs:
                for load, pin in design.loads.get(net, []):
                    if load not in dead:
                        live = True
            if not live:
                dead.add(name)
                found = True
        if not found:
            break
    return sorted(n for n in dead if not is_buffer(design.instances[n][0]))


def cone_leaves(design, net):
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = design.leaf_key(net)
        if key is not None:
            leaves.add(key)
            continue
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        stack += [pins[p] for p in design.liberty[master]["inputs"] if p in pins]
    return sorted(leaves)


def cone_pins_reading(design, net, leaf):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or design.leaf_key(net) is not None:
            continue
        seen.add(net)
        name, pin = design.driver[net]
        master, pins = design.instances[name]
        for input_pin in design.liberty[master]["inputs"]:
            source = pins.get(input_pin)
            if source is None:
                continue
            if design.leaf_key(source) == leaf:
                found.add((name, input_pin))
            else:
                stack.append(source)
    return found


def simulate_cone(self, net, leaf_values):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        key = self.leaf_key(net)
        if key is not None:
            values[net] = leaf_values(key)
            return values[net]
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        inputs = {p: value(pins[p]) for p in self.liberty[master]["inputs"] if p in pins}
        values[net] = self.functions[master][pin](inputs)
        return values[net]
    sys.setrecursionlimit(100000)
    return value(net)


Design.simulate_cone = simulate_cone


def apply_plan(base, registers, gates, rewires):
    instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}

    def net_of(reference):
        if "const" in reference:
            return f"const:{reference['const']}"
        if "port" in reference:
            return reference["port"]
        if "new" in reference:
            return reference["new"]
        name, pin = reference["base"]
        return base.instances[name][1][pin]
    for entry in registers + gates:
        instances[entry["name"]] = (entry["master"], {p: net_of(r) for p, r in entry["pins"].items()})
    for rewire in rewires:
        instances[rewire["inst"]][1][rewire["pin"]] = net_of(rewire["ref"])
    return Design(base.tag, base.liberty, base.ports, instances)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# unreset_xinject.py  X injection into unreset registers and SRAMs
# ============================================================================

"""Usage: unreset_xinject.py [--extra-port PORT] [--sram DIR [--sram-cycle N]] NETLIST OUT

Writes OUT, a Verilog module (unreset_xinject) that sets every register
without reset in the testbench's DUT to X at the first clk_core edge after
each fall of the data-path enable register. NETLIST is the netlist that
Icarus compiles: the flow's own, or the copy with plain names in groups
that scripts/sdf_for_icarus.tcl writes.

A register without reset is a flip-flop whose RESET_B (and SET_B, if it
has one) is tied high, through a tie-high cell or a constant. A register
whose D input comes, through buffers only, from an input port, a tie cell
or another such register takes nothing from the data path, so it is left
out (the reset synchronizers and unused spares). --extra-port also injects
the register that drives the output port PORT through buffers, such as
m_axis_llr_tdata[0], whatever its reset.

--sram also sets every word of each SRAM macro's memory array, and the
macro's two read-data registers, to X at the same instants. DIR holds the
kit's SRAM models: the macros are the netlist's cells whose master is a
kit SRAM (RM_IHPSG13_*), each with its model DIR/MASTER.v, and the array
and registers are found in the behavioural module that it instantiates. --sram-cycle sets the macros to X once more in
cycle N of the run, which must lie where their contents are in use.
"""

import argparse
import glob
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
CONSTANT = re.compile(r"\d+'[bB]([01xXzZ])$|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+$|\d+$")
FLIP_FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
BENCH = "swordfish_demod_tb"
SRAM_ARRAY = "mem_arr"
SRAM_READS = ("dr_a_r", "dr_b_r")
SRAM_CLOCKS = ("A_CLK", "B_CLK")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_key(name, bit=None):
    """Name of one bit: escaped names without their backslash."""
    base = name[1:] if name.startswith("\\") else name
    return base if bit is None else f"{base}[{bit}]"


def expression(items):
    """Net keys of a pin expression, most significant bit first."""
    keys = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in "{},":
            position += 1
            continue
        match = CONSTANT.match(item)
        if match:
            keys.append("const:" + (match.group(1) or "?"))
            position += 1
            continue
        if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            keys.append(net_key(item, items[position + 2]))
            position += 4
            continue
        keys.append(net_key(item))
        position += 1
    return keys


def parse_modules(text):
    """Modules as {name: (inputs, cells)}; a cell is (master, instance, {pin: keys})."""
    modules = {}
    words = tokens(text)
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        name = words[position + 1]
        position = words.index(";", position) + 1
        inputs = set()
        cells = []
        while words[position] != "endmodule":
            end = words.index(";", position)
            statement = words[position:end]
            position = end + 1
            kind = statement[0]
            if kind == "input":
                inputs.update(net_key(word) for word in statement[1:]
                              if not re.match(r"[\d\[\]:,]", word))
            elif kind in ("output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            elif kind == "assign":
                equals = statement.index("=")
                left = expression(statement[1:equals])
                right = expression(statement[equals + 1:])
                for target, source in zip(left, right):
                    cells.append(("assign", ("assign", target), {"A": [source], "X": [target]}))
            else:
                master, instance = statement[0], statement[1]
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == "." and index + 2 < len(statement):
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        index = start
                        while depth > 0 or statement[index] != ")":
                            depth += {"(": 1, ")": -1}.get(statement[index], 0)
                            index += 1
                        pins[pin] = expression(statement[start:index])
                    index += 1
                cells.append((master, (instance,), pins))
        modules[name] = (inputs, cells)
        position += 1
    return modules


def flatten(modules):
    """Top module's cells with every net named at the top, and its input bits."""
    instantiated = {cell[0] for _, cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in the netlist: {' '.join(tops[:5])}")
    top = tops[0]
    inputs, cells = modules[top]
    flat = []
    for master, instance, pins in cells:
        if master not in modules:
            flat.append((master, instance, pins))
            continue
        _, inner_cells = modules[master]
        ports = {pin: keys[0] for pin, keys in pins.items() if keys}
        for inner_master, inner_instance, inner_pins in inner_cells:
            mapped = {pin: [key if key.startswith("const:") else ports.get(key, f"{instance[0]}/{key}")
                            for key in keys]
                      for pin, keys in inner_pins.items()}
            flat.append((inner_master, instance + inner_instance, mapped))
    return top, inputs, flat


def reference(instance):
    """Hierarchical name of a cell under the bench's DUT."""
    return ".".join([BENCH, "dut"] + [part + " " if part.startswith("\\") else part for part in instance])


def name(instance):
    return ".".join(part.lstrip("\\") for part in instance)


# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------

def read_model(path):
    try:
        with open(path) as file:
            return re.sub(r"//[^\n]*", " ", file.read())
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def sram_model(folder, master, cores):
    """Instance, data width and word count of the array inside MASTER's model."""
    text = read_model(f"{folder}/{master}.v")
    if not re.search(rf"\bmodule\s+{master}\b", text):
        fail(f"{folder}/{master}.v has no module {master}")

    # The model instantiates its core once in each branch of FUNCTIONAL
    found = set()
    for core, overrides, instance in re.findall(r"\b(\w+)\s*#\s*\(((?:[^()]|\([^()]*\))*)\)\s*(\w+)\s*\(", text):
        parameters = dict(re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", overrides))
        if "P_DATA_WIDTH" in parameters and "P_ADDR_WIDTH" in parameters:
            found.add((core, instance, int(parameters["P_DATA_WIDTH"]), int(parameters["P_ADDR_WIDTH"])))
    if len(found) != 1:
        fail(f"{folder}/{master}.v: {len(found)} different core instances with P_DATA_WIDTH and P_ADDR_WIDTH")
    core, instance, width, address_width = found.pop()

    if core not in cores:
        defining = []
        for model in sorted(glob.glob(f"{folder}/*.v")):
            if re.search(rf"\bmodule\s+{core}\b", read_model(model)):
                defining.append(model)
        if len(defining) != 1:
            fail(f"{len(defining)} models in {folder} define {core}, one expected")
        body = read_model(defining[0])
        for register in (SRAM_ARRAY,) + SRAM_READS:
            if not re.search(rf"\breg\b[^;]*\b{register}\b", body):
                fail(f"{defining[0]}: no register {register} in {core}")
        cores[core] = defining[0]
    return instance, width, 2 ** address_width


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extra-port")
    parser.add_argument("--sram")
    parser.add_argument("--sram-cycle", type=int)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()
    if arguments.sram_cycle is not None and (arguments.sram is None or arguments.sram_cycle < 2):
        fail("--sram-cycle needs --sram and a cycle after the first")

    try:
        with open(arguments.netlist) as file:
            text = file.read()
    except OSError as error:
        fail(f"{arguments.netlist}: {error.strerror}")
    top, inputs, cells = flatten(parse_modules(text))

    driver = {}
    for cell in cells:
        master, _, pins = cell
        for pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
            for key in pins.get(pin, []):
                driver[key] = (cell, pin)

    def source(key):
        """Net behind buffers, and the cell and pin that drive it."""
        while key in driver:
            cell, pin = driver[key]
            if cell[0] == "assign" or BUFFER.match(cell[0]):
                key = cell[2]["A"][0]
                continue
            return key, cell, pin
        return key, None, None

    # Tie-high nets
    high = {"const:1"}
    for master, _, pins in cells:
        if master == TIE_HIGH:
            high.update(pins["L_HI"])

    # Flip-flops, those without reset and the enable register
    flops = [cell for cell in cells if FLIP_FLOP.match(cell[0]) and "CLK" in cell[2]]
    unreset = [cell for cell in flops
               if cell[2].get("RESET_B", ["const:1"])[0] in high
               and cell[2].get("SET_B", ["const:1"])[0] in high]
    if not unreset:
        fail(f"no flip-flop with RESET_B tied high in {arguments.netlist} ({len(flops)} flip-flops)")

    enable = [cell for cell in flops if cell[2].get("Q") == ["datapath_enable_q"]]
    if not enable:
        enable = [cell for cell in flops if "datapath_enable_q" in name(cell[1])]
    if len(enable) != 1:
        fail(f"{len(enable)} registers drive datapath_enable_q, one expected")
    enable = enable[0]
    if enable in unreset:
        fail(f"the enable register {name(enable[1])} has no reset")

    # Registers that take nothing from the data path
    excluded = {}
    changed = True
    while changed:
        changed = False
        for cell in unreset:
            if cell[1] in excluded:
                continue
            key, origin, pin = source(cell[2]["D"][0])
            reason = None
            if key.startswith("const:") or (origin and origin[0] in (TIE_HIGH, TIE_LOW)):
                reason = "constant D"
            elif origin is None and re.sub(r"\[\d+\]$", "", key) in inputs:
                reason = f"D from input {key}"
            elif origin and origin[1] in excluded and pin == "Q":
                reason = f"D from {name(origin[1])}"
            if reason:
                excluded[cell[1]] = reason
                changed = True
    injected = [cell for cell in unreset if cell[1] not in excluded]

    extra = None
    if arguments.extra_port:
        _, extra, pin = source(arguments.extra_port)
        if extra is None or extra not in flops or pin != "Q":
            fail(f"no register drives the output {arguments.extra_port}")
        if extra not in injected:
            injected.append(extra)

    if not injected:
        fail("every register without reset is left out, nothing to inject")

    # SRAM macros, by the kit's model of their master
    macros = []
    cores = {}
    if arguments.sram:
        masters = sorted({cell[0] for cell in cells})
        models = {master: sram_model(arguments.sram, master, cores) for master in masters
                  if master.startswith("RM_IHPSG13_")}
        for cell in cells:
            if cell[0] not in models:
                continue
            missing = [pin for pin in SRAM_CLOCKS if not cell[2].get(pin)]
            if missing:
                fail(f"SRAM {name(cell[1])} has no net on {' '.join(missing)}")
            macros.append((cell, *models[cell[0]]))
        if not macros:
            fail(f"no SRAM cell (RM_IHPSG13_*) in {arguments.netlist}")
    words = sum(macro[3] for macro in macros)

    # ------------------------------------------------------------------------
    # Injection module
    # ------------------------------------------------------------------------

    clock = f"{BENCH}.clk_core"
    lines = [
        "// " + "=" * 76,
        "// unreset_xinject.v  X on registers without reset after a data-path reset"
        + (", and on SRAMs" if macros else ""),
        "// " + "=" * 76,
        "",
        f"// Written by scripts/unreset_xinject.py from {arguments.netlist}",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module unreset_xinject;",
        "",
        f"  localparam int REGISTERS = {len(injected)};",
    ]
    if macros:
        lines += [
            f"  localparam int MACROS    = {len(macros)};",
            f"  localparam int WORDS     = {words};",
        ]
    lines += [
        "",
        "  real     period_ns;",
        "  realtime last_edge;",
        "  realtime threshold;",
        "  int      injected;",
        "  int      unknown;",
        "  int      at_edge;",
        "  int      cycle;",
        "  int      events;",
        "  bit      window_reached;",
        "  event    start;",
        "  event    window_end;",
    ]
    if macros:
        lines += [
            "  int      macros_injected;",
            "  int      macros_unknown;",
            "  int      macros_at_edge;",
            "  event    live_start;",
        ]
    lines += [
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"period_ns=%f\", period_ns)) begin",
        "      period_ns = 7.518;",
        "    end",
        "  end",
        "",
        f"  always @(posedge {clock}) begin",
        "    last_edge = $realtime;",
        "  end",
        "",
        "  // A register takes the X at its own first clock edge after the half",
        "  // period that follows the edge of the fall, or at the falling edge",
        "  // after that if its clock is gated off. Its output must still be X",
        "  // at the next edge of the port clock, unless it is held in reset.",
        f"  always @(negedge {reference(enable[1])}.Q) begin",
        "    threshold      = last_edge + period_ns / 2.0;",
        "    injected       = 0;",
        "    unknown        = 0;",
        "    at_edge        = 0;",
    ]
    if macros:
        lines += [
            "    macros_injected = 0;",
            "    macros_unknown  = 0;",
            "    macros_at_edge  = 0;",
        ]
    lines += [
        "    window_reached = 1'b0;",
        "    -> start;",
        f"    @(posedge {clock});",
        f"    @(negedge {clock});",
        f"    cycle          = {BENCH}.cycle;",
        "    window_reached = 1'b1;",
        "    -> window_end;",
        "    #0.05;",
        "    events = events + 1;",
    ]
    if macros:
        lines += [
            "    $display(\"XINJECT %0d cycle %0d: %0d of %0d registers without reset set to X, %0d at their own clock edge, %0d of %0d SRAMs (%0d words) set to X, %0d at their own clock edge\",",
            "             events, cycle, injected, REGISTERS, at_edge, macros_injected, MACROS, WORDS, macros_at_edge);",
        ]
    else:
        lines += [
            "    $display(\"XINJECT %0d cycle %0d: %0d of %0d registers without reset set to X, %0d at their own clock edge\",",
            "             events, cycle, injected, REGISTERS, at_edge);",
        ]
    lines += [
        f"    @(posedge {clock});",
        "    #0.05;",
        "    if (unknown != REGISTERS) begin",
        "      $display(\"XINJECT ERROR %0d registers not X at the next edge\", REGISTERS - unknown);",
        "    end",
    ]
    if macros:
        lines += [
            "    if (macros_unknown != MACROS) begin",
            "      $display(\"XINJECT ERROR %0d SRAMs not X at the next edge\", MACROS - macros_unknown);",
            "    end",
        ]
    lines += [
        "  end",
        "",
        "  // Registers",
        "  // The notifier starts at X, and a toggle of X gives X and no event, so",
        "  // it is set from its own known value. The change waits 10 ps to land",
        "  // after the capture at the same edge.",
    ]
    for cell in injected:
        path = reference(cell[1])
        lines += [
            "",
            "  initial forever begin",
            "    @(start);",
            "    do begin",
            f"      @(posedge {path}.CLK or window_end);",
            "    end while ($realtime <= threshold);",
            "    at_edge = at_edge + !window_reached;",
            "    #0.01;",
            f"    {path}.notifier = {path}.notifier === 1'b1 ? 1'b0 : 1'b1;",
            "    injected = injected + 1;",
            f"    @(posedge {clock});",
            f"    unknown = unknown + ({path}.Q === 1'bx || {path}.RESET_B !== 1'b1);",
            "  end",
        ]

    if arguments.sram_cycle is not None:
        lines += [
            "",
            "  // Live contents",
            "  // The SRAMs alone are set to X in the given cycle, with no reset near,",
            "  // so that the run must fail from that cycle on.",
            "  initial begin",
            "    do begin",
            f"      @(negedge {clock});",
            f"    end while ({BENCH}.cycle != {arguments.sram_cycle - 1});",
            "    threshold       = $realtime;",
            "    macros_injected = 0;",
            "    macros_unknown  = 0;",
            "    macros_at_edge  = 0;",
            "    window_reached  = 1'b0;",
            "    -> live_start;",
            f"    @(posedge {clock});",
            f"    @(negedge {clock});",
            f"    cycle           = {BENCH}.cycle;",
            "    window_reached  = 1'b1;",
            "    -> window_end;",
            "    #0.05;",
            "    events = events + 1;",
            "    $display(\"XINJECT %0d cycle %0d: %0d of %0d SRAMs (%0d words) set to X with their contents in use, %0d at their own clock edge\",",
            "             events, cycle, macros_injected, MACROS, WORDS, macros_at_edge);",
            f"    @(posedge {clock});",
            "    #0.05;",
            "    if (macros_unknown != MACROS) begin",
            "      $display(\"XINJECT ERROR %0d SRAMs not X at the next edge\", MACROS - macros_unknown);",
            "    end",
            "  end",
        ]

    if macros:
        lines += [
            "",
            "  // SRAMs",
            "  // Every word and both read-data registers go to X 10 ps after the",
            "  // later of the two port clocks' edges, so that a write or read at",
            "  // that edge is lost as well.",
        ]
    for index, (cell, instance, width, count) in enumerate(macros):
        path = reference(cell[1])
        core = f"{path}.{instance}"
        unknown_word = f"{{{width}{{1'bx}}}}"
        lines += [
            "",
            f"  initial forever begin : macro_{index}",
            "    int word;",
            "    int unknown_words;",
            "    @(start or live_start);",
            "    fork",
        ]
        for pin in SRAM_CLOCKS:
            lines += [
                "      do begin",
                f"        @(posedge {path}.{pin} or window_end);",
                "      end while ($realtime <= threshold);",
            ]
        lines += [
            "    join",
            "    macros_at_edge = macros_at_edge + !window_reached;",
            "    #0.01;",
            f"    for (word = 0; word < {count}; word = word + 1) begin",
            f"      {core}.{SRAM_ARRAY}[word] = {unknown_word};",
            "    end",
        ]
        lines += [f"    {core}.{register} = {unknown_word};" for register in SRAM_READS]
        lines += [
            "    macros_injected = macros_injected + 1;",
            f"    @(posedge {clock});",
            "    unknown_words = 0;",
            f"    for (word = 0; word < {count}; word = word + 1) begin",
            f"      unknown_words = unknown_words + ({core}.{SRAM_ARRAY}[word] === {unknown_word});",
            "    end",
            "    macros_unknown = macros_unknown + (unknown_words == "
            + f"{count} && "
            + " && ".join(f"{core}.{register} === {unknown_word}" for register in SRAM_READS) + ");",
            "  end",
        ]
    lines += ["", "endmodule", ""]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines))

    print(f"Netlist    {arguments.netlist} (top {top}, {len(flops)} flip-flops)")
    print(f"Enable     {name(enable[1])}")
    print(f"Unreset    {len(unreset)} flip-flops with RESET_B tied high, {len(excluded)} left out")
    for instance, reason in sorted(excluded.items()):
        print(f"  left out {name(instance)}: {reason}")
    if extra is not None:
        print(f"Extra      {name(extra[1])} (drives {arguments.extra_port}, RESET_B {extra[2].get('RESET_B')})")
    print(f"Injected   {len(injected)} registers")
    for core, model in sorted(cores.items()):
        print(f"SRAM model {core} in {model}")
    for cell, instance, width, count in macros:
        print(f"  SRAM     {name(cell[1])} ({cell[0]}, {count}x{width} in {instance})")
    if macros:
        print(f"Injected   {len(macros)} SRAMs, {words} words")
    if arguments.sram_cycle is not None:
        print(f"Live       SRAMs set to X once more in cycle {arguments.sram_cycle}")


if __name__ == "__main__":
    main()

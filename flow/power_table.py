#!/usr/bin/env python3
# ============================================================================
# power_table.py  Cells' power by unit, class and register group
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

LIMIT_PERCENT = 0.5
SHOWN = 10

# Registers the release may gate, as instance patterns (* and ? only). A
# pattern that matches nothing is listed, since the pileup revision's
# registers are missing from the base. In the metal-change layouts TAG_ENABLE
# is a spare flop at the top level, so it is found by the net it drives.
GROUPS = [
    ("store queue", ["u_store.entry_*"]),
    ("store jet header", ["u_store.jet_count*", "u_store.jet_tag*", "u_store.jet_error*",
                          "u_store.jet_pt_sum*"]),
    ("sequencer context", ["u_seq.context_q*", "u_seq.buffer_count_q*", "u_seq.buffer_shift_q*",
                           "u_seq.buffer_cut_q*"]),
    ("register bank", ["u_regs.bin_edge*", "u_regs.d2_threshold*", "u_regs.tag_enable*",
                       "net:eco_tag_enable", "u_regs.c2_threshold*", "u_regs.dr2_cut*",
                       "u_regs.area*"]),
    ("counters", ["u_regs.jet_count*", "u_regs.result_count*", "u_regs.malformed_count*",
                  "u_regs.stray_count*"]),
    ("result waiting", ["u_result.waiting_q*"]),
    ("pair file", ["u_pair.pt_file*", "u_pair.eta_file*", "u_pair.phi_file*"]),
]

# Pins of the kit's cells and of the two memory views
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {"A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "CI",
              "CLK", "SE", "SI", "ENA", "SETN", "RESETN", "addr_in", "ce_in", "clk", "wd_in",
              "we_in", "raddr_in", "rclk", "ren_in", "waddr_in", "wclk", "wdata_in", "wen_in",
              "wmask_in"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

REGISTER = re.compile(r"(SDF|DFF|DLL|DHL)")
BUFFER = re.compile(r"(BUF|INV|HB)")
GATE = re.compile(r"ICG")
FILL = re.compile(r"(FILLER|TAPCELL|DECAP)")

# Top-level cells by kind, first match wins
TOP_KINDS = [
    ("top: spare cells", re.compile(r"spare_")),
    ("top: hold buffers", re.compile(r"hold\d+$")),
    ("top: repair cells", re.compile(r"(rebuffer|load_slew|remap)\d+$")),
    ("top: port buffers", re.compile(r"(input|output)\d+$")),
    ("top: scan lockups", re.compile(r"scan_lockup")),
    ("top: ties", re.compile(r".*tie")),
    ("top: logic", re.compile(r"_\d+_$")),
]
TOP_OTHER = "top: other"
TRUNK = "clock trunk"


def fail(messages):
    for message in messages:
        print(f"FAIL  {message}")
    sys.exit(1)


def group_pattern(text):
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text]
    return re.compile("".join(parts) + "$")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

def read_table(path, errors):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    elif lines:
        errors.append(f"{path}: last line {len(lines)} has no line end, the table is cut short")
    if not lines or lines[0].split("\t") != header:
        errors.append(f"{path}: first line is not the header {' '.join(header)}")
        return rows
    bad = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            values = [float(field) for field in fields[2:]]
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                raise ValueError("total is not the sum of its parts")
            if fields[0] in rows:
                raise ValueError("instance listed twice")
        except ValueError as reason:
            bad.append(f"{path} line {number}: {reason}: {line[:80]}")
            continue
        rows[fields[0]] = (fields[1], *values[:3])
    if bad:
        errors.append(f"table lines not read: {len(bad)}")
        errors.extend(bad[:SHOWN])
    return rows


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, errors):
    """Cell of each instance, its pins' nets, and the loads of each net."""
    words = list(tokens(path))
    cells = {}
    outputs = defaultdict(list)
    loads = defaultdict(list)
    position = 0
    modules = 0
    unknown = set()

    def net_list(start):
        nets = []
        depth = 0
        current = ""
        index = start
        while True:
            word = words[index]
            if word == "(" or word == "{":
                depth += 1
            elif word == ")" or word == "}":
                if depth == 0:
                    break
                depth -= 1
            elif word == ",":
                if current:
                    nets.append(current)
                current = ""
            elif "'" in word:
                current = ""
            else:
                current += word
            index += 1
        if current:
            nets.append(current)
        return nets, index

    while position < len(words):
        word = words[position]
        if word == "module":
            modules += 1
            position = words.index(";", position) + 1
        elif word in ("input", "output", "inout", "wire", "assign"):
            if word == "assign":
                errors.append(f"{path}: assign statements are not read")
            position = words.index(";", position) + 1
        elif word == "endmodule":
            position += 1
        else:
            cell = word
            name = words[position + 1]
            if words[position + 2] != "(":
                errors.append(f"{path}: instance {name} of {cell} not read")
                position = words.index(";", position) + 1
                continue
            position += 3
            pins = []
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    errors.append(f"{path}: connection by order in {name}")
                    break
                pin = words[position + 1]
                nets, position = net_list(position + 3)
                position += 1
                pins.append((pin, nets))
            position = words.index(";", position) + 1
            cells[name] = cell
            for pin, nets in pins:
                for net in nets:
                    if pin in OUTPUT_PINS:
                        outputs[name].append(net)
                    else:
                        loads[net].append((name, pin))
            for pin, _ in pins:
                if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                    unknown.add(f"{cell}/{pin}")
    if unknown:
        errors.append(f"{path}: pins of unknown direction: {' '.join(sorted(unknown))}")
    if modules != 1:
        errors.append(f"{path}: {modules} modules, the netlist must be flat")
    return cells, outputs, loads


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(roots, cells, outputs, loads):
    """Clock cells with their loads, and each sink's root and gating."""
    clock_cells = {}
    sinks = {}
    strays = []
    front = [(root, root, False) for root in roots]
    seen = set()
    while front:
        net, root, gated = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell = cells[name]
            if BUFFER.match(cell) and pin == "A":
                clock_cells[name] = []
                front += [(out, root, gated) for out in outputs[name]]
            elif GATE.match(cell) and pin == "CLK":
                clock_cells[name] = []
                front += [(out, root, True) for out in outputs[name]]
            elif pin in CLOCK_PINS:
                sinks[name] = (root, gated)
            else:
                strays.append(f"{name}/{pin}")
    for name in clock_cells:
        for out in outputs[name]:
            clock_cells[name] += loads[out]
    driver = {}
    for name in clock_cells:
        for out in outputs[name]:
            for load, pin in loads[out]:
                if pin in CLOCK_PINS:
                    driver[load] = name
    return clock_cells, sinks, strays, driver


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def owner(name, cells):
    if "." in name:
        return name.split(".")[0]
    if FILL.match(cells.get(name, "")):
        return "top: fill and taps"
    for kind, pattern in TOP_KINDS:
        if pattern.match(name):
            return kind
    return TOP_OTHER


def main():
    parser = argparse.ArgumentParser(description="Cells' power by unit, class and register group")
    parser.add_argument("table", help="sign-off's instances.tsv")
    parser.add_argument("netlist", help="the layout's flat Verilog netlist")
    total = parser.add_mutually_exclusive_group(required=True)
    total.add_argument("--report", help="sign-off's report.json, for power_mw")
    total.add_argument("--power-mw", type=float, help="sign-off's power_mw")
    parser.add_argument("--macros-mw", type=float, required=True, help="the macros' fixed power")
    parser.add_argument("--clock", action="append", help="clock port (clk and reg_clk if none)")
    parser.add_argument("--group", action="append", metavar="NAME=PATTERN,...",
                        help="register group, replaces the built-in groups")
    parser.add_argument("--out", help="report file (standard output if none)")
    arguments = parser.parse_args()

    # A failed run leaves no report
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)

    errors = []
    power_mw = arguments.power_mw
    if arguments.report:
        try:
            with open(arguments.report) as handle:
                power_mw = float(json.load(handle)["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as reason:
            fail([f"{arguments.report}: no power_mw read ({reason})"])
    rows = read_table(arguments.table, errors)
    cells, outputs, loads = read_netlist(arguments.netlist, errors)
    cells_mw = power_mw - arguments.macros_mw

    # Table against netlist
    skipped = Counter()
    missing = []
    for name, (cell, internal, switching, leakage) in rows.items():
        if name in cells:
            if cells[name] != cell:
                missing.append(f"{name} is {cell} in the table and {cells[name]} in the netlist")
        elif FILL.match(cell) and internal == switching == leakage == 0.0:
            skipped[cell] += 1
        else:
            missing.append(f"{name} ({cell}) of the table is not in the netlist")
    unlisted = [name for name in cells if name not in rows]
    if missing:
        errors.append(f"table rows not matched in the netlist: {len(missing)}")
        errors.extend(missing[:SHOWN])
    if unlisted:
        errors.append(f"netlist instances without a table row: {len(unlisted)}")
        errors.extend(f"{name} ({cells[name]}) has no row" for name in unlisted[:SHOWN])
    read_mw = sum(sum(values[1:]) for values in rows.values()) * 1e3
    if errors and abs(read_mw - cells_mw) > LIMIT_PERCENT / 100 * abs(cells_mw):
        errors.append(f"the rows read add to {read_mw:.3f} mW against sign-off's {cells_mw:.3f} mW"
                      f" of cells (limit {LIMIT_PERCENT}%)")
    if errors:
        fail(errors)

    roots = arguments.clock or ["clk", "reg_clk"]
    clock_cells, sinks, strays, driver = trace_clocks(roots, cells, outputs, loads)

    # Units and classes
    power = defaultdict(lambda: [0.0] * 4)
    for name, cell in cells.items():
        _, internal, switching, leakage = rows[name]
        unit = owner(name, cells)
        if name in clock_cells:
            shares = Counter()
            for load, _ in clock_cells[name]:
                if load in clock_cells and not GATE.match(cells[load]):
                    shares[TRUNK] += 1
                else:
                    shares[owner(load, cells)] += 1
            if "." in name:
                shares = Counter({unit: 1})
            elif not shares:
                shares = Counter({TRUNK: 1})
            for share_unit, count in shares.items():
                power[share_unit][2] += (internal + switching) * count / sum(shares.values())
                power[share_unit][3] += leakage * count / sum(shares.values())
        elif REGISTER.match(cell):
            power[unit][0] += internal
            power[unit][1] += switching
            power[unit][3] += leakage
        else:
            power[unit][1] += internal + switching
            power[unit][3] += leakage

    # Registers
    registers = defaultdict(list)
    for name, cell in cells.items():
        if REGISTER.match(cell):
            registers[owner(name, cells)].append(name)

    lines = []
    table_mw = sum(sum(values) for values in power.values()) * 1e3
    difference = 100.0 * (table_mw - cells_mw) / cells_mw if cells_mw else float("inf")
    macro_rows = [name for name in cells if "_ASAP7_" not in cells[name]]
    macro_mw = sum(rows[name][2] for name in macro_rows) * 1e3

    lines += [
        "Cells' power on the workload at TT",
        "",
        f"table          {arguments.table}, {len(rows)} rows",
        f"netlist        {arguments.netlist}, {len(cells)} instances",
        f"fill and taps  {sum(skipped.values())} rows of zero power not in the netlist"
        + (f" ({', '.join(f'{cell} {count}' for cell, count in sorted(skipped.items()))})" if skipped else ""),
        f"clock network  {len(clock_cells)} cells from {', '.join(roots)} to {len(sinks)} clock pins",
        f"memories       {len(macro_rows)}, {macro_mw:.3f} mW of switching on their read data,"
        " counted as combinational",
    ]
    if strays:
        lines.append(f"clock loads    {len(strays)} pins that are not clock pins, counted with"
                     f" their driver's sinks: {' '.join(strays[:SHOWN])}")

    # Section 1
    units = sorted((unit for unit in power if not unit.startswith("top:") and unit != TRUNK), key=natural)
    tops = sorted(unit for unit in power if unit.startswith("top:"))
    order = units + [TRUNK] * (TRUNK in power) + tops
    width = max(len(unit) for unit in order + ["total"]) + 2
    lines += ["", "1. Power by unit and class (mW)", "",
              f"{'unit':<{width}}{'flop internal':>15}{'combinational':>15}{'clock tree':>12}"
              f"{'leakage':>10}{'total':>10}"]
    sums = [0.0] * 4
    for unit in order:
        values = [value * 1e3 for value in power[unit]]
        sums = [a + b for a, b in zip(sums, values)]
        lines.append(f"{unit:<{width}}{values[0]:>15.3f}{values[1]:>15.3f}{values[2]:>12.3f}"
                     f"{values[3]:>10.3f}{sum(values):>10.3f}")
    lines.append(f"{'total':<{width}}{sums[0]:>15.3f}{sums[1]:>15.3f}{sums[2]:>12.3f}"
                 f"{sums[3]:>10.3f}{sum(sums):>10.3f}")

    # Section 2
    other_clock = roots[1] if len(roots) == 2 else f"not {roots[0]}"
    lines += ["", "2. Registers by unit", "",
              "Gated registers take their clock through a clock gate. Still registers switch"
              " their output by less than 1 nW.", "",
              f"{'unit':<{width}}{'registers':>10}{'gated':>8}{other_clock:>9}{'still':>8}"
              f"{'internal (uW)':>15}{'int+sw (uW)':>13}"]
    count_sum = 0
    for unit in [unit for unit in order if registers[unit]]:
        names = registers[unit]
        count_sum += len(names)
        gated = sum(1 for name in names if name in sinks and sinks[name][1])
        slow = sum(1 for name in names if name in sinks and sinks[name][0] != roots[0])
        still = sum(1 for name in names if rows[name][2] < 1e-9)
        internal = sum(rows[name][1] for name in names) * 1e6 / len(names)
        active = sum(rows[name][1] + rows[name][2] for name in names) * 1e6 / len(names)
        lines.append(f"{unit:<{width}}{len(names):>10}{gated:>8}{slow:>9}{still:>8}"
                     f"{internal:>15.3f}{active:>13.3f}")
    unclocked = sum(1 for names in registers.values() for name in names if name not in sinks)
    lines.append(f"{'total':<{width}}{count_sum:>10}")
    lines.append(f"{unclocked} registers have no clock from {', '.join(roots)} (free spare flops).")

    # Section 3
    groups = GROUPS
    if arguments.group:
        groups = []
        for text in arguments.group:
            if "=" not in text:
                fail([f"--group {text}: give NAME=PATTERN,..."])
            name, patterns = text.split("=", 1)
            groups.append((name, patterns.split(",")))
    drivers_of_net = {}
    for name in cells:
        for net in outputs[name]:
            drivers_of_net[net] = name
    leaf_power = {}
    for name, leaf_loads in clock_cells.items():
        leaf_power[name] = (rows[name][1] + rows[name][2]) / max(1, len(leaf_loads))
    group_width = max(len(name) for name, _ in groups) + 2
    lines += ["", "3. Register groups", "",
              "The leaf clock is each register's share, by sink count, of the clock cell"
              " that drives it.", "",
              f"{'group':<{group_width}}{'registers':>10}{'internal':>10}{'switching':>11}"
              f"{'leaf clock':>12}{'total':>9}{'per register':>14}",
              f"{'':<{group_width}}{'':>10}{'(mW)':>10}{'(mW)':>11}{'(mW)':>12}{'(mW)':>9}{'(uW)':>14}"]
    unmatched = []
    for group, patterns in groups:
        members = set()
        for pattern in patterns:
            if pattern.startswith("net:"):
                found = {drivers_of_net[net] for net in [pattern[4:]] if net in drivers_of_net
                         and REGISTER.match(cells[drivers_of_net[net]])}
            else:
                compiled = group_pattern(pattern)
                found = {name for name in cells if REGISTER.match(cells[name]) and compiled.match(name)}
            if not found:
                unmatched.append(pattern)
            members |= found
        internal = sum(rows[name][1] for name in members) * 1e3
        switching = sum(rows[name][2] for name in members) * 1e3
        leaf = sum(leaf_power.get(driver.get(name), 0.0) for name in members) * 1e3
        each = (internal + switching + leaf) * 1e3 / len(members) if members else 0.0
        lines.append(f"{group:<{group_width}}{len(members):>10}{internal:>10.3f}{switching:>11.3f}"
                     f"{leaf:>12.3f}{internal + switching + leaf:>9.3f}{each:>14.3f}")
    if unmatched:
        lines.append(f"Patterns that match no register here: {' '.join(unmatched)}")

    # Section 4
    verdict = "PASS" if abs(difference) <= LIMIT_PERCENT else "FAIL"
    lines += ["", "4. Check against sign-off", "",
              f"classes        {table_mw:.3f} mW",
              f"sign-off       {power_mw:.3f} mW less the macros' {arguments.macros_mw:.3f} mW"
              f" = {cells_mw:.3f} mW",
              f"{verdict}           classes differ by {difference:+.3f}% (limit {LIMIT_PERCENT}%)"]

    report = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
    else:
        sys.stdout.write(report)
    if verdict == "FAIL":
        fail([f"classes {table_mw:.3f} mW against sign-off's {cells_mw:.3f} mW of cells"])


if __name__ == "__main__":
    main()

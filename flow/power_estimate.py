#!/usr/bin/env python3
# ============================================================================
# power_estimate.py  Clock gate saving by register group
# ============================================================================

import argparse
import hashlib
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_table import FILL, GATE, GROUPS, REGISTER, SHOWN, fail, group_pattern, read_netlist, read_table, \
    trace_clocks

# ENA's duty is read to three places, the passed cycles to five figures
DUTY_TOLERANCE = 0.002

# Release 2.0's gates and the registers behind each. The patterns hold both
# namings, since the pair file's registers are renamed inside their gates'
# generate blocks. The groups are the power table's.
GROUP_PATTERNS = dict(GROUPS)
GATES = [
    ("store queue", "u_store.u_queue_gate.u_icg", GROUP_PATTERNS["store queue"]),
    ("store jet header", "u_store.u_header_gate.u_icg", GROUP_PATTERNS["store jet header"]),
    ("sequencer context", "u_seq.u_context_gate.u_icg", GROUP_PATTERNS["sequencer context"]),
    ("register bank", "u_regs.u_bank_gate.u_icg", GROUP_PATTERNS["register bank"]),
    ("counters", "u_regs.u_jet_count_gate.u_icg", ["u_regs.jet_count*"]),
    ("counters", "u_regs.u_result_count_gate.u_icg", ["u_regs.result_count*"]),
    ("counters", "u_regs.u_error_count_gate.u_icg", ["u_regs.malformed_count*", "u_regs.stray_count*"]),
    ("result waiting", "u_result.u_waiting_gate.u_icg", GROUP_PATTERNS["result waiting"]),
] + [
    ("pair file", f"u_pair.u_entry[{entry}].u_gate.u_icg",
     [f"u_pair.{field}_file[{entry}]*" for field in ("pt", "eta", "phi")] + [f"u_pair.u_entry[{entry}].*"])
    for entry in range(16)
]
GROUP_ORDER = list(dict.fromkeys(group for group, _, _ in GATES))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def design(label, table, netlist, errors):
    """Power rows and netlist of one design, every instance in both."""
    before = len(errors)
    rows = read_table(table, errors)
    cells, outputs, loads = read_netlist(netlist, errors)
    missing = [name for name, (cell, internal, switching, leakage) in rows.items()
               if name not in cells and not (FILL.match(cell) and internal == switching == leakage == 0.0)]
    unlisted = [name for name in cells if name not in rows]
    if missing:
        errors.append(f"{label}: {len(missing)} table rows not in {netlist}: {' '.join(missing[:SHOWN])}")
    if unlisted:
        errors.append(f"{label}: {len(unlisted)} instances of {netlist} without a row in {table}:"
                      f" {' '.join(unlisted[:SHOWN])}")
    if len(errors) > before:
        errors[before:before] = [f"{label} not read"]
    return rows, cells, outputs, loads


def members(patterns, cells, outputs):
    found = set()
    driver_of = {}
    for name in cells:
        for net in outputs[name]:
            driver_of[net] = name
    for pattern in patterns:
        if pattern.startswith("net:"):
            name = driver_of.get(pattern[4:])
            if name and REGISTER.match(cells[name]):
                found.add(name)
        else:
            compiled = group_pattern(pattern)
            found |= {name for name in cells if REGISTER.match(cells[name]) and compiled.match(name)}
    return found


def read_gates(path, errors):
    activity = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as reason:
        errors.append(f"{path}: {reason}")
        return activity
    header = ["gate", "cell", "clock_net", "clk_density", "ena_density", "ena_duty", "gclk_density"]
    if not lines or lines[0].split("\t") != header:
        errors.append(f"{path}: first line is not the header {' '.join(header)}")
        return activity
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 7:
                raise ValueError(f"{len(fields)} fields")
            activity[fields[0]] = (fields[2], *[float(field) for field in fields[3:]])
        except ValueError as reason:
            errors.append(f"{path} line {number}: {reason}: {line[:80]}")
    if "clk" not in activity or activity["clk"][1] <= 0.0:
        errors.append(f"{path}: no density of the clk port")
    return activity


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock gate saving by register group")
    parser.add_argument("--name", required=True, help="layout of release 2.0")
    parser.add_argument("--gated", nargs=3, required=True, metavar=("TABLE", "NETLIST", "GATES"),
                        help="estimate of the gated netlist, its netlist and its gates' activity")
    parser.add_argument("--ungated", nargs=2, required=True, metavar=("TABLE", "NETLIST"),
                        help="estimate of release 1.4's netlist and the netlist")
    parser.add_argument("--layout", nargs=3, required=True, metavar=("TABLE", "NETLIST", "REPORT"),
                        help="sign-off's instances.tsv, hand-off netlist and report.json of release 1.4's layout")
    parser.add_argument("--macros-mw", type=float, required=True, help="the macros' fixed power")
    parser.add_argument("--target-mw", type=float, required=True, help="the cells' power target")
    parser.add_argument("--out", help="report file (standard output if none)")
    arguments = parser.parse_args()

    # A failed run leaves no report
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)

    errors = []
    gated_rows, gated_cells, gated_outputs, gated_loads = design("gated estimate", *arguments.gated[:2], errors)
    ungated_rows, ungated_cells, ungated_outputs, _ = design("ungated estimate", *arguments.ungated, errors)
    layout_rows, layout_cells, layout_outputs, layout_loads = design("release 1.4 layout", *arguments.layout[:2],
                                                                     errors)
    activity = read_gates(arguments.gated[2], errors)
    try:
        with open(arguments.layout[2]) as handle:
            power_mw = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as reason:
        errors.append(f"{arguments.layout[2]}: no power_mw read ({reason})")
    if errors:
        fail(errors)

    # Registers behind each gate
    clock_density = activity["clk"][1]
    gate_rows = []
    for group, gate, patterns in GATES:
        if gated_cells.get(gate) is None or not GATE.match(gated_cells[gate]):
            errors.append(f"gated netlist: no clock gate {gate}")
            continue
        _, sinks, strays, _ = trace_clocks(gated_outputs[gate], gated_cells, gated_outputs, gated_loads)
        driven = {name for name in sinks if REGISTER.match(gated_cells[name])}
        named = members(patterns, gated_cells, gated_outputs)
        if driven != named or strays:
            errors.append(f"{gate} clocks {len(driven)} registers and its patterns name {len(named)}"
                          f" ({' '.join(sorted(driven ^ named)[:3] + strays[:3])})")
        ungated = members(patterns, ungated_cells, ungated_outputs)
        layout = members(patterns, layout_cells, layout_outputs)
        if not (len(driven) == len(ungated) == len(layout)) or not driven:
            errors.append(f"{gate}: {len(driven)} registers gated, {len(ungated)} in release 1.4's netlist and"
                          f" {len(layout)} in its layout")
        if gate not in activity:
            errors.append(f"{arguments.gated[2]}: no activity for {gate}")
            continue
        clock_net, own_density, _, ena_duty, gclk_density = activity[gate]
        duty = gclk_density / clock_density
        if own_density <= 0.0:
            errors.append(f"{gate}: its clock {clock_net} does not toggle")
            continue
        if abs(duty - ena_duty) > DUTY_TOLERANCE:
            errors.append(f"{gate}: ENA is high in {ena_duty:.3f} of the run, the gate passes {duty:.4f} of"
                          f" the clk cycles")
        gate_rows.append((group, gate, driven, ungated, layout, duty, gclk_density / own_density))
    if errors:
        fail(errors)

    # The gates' registers make up the power table's groups
    for group in GROUP_ORDER:
        for label, cells, outputs, index in (("release 1.4's netlist", ungated_cells, ungated_outputs, 3),
                                             ("release 1.4's layout", layout_cells, layout_outputs, 4)):
            by_gates = set().union(*[row[index] for row in gate_rows if row[0] == group])
            by_group = members(GROUP_PATTERNS[group], cells, outputs)
            if by_gates != by_group:
                errors.append(f"{group}: the gates' registers are not the power table's group in {label}"
                              f" ({len(by_gates)} against {len(by_group)})")
    if errors:
        fail(errors)

    # Leaf clock of each register in release 1.4's layout, by sink count
    clock_cells, _, _, driver = trace_clocks(["clk", "reg_clk"], layout_cells, layout_outputs, layout_loads)
    leaf = {name: sum(layout_rows[name][1:3]) / max(1, len(loads)) for name, loads in clock_cells.items()}

    def total(rows, names):
        return sum(sum(rows[name][1:]) for name in names) * 1e3

    groups = defaultdict(lambda: defaultdict(float))
    for group, gate, driven, ungated, layout, duty, passed in gate_rows:
        row = groups[group]
        row["registers"] += len(driven)
        row["ungated"] += total(ungated_rows, ungated)
        row["gated"] += total(gated_rows, driven)
        row["duty"] += duty * len(driven)
        leaf_mw = sum(leaf.get(driver.get(name), 0.0) for name in layout) * 1e3
        row["leaf"] += leaf_mw
        row["tree"] += leaf_mw * (1.0 - passed)
        row["gate"] += total(gated_rows, [gate])
        row["gates"] += 1
    for row in groups.values():
        row["duty"] /= row["registers"]
        row["saving"] = row["ungated"] - row["gated"] + row["tree"] - row["gate"]

    cells_mw = power_mw - arguments.macros_mw
    needed = cells_mw - arguments.target_mw
    sums = {key: sum(groups[group][key] for group in GROUP_ORDER)
            for key in ("registers", "gates", "ungated", "gated", "leaf", "tree", "gate", "saving")}

    def estimate_mw(rows, cells):
        return sum(sum(values[1:]) for name, values in rows.items() if "_ASAP7_" in cells.get(name, "")) * 1e3

    def digest(path):
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()[:8]

    gated_total = estimate_mw(gated_rows, gated_cells)
    ungated_total = estimate_mw(ungated_rows, ungated_cells)

    # Section 1
    lines = [
        f"Power estimate of {arguments.name}'s clock gates on the workload at TT",
        "",
        f"gated          {arguments.gated[1]} ({digest(arguments.gated[1])}), {len(gated_cells)} instances,"
        f" cells {gated_total:.3f} mW",
        f"ungated        {arguments.ungated[1]} ({digest(arguments.ungated[1])}), {len(ungated_cells)} instances,"
        f" cells {ungated_total:.3f} mW",
        f"difference     {gated_total - ungated_total:+.3f} mW, gated less ungated, neither with wires or tree",
        f"layout         {arguments.layout[1]}, cells {cells_mw:.3f} mW at sign-off",
        f"clk            {clock_density:.5e} transitions a second",
        "",
        "1. Groups (mW)",
        "",
        "Registers are their own power, ungated in release 1.4's netlist and gated in release 2.0's. The tree is",
        "the layout's leaf clock of the group less the share that still runs with its gate, and the gate is the",
        "clock gates' own power in the gated estimate. Duty is the share of clk cycles that the gates pass.",
        "",
        f"{'group':<20}{'registers':>10}{'gates':>6}{'ungated':>9}{'gated':>8}{'duty':>8}{'leaf':>8}"
        f"{'tree':>8}{'gate':>8}{'saving':>9}",
    ]
    for group in GROUP_ORDER + ["total"]:
        row = groups[group] if group != "total" else sums
        duty = f"{100 * row['duty']:>7.2f}%" if group != "total" else f"{'':>8}"
        lines.append(f"{group:<20}{int(row['registers']):>10}{int(row['gates']):>6}{row['ungated']:>9.3f}"
                     f"{row['gated']:>8.3f}{duty}{row['leaf']:>8.3f}{row['tree']:>8.3f}{row['gate']:>8.3f}"
                     f"{row['saving']:>9.3f}")

    # Section 2
    lines += ["", "2. Gates", "",
              "Passed is the share of the gate's own clock cycles, which is clk but for the pair file (pair_clk).",
              "", f"{'gate':<34}{'clock':>8}{'registers':>10}{'duty':>9}{'passed':>9}{'power (uW)':>12}"]
    for group, gate, driven, _, _, duty, passed in gate_rows:
        clock_net = activity[gate][0]
        lines.append(f"{gate:<34}{clock_net if clock_net == 'clk' else 'pair':>8}{len(driven):>10}"
                     f"{100 * duty:>8.3f}%{100 * passed:>8.3f}%{total(gated_rows, [gate]) * 1e3:>12.3f}")

    # Section 3
    short = sums["saving"] < needed
    lines += ["", "3. Against the target", "",
              f"release 1.4    {power_mw:.3f} mW less the macros' {arguments.macros_mw:.3f} mW = {cells_mw:.3f} mW",
              f"target         at most {arguments.target_mw:.2f} mW, a saving of {needed:.3f} mW",
              f"groups         {sums['saving']:.3f} mW saved, {100 * sums['saving'] / cells_mw:.1f}% of the cells'"
              f" power",
              f"{'SHORT' if short else 'REACHED':<15}the groups' saving is {abs(sums['saving'] - needed):.3f} mW"
              f" {'short of' if short else 'over'} the target's"]

    report = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
    else:
        sys.stdout.write(report)


if __name__ == "__main__":
    main()

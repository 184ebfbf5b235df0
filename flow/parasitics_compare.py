#!/usr/bin/env python3
# ============================================================================
# parasitics_compare.py  Flow against sign-off parasitics, net by net
# ============================================================================
"""Compares two SPEF files of one routed layout net by net, beside the
routed length of each net on each metal layer and its vias on each cut
layer, both read from the layout's DEF.

    parasitics_compare.py LAYOUT.def FLOW.spef SIGNOFF.spef [--out REPORT]

The report gives the totals, the ratio of sign-off's figure to the flow's
for nets in classes of routed length, for nets that run mostly (80% or more
of their length) on one layer, and for the clock nets, and a least-squares
fit of each net's wire capacitance and resistance against its length on each
layer and its vias on each cut layer, for each SPEF. A net that is in one
file and not in the other, or a line that neither parser reads, fails the
run.
"""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Routed length (um) a layer and vias a cut layer of each signal net."""
    units = None
    lengths = {}
    vias = {}
    via_cut = {}
    clock_nets = set()
    with open(path) as handle:
        section = None
        net = None
        layer = None
        last = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                section = "nets"
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = None
            if section != "nets":
                continue
            if words[0] == "-":
                net = unescape(words[1])
                lengths[net] = defaultdict(float)
                vias[net] = defaultdict(int)
                layer = None
            if net is None:
                continue
            if "USE" in words and "CLOCK" in words:
                clock_nets.add(net)
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    x, y = words[index + 1], words[index + 2]
                    close = words.index(")", index)
                    px = (last[0] if last else None) if x == "*" else float(x)
                    py = (last[1] if last else None) if y == "*" else float(y)
                    if px is None or py is None:
                        raise SystemExit(f"{path}: unreadable point in net {net}: {line.strip()}")
                    if last is not None and layer in LAYERS:
                        lengths[net][layer] += (abs(px - last[0]) + abs(py - last[1])) / units
                    last = (px, py)
                    index = close + 1
                    continue
                if word == "RECT":
                    close = words.index(")", index)
                    index = close + 1
                    continue
                match = re.match(r"VIA(\d)(\d)", word)
                if match and layer is not None:
                    vias[net]["V%s" % match.group(1)] += 1
                index += 1
            if words[-1] == ";":
                net = None
                layer = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return lengths, vias, clock_nets


def read_spef(path):
    """Total, ground and coupling capacitance (fF) and resistance (ohm)."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = None
                name = words[1]
                name = unescape(names.get(name, name))
                net = nets[name] = {"total": float(words[2]) * c_scale, "ground": 0.0,
                                    "coupling": 0.0, "res": 0.0, "segments": 0}
            elif head in ("*CONN", "*END", "*PORTS"):
                section = head
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif section == "map" and head.startswith("*"):
                names[head] = words[1]
            elif section == "cap" and net is not None:
                if len(words) == 3:
                    net["ground"] += float(words[2]) * c_scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * c_scale
                else:
                    raise SystemExit(f"{path}: unread capacitance line: {line.strip()}")
            elif section == "res" and net is not None:
                if len(words) != 4:
                    raise SystemExit(f"{path}: unread resistance line: {line.strip()}")
                net["res"] += float(words[3]) * r_scale
                net["segments"] += 1
    if c_scale is None or r_scale is None:
        raise SystemExit(f"{path}: no units")
    return nets


def least_squares(rows, values):
    """Coefficients that fit rows to values, by the normal equations."""
    size = len(rows[0])
    normal = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i, a in enumerate(row):
            if a == 0.0:
                continue
            line = normal[i]
            for j, b in enumerate(row):
                line[j] += a * b
            line[size] += a * value
    # Columns that no net uses (M1 wires) keep a coefficient of zero
    used = [i for i in range(size) if normal[i][i] > 0.0]
    matrix = [[normal[i][j] for j in used] + [normal[i][size]] for i in used]
    count = len(used)
    for column in range(count):
        pivot = max(range(column, count), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(count):
            if r != column and matrix[r][column] != 0.0:
                factor = matrix[r][column] / matrix[column][column]
                matrix[r] = [x - factor * y for x, y in zip(matrix[r], matrix[column])]
    result = [0.0] * size
    for k, i in enumerate(used):
        result[i] = matrix[k][count] / matrix[k][k]
    return result


def ratio(values_a, values_b):
    a, b = sum(values_a), sum(values_b)
    return b / a if a else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    lengths, vias, clock_nets = read_def(arguments.layout)
    flow = read_spef(arguments.flow)
    signoff = read_spef(arguments.signoff)
    only_flow = set(flow) - set(signoff)
    only_signoff = set(signoff) - set(flow)
    lines = []
    say = lines.append
    say(f"parasitics: flow {arguments.flow}")
    say(f"parasitics: sign-off {arguments.signoff}")
    say(f"parasitics: layout {arguments.layout}")
    # A port net without a load (a reserved input) has no wire, and sign-off's
    # extraction leaves it out; any other net must be in both files.
    routed = lambda n: sum(lengths.get(n, {}).values()) > 0
    unrouted = sorted(n for n in only_flow | only_signoff if not routed(n))
    if unrouted:
        say(f"nets without wires in one file only (left out): {len(unrouted)}: {' '.join(unrouted[:24])}")
    only_flow = {n for n in only_flow if routed(n)}
    only_signoff = {n for n in only_signoff if routed(n)}
    if only_flow or only_signoff:
        say(f"FAIL routed nets only in the flow's file: {len(only_flow)}, only in sign-off's: {len(only_signoff)}")
        print("\n".join(lines))
        return 1
    names = sorted(set(flow) & set(signoff) & set(lengths))
    missing = (set(flow) & set(signoff)) - set(lengths)
    say(f"nets: {len(set(flow) & set(signoff))} in both files, {len(names)} routed in the layout, {len(missing)} without routes")

    def table(title, members):
        if not members:
            say(f"{title:38s} {0:6d} nets")
            return
        say(f"{title:38s} {len(members):6d} nets"
            f"  C flow {sum(flow[n]['total'] for n in members) / len(members):8.3f} fF"
            f"  sign-off/flow C {ratio([flow[n]['total'] for n in members], [signoff[n]['total'] for n in members]):6.3f}"
            f"  Cc {ratio([flow[n]['coupling'] for n in members], [signoff[n]['coupling'] for n in members]):6.3f}"
            f"  Cg {ratio([flow[n]['ground'] for n in members], [signoff[n]['ground'] for n in members]):6.3f}"
            f"  R {ratio([flow[n]['res'] for n in members], [signoff[n]['res'] for n in members]):6.3f}")

    say("")
    say("Totals (sign-off / flow): C total, coupling, ground, R")
    table("all routed nets", names)
    table("clock nets", [n for n in names if n in clock_nets])
    say("")
    say("By routed length")
    total_length = {n: sum(lengths[n].values()) for n in names}
    edges = [0, 5, 10, 20, 40, 80, 1e9]
    for low, high in zip(edges, edges[1:]):
        label = f"length {low:g} to {high:g} um" if high < 1e9 else f"length over {low:g} um"
        table(label, [n for n in names if low <= total_length[n] < high])
    say("")
    say("By main layer (80% or more of the length, nets over 5 um)")
    for layer in LAYERS:
        table(f"mostly {layer}", [n for n in names if total_length[n] > 5
                                  and lengths[n][layer] >= 0.8 * total_length[n]])
    say("")
    say("Least-squares fit of each net's figure on its length a layer (per um) and vias a cut layer (each)")
    columns = LAYERS + CUTS
    matrix = [[lengths[n][c] for c in LAYERS] + [vias[n][c] for c in CUTS] + [1.0] for n in names]
    for figure, unit in (("total", "fF"), ("coupling", "fF"), ("res", "ohm")):
        fits = {}
        for label, data in (("flow", flow), ("sign-off", signoff)):
            fits[label] = least_squares(matrix, [data[n][figure] for n in names])
        say(f"  {figure} ({unit})      " + " ".join(f"{c:>8s}" for c in columns + ["const"]))
        for label in ("flow", "sign-off"):
            say(f"  {label:18s}" + " ".join(f"{v:8.4f}" for v in fits[label]))
    say("")
    say("Nets with the largest capacitance gap (sign-off - flow), fF")
    gaps = sorted(names, key=lambda n: signoff[n]["total"] - flow[n]["total"], reverse=True)[:15]
    for n in gaps:
        layers = " ".join(f"{l}:{lengths[n][l]:.1f}" for l in LAYERS if lengths[n][l] > 0)
        say(f"  {n[:48]:48s} flow {flow[n]['total']:7.2f} sign-off {signoff[n]['total']:7.2f}"
            f"  R {flow[n]['res']:7.1f}/{signoff[n]['res']:7.1f}  {layers}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

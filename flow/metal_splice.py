# ============================================================================
# metal_splice.py  Cut and splice of routes in a metal change's DEF
# ============================================================================
"""Edit the NETS section of a DEF for a metal change.

prune  PATCH_DEF CHANGES OUT_DEF REPORT
    Drop the route pieces that the change file lists for each net that lost
    pins, counted in the order of the net's routing.
splice PRUNED_DEF ROUTED_DEF CHANGES OUT_DEF REPORT
    Append the pieces of each routed net from the scratch layout, where its
    existing pieces were held apart, less those that match a piece it has.
"""

import json
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def read(path):
    with open(path) as handle:
        return handle.read()


def split_nets(text):
    """Header, the NETS entries as (name, lines), and the rest."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body = text[start:end]
    first = body.index("\n    - ")
    head = text[:start] + body[:first]
    entries = []
    for chunk in body[first + 1:].split("\n    - ")[0:]:
        chunk = chunk[6:] if chunk.startswith("    - ") else chunk
        lines = chunk.split("\n")
        name = lines[0].split()[0]
        entries.append([name, lines])
    return head, entries, text[end:]


def join_nets(head, entries, tail):
    return head + "\n" + "\n".join("    - " + "\n".join(lines) for _, lines in entries) + tail


def route_parts(lines):
    """The entry's lines ahead of its routing, and its routing elements."""
    lines = list(lines)
    lines[-1] = re.sub(r"\s*;\s*$", "", lines[-1])
    header = []
    elements = []
    for line in lines:
        text = line.strip()
        if text.startswith("+ ROUTED "):
            elements.append(text[len("+ ROUTED "):])
        elif text.startswith("NEW "):
            elements.append(text[len("NEW "):])
        elif elements:
            raise SystemExit(f"metal_splice: unexpected line in a route: {line}")
        else:
            header.append(line)
    return header, elements


def route_lines(header, elements):
    lines = list(header)
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    lines[-1] += " ;"
    return lines


def element_points(element):
    """Layer, points (with * filled in) and via of one routing element."""
    layer = element.split()[0]
    points = []
    for match in POINT.finditer(element):
        x, y = match.group(1), match.group(2)
        if x == "*":
            x = points[-1][0]
        if y == "*":
            y = points[-1][1]
        points.append((int(x), int(y)))
    tail = element[element.rfind(")") + 1:].split()
    via = tail[0] if tail and tail[0] != "RECT" else None
    return layer, points, via


def prune(patch_def, changes_file, out_def, report_file):
    changes = json.loads(read(changes_file))["nets"]
    cuts = {plain(name): change for name, change in changes.items() if change["dropped"]}
    head, entries, tail = split_nets(read(patch_def))
    report = []
    found = set()
    for entry in entries:
        name = plain(entry[0])
        if name not in cuts:
            continue
        found.add(name)
        header, elements = route_parts(entry[1])
        if len(elements) != cuts[name]["pieces"]:
            raise SystemExit(f"metal_splice: {name} has {len(elements)} route pieces in the DEF, "
                             f"{cuts[name]['pieces']} in the database")
        dropped = set(cuts[name]["dropped"])
        kept = [element for index, element in enumerate(elements) if index not in dropped]
        report.extend(f"{name}: cut {elements[index]}" for index in sorted(dropped))
        entry[1] = route_lines(header, kept) if kept else header[:-1] + [header[-1] + " ;"]
    missing = set(cuts) - found
    if missing:
        raise SystemExit(f"metal_splice: nets not found in {patch_def}: {sorted(missing)}")
    with open(out_def, "w") as handle:
        handle.write(join_nets(head, entries, tail))
    with open(report_file, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"metal_splice: {len(report)} route pieces cut from {len(cuts)} nets")


def splice(pruned_def, routed_def, changes_file, out_def, report_file):
    changes = json.loads(read(changes_file))["nets"]
    routed = {plain(name) for name, change in changes.items() if change["added"]}
    _, scratch, _ = split_nets(read(routed_def))
    scratch = {plain(name): route_parts(lines)[1] for name, lines in scratch if plain(name) in routed}
    missing = sorted(routed - set(scratch))
    if missing:
        raise SystemExit(f"metal_splice: no route for {missing} in {routed_def}")
    anchors = {}
    for line in read(routed_def + ".anchors").splitlines():
        name, _, places = line.partition(" ")
        anchors[plain(name.strip("{}"))] = {int(place) for place in places.strip("{} ").split()}
    head, entries, tail = split_nets(read(pruned_def))
    report = []
    for entry in entries:
        name = plain(entry[0])
        if name not in routed:
            continue
        header, elements = route_parts(entry[1])
        old = set(elements)
        branch = [element for element in scratch[name] if element not in old]
        entry[1] = route_lines(header, elements + branch) if elements + branch else entry[1]
        if name in anchors:
            report.append(f"{name}: joined at its piece {elements[min(anchors[name])]}")
        layers = sorted({element_points(element)[0] for element in branch
                         if len(element_points(element)[1]) > 1})
        vias = sorted({element_points(element)[2] for element in branch} - {None})
        report.append(f"{name}: {len(branch)} new pieces, wires on {' '.join(layers) or '-'}, "
                      f"vias {' '.join(vias) or '-'}")
    with open(out_def, "w") as handle:
        handle.write(join_nets(head, entries, tail))
    with open(report_file, "w") as handle:
        handle.write("\n".join(sorted(report)) + "\n")
    print(f"metal_splice: new branches of {len(report)} nets spliced")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "prune":
        prune(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()

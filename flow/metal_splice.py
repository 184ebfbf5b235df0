# ============================================================================
# metal_splice.py  Cut and splice of routes in a metal change's DEF
# ============================================================================
"""Edit the NETS section of a DEF for a metal change.

prune  PATCH_DEF CHANGES OUT_DEF REPORT
    Drop the route pieces that the change file lists for each net that lost
    pins, counted in the order of the net's routing.
next-try DRC_REPORT SPARES_REPORT ANCHORS SKIP_FILE
    After a try whose spliced layout kept markers, add to the skip file the
    branch join or the spare that the next try passes over.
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


def element_key(element):
    """A piece by its layer, ends, via and patch, whatever the notation."""
    layer, points, via = element_points(element)
    patch = element[element.index("RECT"):].split() if "RECT" in element else []
    return layer, tuple(sorted(points)), via, tuple(patch)


def lies_on(element, anchor):
    """A straight wire of the branch that runs along the joined piece.

    The router draws the branch over the pin that stands for that piece, and
    such a wire adds nothing but a second path along the same metal, which
    the extractor cannot order into a tree."""
    layer, points, via = element_points(element)
    anchor_layer, (a, b), _ = element_points(anchor)
    if via or "RECT" in element or layer != anchor_layer or len(points) != 2:
        return False
    within = lambda p: min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
    collinear = all(p[0] == a[0] for p in points) if a[0] == b[0] else all(p[1] == a[1] for p in points)
    return collinear and all(within(point) for point in points)


def via_layers(via):
    """The two metal layers of a via named VIAnm or VIAnm_..."""
    match = re.match(r"(?i)via(\d)(\d)", via)
    return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else set()


def split_at_joins(name, piece, branch):
    """The piece a branch joins, cut where the branch meets it.

    The extractor joins two paths of a net only at a shared point, so the
    straight piece is cut in two at every branch end or via that lies on it.
    The drawn shape stays the same.
    """
    layer, ends, via = element_points(piece)
    if via or len(ends) != 2 or "RECT" in piece:
        raise SystemExit(f"metal_splice: {name} joins at {piece}, not a straight piece")
    (x1, y1), (x2, y2) = ends
    joins = set()
    for element in branch:
        other, points, other_via = element_points(element)
        if other_via and layer not in via_layers(other_via) and other != layer:
            continue
        if not other_via and other != layer:
            continue
        for x, y in points:
            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                joins.add((x, y))
    if not joins:
        raise SystemExit(f"metal_splice: no branch of {name} ends on {piece}")
    cuts = sorted(joins - {(x1, y1), (x2, y2)}, key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
    points = [(x1, y1)] + cuts + [(x2, y2)]
    prefix = piece[:piece.index("(")]
    return [f"{prefix}( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )" for a, b in zip(points, points[1:])]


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
        if name in anchors:
            index = min(anchors[name])
            report.append(f"{name}: joined at its piece {elements[index]}")
            anchor = elements[index]
            elements[index:index + 1] = split_at_joins(name, anchor, branch)
            branch = [element for element in branch if not lies_on(element, anchor)]
        keys = {element_key(element) for element in elements}
        branch = [element for element in branch if element_key(element) not in keys]
        entry[1] = route_lines(header, elements + branch) if elements + branch else entry[1]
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


def next_try(drc_report, spares_report, anchors_file, skip_file):
    """Choose what the next try passes over, from the first marker left."""
    markers = re.findall(r"violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)",
                         read(drc_report))
    markers = [(kind, [net[4:] for net in sources.split()], float(x), float(y))
               for kind, sources, x, y in markers if not (kind == "Overlap" and len(sources.split()) == 1)]
    if not markers:
        raise SystemExit("metal_splice: no marker to act on")
    kind, nets, x, y = markers[0]
    skipped = read(skip_file).split("\n")
    anchors = {}
    for line in read(anchors_file).splitlines():
        name, _, place = line.partition(" ")
        anchors[plain(name.strip("{}"))] = (name.strip("{}"), place.strip("{} "))

    # A marker on a branch's own net, or between it and a net that the change
    # left alone, moves the branch's join; one between new nets moves a spare.
    joined = [net for net in nets if plain(net) in anchors]
    new = [net for net in nets if plain(net).startswith("eco_")]
    for net in joined:
        name, place = anchors[plain(net)]
        moves = sum(1 for line in skipped if line.startswith(f"anchor {name} "))
        if not new and moves < 3:
            with open(skip_file, "a") as handle:
                handle.write(f"anchor {name} {place}\n")
            print(f"{kind} on {' '.join(nets)} at {x} {y} um: {plain(name)} joins elsewhere next")
            return
    best = None
    for line in read(spares_report).splitlines()[1:]:
        fields = line.split()
        if len(fields) < 6 or not fields[1].startswith("spare_") or f"{fields[1]}/*" in skipped:
            continue
        gap = (float(fields[4]) - x) ** 2 + (float(fields[5]) - y) ** 2
        if best is None or gap < best[0]:
            best = (gap, fields[1])
    if best is None:
        raise SystemExit("metal_splice: no spare left to pass over")
    with open(skip_file, "a") as handle:
        handle.write(f"{best[1]}/*\n")
    print(f"{kind} on {' '.join(nets)} at {x} {y} um: {best[1]} is passed over")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "prune":
        prune(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "next-try":
        next_try(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()

# ============================================================================
# spef_opens.py  Nets whose parasitics leave a pin unjoined
# ============================================================================
"""List the nets of a SPEF whose resistors do not join every pin.

spef_opens.py SPEF
    Exit 1 if any net's *RES section leaves its *CONN pins in more than one
    group (a net with pins and no resistors among them), or if the file holds
    no net.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    start = text.find("*NAME_MAP")
    end = text.find("*PORTS") if "*PORTS" in text else text.find("*D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[start:end], re.M)) if start >= 0 else {}
    nets = 0
    opens = []
    for block in text.split("\n*D_NET ")[1:]:
        nets += 1
        name = block.split()[0].lstrip("*")
        conn = re.search(r"\*CONN\n(.*?)\n\*(CAP|RES|END)", block, re.S)
        pins = re.findall(r"\*[IP] (\S+)", conn.group(1)) if conn else []
        resistors = re.search(r"\*RES\n(.*?)\*END", block, re.S)
        parent = {}

        def root(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        for line in (resistors.group(1).strip().splitlines() if resistors else []):
            fields = line.split()
            parent[root(fields[1])] = root(fields[2])
        if len({root(pin) for pin in pins}) > 1:
            opens.append(names.get(name, name))
    if not nets:
        raise SystemExit(f"spef_opens: no net in {sys.argv[1]}")
    print(f"spef_opens: {nets} nets, {len(opens)} with a pin left unjoined"
          + (": " + " ".join(opens[:20]) if opens else ""))
    sys.exit(1 if opens else 0)


if __name__ == "__main__":
    main()

# ============================================================================
# macro_views.py  Run-time macro views without placeholder power
# ============================================================================

import re
import sys
from pathlib import Path

# The kit's macro views carry a placeholder internal power of 1.345 pJ per
# clock edge, whatever the macro's size, and the specification sets each
# macro's power instead. The copy drops every internal_power group and the
# cell leakage, and keeps the timing and the typical-only operating
# conditions, so sign-off still derates the macros as typical-only views.


def strip_groups(text, keyword):
    pieces = []
    position = 0
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            pieces.append(text[position:])
            return "".join(pieces)
        pieces.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index


def main(source, target):
    text = Path(source).read_text()
    removed = len(re.findall(r"\binternal_power\s*\(\s*\)", text))
    if not removed:
        sys.exit(f"macro_views: no internal_power group in {source}")
    text = strip_groups(text, "internal_power")
    text = strip_groups(text, "leakage_power")
    text = re.sub(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)
    if re.search(r"\binternal_power\s*\(", text):
        sys.exit(f"macro_views: internal_power left in {target}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"macro_views: {removed} internal_power groups dropped, {target}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

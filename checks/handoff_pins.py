# ============================================================================
# handoff_pins.py  Pins and size of two revisions' abstracts
# ============================================================================

import sys
from decimal import Decimal
from pathlib import Path

# Coordinates are compared in database units of 1 nm, the LEF's own grid.
UNIT = Decimal(1000)
SHOWN = 20


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}


def dbu(text):
    return int((Decimal(text) * UNIT).to_integral_value())


def tokens(path):
    for line in Path(path).read_text().splitlines():
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            yield word


# Reads the one macro of an abstract: its size and, for every pin, its
# direction, use and shapes as (layer, kind, coordinates). PORT and OBS
# close with a bare END, every other block with END and its name.
def read_abstract(path):
    abstract = Abstract(path)
    macros = 0
    pin = None
    block = None
    layer = None
    words = tokens(path)
    for word in words:
        if word == "MACRO":
            macros += 1
            abstract.macro = next(words)
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            abstract.pins[next(words)] = pin
        elif word in ("PORT", "OBS"):
            block = word
        elif word == "END":
            if block is not None:
                block = None
                layer = None
            elif next(words) != "LIBRARY":
                pin = None
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        else:
            statement = [word]
            for other in words:
                if other == ";":
                    break
                statement.append(other)
            if pin is None and block is None and abstract.macro is not None:
                if word == "SIZE":
                    abstract.size = (dbu(statement[1]), dbu(statement[3]))
                elif word == "ORIGIN":
                    abstract.origin = (dbu(statement[1]), dbu(statement[2]))
            elif pin is None or block == "OBS":
                continue
            elif word == "DIRECTION":
                pin["direction"] = statement[1]
            elif word == "USE":
                pin["use"] = statement[1]
            elif word == "LAYER":
                layer = statement[1]
            elif word in ("RECT", "POLYGON"):
                values = statement[3:] if statement[1] == "MASK" else statement[1:]
                pin["shapes"].append((layer, word, tuple(dbu(value) for value in values)))
    if macros != 1:
        raise ValueError(f"{path} holds {macros} macros, not one")
    if abstract.size is None:
        raise ValueError(f"{path} gives no SIZE for {abstract.macro}")
    if not abstract.pins:
        raise ValueError(f"{path} gives no pins for {abstract.macro}")
    return abstract


def microns(value):
    return f"{Decimal(value) / UNIT:f}"


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(microns(value) for value in values)}"


def compare(first, second):
    faults = []
    if first.macro != second.macro:
        faults.append(f"macro {first.macro} against {second.macro}")
    if first.origin != second.origin:
        faults.append("origin {} {} against {} {} um".format(
            *map(microns, first.origin), *map(microns, second.origin)))
    if first.size != second.size:
        faults.append("size {} x {} against {} x {} um".format(
            *map(microns, first.size), *map(microns, second.size)))

    for name in sorted(set(first.pins) - set(second.pins)):
        faults.append(f"pin {name} is missing from {second.path}")
    for name in sorted(set(second.pins) - set(first.pins)):
        faults.append(f"pin {name} is missing from {first.path}")

    for name in sorted(set(first.pins) & set(second.pins)):
        one = first.pins[name]
        other = second.pins[name]
        for field in ("direction", "use"):
            if one[field] != other[field]:
                faults.append(f"pin {name} {field} {one[field]} against {other[field]}")
        shapes = sorted(one["shapes"])
        other_shapes = sorted(other["shapes"])
        if shapes != other_shapes:
            only_first = [shape_text(shape) for shape in shapes if shape not in other_shapes]
            only_second = [shape_text(shape) for shape in other_shapes if shape not in shapes]
            faults.append(f"pin {name} shape {', '.join(only_first) or 'none'} "
                          f"against {', '.join(only_second) or 'none'}")
    return faults


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_pins.py FIRST.lef SECOND.lef")
        return 2
    try:
        first, second = (read_abstract(path) for path in sys.argv[1:])
    except StopIteration:
        print("FAIL  abstracts unreadable: a file ends inside a statement")
        return 2
    except (OSError, ValueError, IndexError, ArithmeticError) as error:
        print(f"FAIL  abstracts unreadable: {error}")
        return 2

    shapes = sum(len(pin["shapes"]) for pin in first.pins.values())
    faults = compare(first, second)
    if faults:
        for fault in faults[:SHOWN]:
            print(f"FAIL  {fault}")
        if len(faults) > SHOWN:
            print(f"FAIL  and {len(faults) - SHOWN} more differences")
        print(f"handoff pins: {len(faults)} differences between {first.path} and {second.path}")
        return 1

    print("PASS  size {} x {} um in both".format(*map(microns, first.size)))
    print(f"PASS  pins {len(first.pins)} of {len(first.pins)} with the same direction, use, "
          f"layers and {shapes} shapes in both")
    return 0


if __name__ == "__main__":
    sys.exit(main())

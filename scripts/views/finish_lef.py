#!/usr/bin/env python3
"""Supply pins and obstructions for OpenROAD's abstract of the block."""

import argparse
import sys
from pathlib import Path

# Supply landing pattern (Wismar-ELE integration notes, Power): a pad on
# every second M9 strap of each rail, 16 um long, centred at these points.
LANDING_X = {
    "VDD": [11.16, 54.36, 97.56, 140.76, 183.96, 227.16],
    "VSS": [29.16, 72.36, 115.56, 158.76, 201.96],
}
LANDING_Y = [20.0, 60.0, 100.0, 140.0]
PAD_LENGTH = 16.0
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = ["M8", "M9"]
GRID = 0.001


class LefError(Exception):
    pass


def read_facts(path):
    facts = {"die": None, "pins": [], "straps": [], "wiring": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "die":
                facts["die"] = tuple(float(value) for value in words[1:5])
            elif words[0] == "pin":
                facts["pins"].append((words[1], words[2], words[3],
                                      tuple(float(value) for value in words[4:8])))
            elif words[0] == "strap":
                facts["straps"].append((words[1], words[2],
                                        tuple(float(value) for value in words[3:7])))
            elif words[0] == "wiring":
                facts["wiring"][words[1]] = int(words[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise LefError(f"{path}:{number}: cannot read '{line}'")
    if facts["die"] is None or not facts["pins"] or not facts["straps"]:
        raise LefError(f"{path}: die, pins or straps missing")
    return facts


def split_lef(text):
    """Header lines, macro lines before the pins, pin blocks by name, and the OBS block."""
    lines = text.splitlines()
    try:
        macro = next(index for index, line in enumerate(lines) if line.startswith("MACRO "))
    except StopIteration:
        raise LefError("no MACRO in the abstract")
    header = lines[:macro]
    macro_lines = [lines[macro]]
    pins = {}
    obstruction = []
    index = macro + 1
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            end = next((at for at in range(index, len(lines)) if lines[at].split() == ["END", name]), None)
            if end is None:
                raise LefError(f"PIN {name} has no END")
            pins[name] = lines[index:end + 1]
            index = end + 1
            continue
        if words[:1] == ["OBS"]:
            end = next((at for at in range(index + 1, len(lines)) if lines[at].split() == ["END"]), None)
            if end is None:
                raise LefError("OBS has no END")
            obstruction = lines[index:end + 1]
            index = end + 1
            continue
        if words[:1] == ["END"]:
            break
        if words and words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
            macro_lines.append(line)
        elif words:
            raise LefError(f"unexpected line in the macro: '{line}'")
        index += 1
    return header, macro_lines, pins, obstruction


def pin_rects(block):
    """(layer, rect) of every RECT in a PIN block."""
    rects = []
    layer = None
    for line in block:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            raise LefError(f"polygon in {block[0].strip()}")
    return rects


def same(a, b):
    return all(abs(x - y) < GRID / 2 for x, y in zip(a, b))


def subtract(rect, holes):
    """rect minus holes, as rectangles: slabs in y, merged where they repeat."""
    x0, y0, x1, y1 = rect
    holes = [hole for hole in holes if hole[0] < x1 and hole[2] > x0 and hole[1] < y1 and hole[3] > y0]
    cuts = sorted({y0, y1} | {min(max(hole[1], y0), y1) for hole in holes}
                  | {min(max(hole[3], y0), y1) for hole in holes})
    pieces = []
    for low, high in zip(cuts, cuts[1:]):
        if high - low < GRID / 2:
            continue
        spans = [(x0, x1)]
        for hole in holes:
            if hole[1] < high and hole[3] > low:
                spans = [part for left, right in spans
                         for part in ((left, min(right, hole[0])), (max(left, hole[2]), right))
                         if part[1] - part[0] > GRID / 2]
        for left, right in spans:
            last = next((piece for piece in pieces if piece[0] == left and piece[2] == right
                         and abs(piece[3] - low) < GRID / 2), None)
            if last:
                pieces[pieces.index(last)] = (left, last[1], right, high)
            else:
                pieces.append((left, low, right, high))
    return pieces


def cover(rect, holes):
    """The shorter of the decompositions in y slabs and in x slabs."""
    def flip(box):
        return (box[1], box[0], box[3], box[2])
    by_rows = subtract(rect, holes)
    by_columns = [flip(piece) for piece in subtract(flip(rect), [flip(hole) for hole in holes])]
    return min(by_rows, by_columns, key=len)


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_line(rect, indent):
    return indent + "RECT " + " ".join(number(value) for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", type=Path, help="write_abstract_lef output")
    parser.add_argument("facts", type=Path, help="layout facts of write_abstract.tcl")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    header, macro_lines, pins, _ = split_lef(args.raw.read_text())
    die = facts["die"]

    # Signal pins as the abstract writer gave them, checked against the database
    placed = {}
    for name, _, layer, rect in facts["pins"]:
        placed.setdefault(name, []).append((layer, rect))
    signal_pins = [name for name in pins if name not in SUPPLY_USE]
    if sorted(signal_pins) != sorted(placed):
        raise LefError("the abstract's signal pins differ from the database's")
    for name in signal_pins:
        written = sorted(pin_rects(pins[name]))
        expected = sorted(placed[name])
        if len(written) != len(expected) or not all(
                a[0] == b[0] and same(a[1], b[1]) for a, b in zip(written, expected)):
            raise LefError(f"pin {name} differs from its placement")
    for high in set(facts["wiring"]) - set(SIGNAL_LAYERS):
        raise LefError(f"{facts['wiring'][high]} signal shapes on {high}")

    # Supply pins on the landing pads
    straps = {(net, layer): [] for net in SUPPLY_USE for layer in STRAP_LAYERS}
    for net, layer, rect in facts["straps"]:
        straps.setdefault((net, layer), []).append(rect)
    pads = {}
    for net, centres in LANDING_X.items():
        pads[net] = []
        for centre in centres:
            strap = next((rect for rect in straps[(net, "M9")]
                          if abs((rect[0] + rect[2]) / 2 - centre) < 0.005), None)
            if strap is None:
                raise LefError(f"no {net} strap on M9 at x = {centre}")
            for middle in LANDING_Y:
                pad = (strap[0], middle - PAD_LENGTH / 2, strap[2], middle + PAD_LENGTH / 2)
                if pad[1] < strap[1] or pad[3] > strap[3]:
                    raise LefError(f"{net} pad at ({centre}, {middle}) runs off its strap")
                pads[net].append(pad)

    supply_blocks = []
    for net, use in SUPPLY_USE.items():
        supply_blocks += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;",
                          "    PORT", "      LAYER M9 ;"]
        supply_blocks += [rect_line(pad, "        ") for pad in pads[net]]
        supply_blocks += ["    END", f"  END {net}"]

    # Obstructions
    # M1 to M7 are covered whole, less the signal pins, because the block
    # routes there everywhere. M8 and M9 are covered only on the straps, so
    # that the top can route between them. The pads stay open on M9.
    obstruction = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        holes = [rect for name in signal_pins for pin_layer, rect in placed[name] if pin_layer == layer]
        obstruction.append(f"    LAYER {layer} ;")
        obstruction += [rect_line(piece, "      ") for piece in cover(die, holes)]
    for layer in STRAP_LAYERS:
        obstruction.append(f"    LAYER {layer} ;")
        for net in SUPPLY_USE:
            holes = pads[net] if layer == "M9" else []
            for strap in sorted(straps[(net, layer)]):
                obstruction += [rect_line(piece, "      ") for piece in cover(strap, holes)]
    obstruction.append("  END")

    macro_name = macro_lines[0].split()[1]
    lines = header + macro_lines
    for name in signal_pins:
        lines += pins[name]
    lines += supply_blocks + obstruction + [f"END {macro_name}", "", "END LIBRARY", ""]
    args.out.write_text("\n".join(lines))
    print(f"{args.out}: {len(signal_pins)} signal pins, "
          f"{sum(len(pads[net]) for net in pads)} supply pads, {len(obstruction) - 2} obstruction lines")


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError) as error:
        print(f"ERROR {error}")
        sys.exit(1)

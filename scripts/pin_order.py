#!/usr/bin/env python3
"""Pin order of each level"""

import argparse
import difflib
import sys
import textwrap
from pathlib import Path

SIDES = ("north", "east", "south", "west")

# Shape corners under each DEF orientation of a pin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class DefError(Exception):
    pass


def statements(lines):
    """The PINS section's statements, each as a list of words."""
    words = []
    for line in lines:
        if line.startswith("END PINS"):
            if words:
                raise DefError("the last pin has no closing semicolon")
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    raise DefError("the PINS section has no END PINS")


def parse_pin(words):
    """Name, direction, use and placed shapes of one pin statement."""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"a pin statement begins with {' '.join(words[:3])!r}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword == "DIRECTION":
            pin["direction"] = words[index + 2]
        elif keyword == "USE":
            pin["use"] = words[index + 2]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT" or (port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "origin": None, "orientation": None}
            pin["ports"].append(port)
        if keyword == "LAYER":
            # Optional MASK or SPACING words come before the rectangle
            try:
                start = words.index("(", index + 3)
                corners = words[start:start + 8]
                assert corners[3] == ")" and corners[4] == "(" and corners[7] == ")"
                box = [int(value) for value in corners[1:3] + corners[5:7]]
            except (ValueError, IndexError, AssertionError):
                raise DefError(f"pin {pin['name']} has a layer shape that can't be read")
            port["shapes"].append((words[index + 2], box))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            try:
                assert words[index + 2] == "(" and words[index + 5] == ")"
                port["origin"] = (int(words[index + 3]), int(words[index + 4]))
                port["orientation"] = words[index + 6]
            except (ValueError, IndexError, AssertionError):
                raise DefError(f"pin {pin['name']} has a placement that can't be read")
        index += 2
    return pin


def read_def(path):
    """Design name, database units, die box and pins of a DEF."""
    design = None
    units = None
    die = None
    pins = None
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(corners) != 4:
                    raise DefError("the die area is not a rectangle")
                die = corners
            elif words[0] == "PINS":
                try:
                    pins = [parse_pin(statement) for statement in statements(lines)]
                except IndexError:
                    raise DefError("a pin statement ends early")
                break
    if design is None or units is None or die is None:
        raise DefError("no DESIGN, UNITS or DIEAREA statement")
    if pins is None:
        raise DefError("no PINS section")
    if len(pins) != int(words[1]):
        raise DefError(f"the PINS section counts {words[1]} pins and holds {len(pins)}")
    return design, units, die, pins


def place(pin, units, die):
    """Side, layer and centre (um) of a signal pin."""
    placed = [port for port in pin["ports"] if port["shapes"] and port["origin"]]
    if len(placed) != 1 or len(placed[0]["shapes"]) != 1:
        raise DefError(f"pin {pin['name']} has {sum(len(port['shapes']) for port in placed)} placed shapes, not one")
    port = placed[0]
    turn = ORIENTATIONS.get(port["orientation"])
    if turn is None:
        raise DefError(f"pin {pin['name']} has orientation {port['orientation']}")
    layer, (x_low, y_low, x_high, y_high) = port["shapes"][0]
    corners = [turn(x_low, y_low), turn(x_high, y_high)]
    xs = [port["origin"][0] + x for x, y in corners]
    ys = [port["origin"][1] + y for x, y in corners]
    box = (min(xs), min(ys), max(xs), max(ys))
    gaps = {
        "north": die[3] - box[3],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "west": box[0] - die[0],
    }
    side = min(SIDES, key=lambda name: gaps[name])
    if gaps[side] != 0:
        raise DefError(f"pin {pin['name']} lies {gaps[side] / units:.3f} um inside the die edge")
    centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
    return side, layer, centre


def pin_table(def_path):
    """The reStructuredText pin order of one DEF, and its count by side."""
    design, units, die, pins = read_def(def_path)
    signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise DefError("no signal pins")
    sides = {side: [] for side in SIDES}
    for pin in signals:
        side, layer, centre = place(pin, units, die)
        sides[side].append((pin["name"], layer, centre))
    for side, entries in sides.items():
        along = 0 if side in ("north", "south") else 1
        entries.sort(key=lambda entry: (entry[2][along], entry[0]))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    title = f"{design} pins"
    text = [
        f".. Generated by scripts/pin_order.py from {def_path}. Do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        textwrap.fill(
            f"These are the {len(signals)} signal pins of ``{design}`` as placed in its routed "
            f"database. The die is {width:.3f} by {height:.3f} um, with its origin at the lower "
            "left corner. Each pin is given at the centre of its shape. You find each side's pins "
            "in order along the edge, west to east on the north and south sides and south to "
            "north on the east and west sides. The supply pins are straps and are not listed.",
            width=78),
    ]
    for side in SIDES:
        entries = sides[side]
        heading = side.capitalize()
        text += ["", heading, "-" * len(heading), ""]
        if not entries:
            text.append("No pins.")
            continue
        rows = [(str(order), name, layer, f"{x:.3f}", f"{y:.3f}")
                for order, (name, layer, (x, y)) in enumerate(entries, 1)]
        header = ("Order", "Pin", "Layer", "x (um)", "y (um)")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        text.append(rule)
    counts = {side: len(entries) for side, entries in sides.items()}
    return design, "\n".join(text) + "\n", counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="pairs", nargs=2, action="append", required=True,
                        metavar=("DEF", "TABLE"), help="a routed DEF and the table to write from it")
    parser.add_argument("--check", action="store_true",
                        help="compare each committed table with its DEF and write nothing")
    args = parser.parse_args()

    stale = 0
    for def_path, table_path in args.pairs:
        print(f"pin order: reading {def_path}", flush=True)
        try:
            design, text, counts = pin_table(def_path)
        except (OSError, DefError) as error:
            sys.exit(f"pin order: {def_path}: {error}")
        summary = ", ".join(f"{side} {count}" for side, count in counts.items())
        table = Path(table_path)
        if args.check:
            # The first line names the DEF, which may come from another
            # run with the same pins
            if not table.exists():
                print(f"pin order: {table} is missing")
                stale += 1
            elif table.read_text().splitlines()[1:] != text.splitlines()[1:]:
                print(f"pin order: {table} is stale against {def_path} ({summary})")
                difference = difflib.unified_diff(table.read_text().splitlines()[1:], text.splitlines()[1:],
                                                  str(table), def_path, n=0, lineterm="")
                for line in list(difference)[:12]:
                    print(f"  {line}")
                stale += 1
            else:
                print(f"pin order: {table} matches {def_path} ({summary})")
        else:
            table.write_text(text)
            print(f"pin order: wrote {table} for {design} ({summary})")
    if stale:
        sys.exit(f"pin order: {stale} table(s) stale, run make pin-orders")


if __name__ == "__main__":
    main()

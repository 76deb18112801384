#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import odb

START = ".. pin-table start"
END = ".. pin-table end"
EDGES = (
    ("south", "South edge, west to east"),
    ("north", "North edge, west to east"),
    ("west", "West edge, south to north"),
    ("east", "East edge, south to north"),
)
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


# PINS
# Each pin goes to the die edge nearest its shape, at the shape's centre
# along that edge, measured from the die's south-west corner.
def read_pins(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        fail(f"cannot read {path}")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {edge: [] for edge, _ in EDGES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        placed = [bpin.getPlacementStatus() for bpin in bterm.getBPins()]
        if len(boxes) != 1 or placed[0] in ("NONE", "UNPLACED"):
            fail(f"{bterm.getName()} has {len(boxes)} shapes, status {' '.join(placed) or 'none'}")
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        gaps = {
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
        }
        edge = min(gaps, key=gaps.get)
        if gaps[edge] != 0:
            fail(f"{bterm.getName()} is {gaps[edge] / scale:.3f} um inside the {edge} edge")
        along = x - die.xMin() if edge in ("south", "north") else y - die.yMin()
        pins[edge].append({
            "name": bterm.getName(),
            "direction": DIRECTIONS.get(bterm.getIoType(), bterm.getIoType().lower()),
            "layer": box.getTechLayer().getName(),
            "along": along / scale,
        })
    if not any(pins.values()):
        fail(f"{path} has no signal pin")
    width = (die.xMax() - die.xMin()) / scale
    height = (die.yMax() - die.yMin()) / scale
    return block.getName(), width, height, pins


# ROWS
# A bus takes one row while its bits follow each other along the edge, one
# index apart, on one layer.
def group_rows(pins):
    rows = []
    for pin in sorted(pins, key=lambda pin: pin["along"]):
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        if rows:
            row = rows[-1]
            step = index - row["last"] if index is not None and row["last"] is not None else None
            if (row["base"] == base and step in (1, -1) and row["step"] in (0, step)
                    and row["layer"] == pin["layer"] and row["direction"] == pin["direction"]):
                row.update(last=index, step=step, end=pin["along"], bits=row["bits"] + 1)
                continue
        rows.append({
            "base": base, "first": index, "last": index, "step": 0, "bits": 1,
            "layer": pin["layer"], "direction": pin["direction"],
            "start": pin["along"], "end": pin["along"], "name": pin["name"],
        })
    return rows


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines += ["   * - pins", "     - bits", "     - direction", "     - layer", "     - position (um)"]
    for row in rows:
        if row["bits"] == 1:
            name = row["name"]
            position = f"{row['start']:.3f}"
        else:
            name = f"{row['base']}[{row['first']}:{row['last']}]"
            position = f"{row['start']:.3f} to {row['end']:.3f}"
        lines += [f"   * - ``{name}``", f"     - {row['bits']}", f"     - {row['direction']}",
                  f"     - {row['layer']}", f"     - {position}"]
    return lines


def section(design, width, height, pins, source):
    count = sum(len(edge_pins) for edge_pins in pins.values())
    lines = [
        START,
        "",
        f"These tables are written by ``flow/pin_table.py`` from ``{source}``",
        f"(``make pin-table``). The die of ``{design}`` is {width:.2f} x {height:.2f} um",
        f"and has {count} signal pins. Positions are pin centres along the edge, from",
        "the die's south-west corner. A bus row lists its bits in their order along",
        "the edge.",
        "",
    ]
    for edge, title in EDGES:
        if not pins[edge]:
            continue
        lines += table(f"{title} ({len(pins[edge])} pins)", group_rows(pins[edge])) + [""]
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--doc", help="rewrite the section between the pin-table markers of this file")
    parser.add_argument("--source", help="database name to print in the table, default the odb path")
    args = parser.parse_args()

    path = Path(args.odb)
    if not path.is_file():
        fail(f"missing {path}")
    design, width, height, pins = read_pins(path)
    text = section(design, width, height, pins, args.source or args.odb)

    if not args.doc:
        print(text, end="")
        return
    document = Path(args.doc).read_text()
    pattern = re.compile(rf"^{re.escape(START)}$.*?^{re.escape(END)}$\n", re.MULTILINE | re.DOTALL)
    if len(pattern.findall(document)) != 1:
        fail(f"{args.doc} needs exactly one pair of lines '{START}' and '{END}'")
    Path(args.doc).write_text(pattern.sub(lambda _: text, document))
    print(f"pin_table: {args.doc}: {sum(len(edge_pins) for edge_pins in pins.values())} pins of {design} from {path}")


if __name__ == "__main__":
    main()

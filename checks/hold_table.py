"""Hold slack by class from checks/hold_classes.tcl, with flat timing's loss.

Each input holds endpoints within 60 ps of a miss as 'PIN CLASS SLACK' and
delay cells as 'cells CLASS COUNT'. A lane endpoint is compared with the
same pin under each lane instance of the flat design, a top endpoint with
the same pin there. Chain ports differ in name between the levels and the
flat design, so their loss is taken worst against worst.
"""

import argparse
import pathlib
import re
import sys

CLASSES = ["stitch_local", "stitch_cross", "chain_port", "sram", "lane_input", "functional"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def read(path):
    slacks = {}
    cells = {}
    if not path.is_file():
        sys.exit(f"hold_table: FAIL {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "cells":
            cells[fields[1]] = int(fields[2])
        elif len(fields) == 3 and fields[1] in CLASSES + ["mixed"]:
            slacks[fields[0]] = (fields[1], float(fields[2]))
        else:
            sys.exit(f"hold_table: FAIL {path}:{number} unparsed: {line}")
    return slacks, cells


def summary(slacks, kind, prefix=None):
    values = [s for pin, (c, s) in slacks.items() if c == kind and (prefix is None or prefix(pin))]
    if not values:
        return "above 60", 0, 0
    return f"{min(values):.1f}", sum(v < 0 for v in values), sum(v < 10 for v in values)


def in_lane(pin):
    return any(pin.startswith(lane + "/") for lane in LANES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    for corner in ["ss", "ff"]:
        lane, lane_cells = read(args.folder / f"cve_lane_func_{corner}.txt")
        top, top_cells = read(args.folder / f"cve_top_func_{corner}.txt")
        flat, _ = read(args.folder / f"flat_func_{corner}.txt")
        lines.append(f"{corner.upper()}: worst hold slack in ps (endpoints below 0 / below 10)")
        lines.append(f"  {'class':13} {'lane alone':>20} {'top alone':>20} {'flat, lanes':>20} {'flat, top':>20} {'flat loss':>10}")
        for kind in CLASSES:
            columns = [summary(lane, kind), summary(top, kind),
                       summary(flat, kind, in_lane), summary(flat, kind, lambda p: not in_lane(p))]
            losses = []
            for pin, (c, slack) in lane.items():
                if c != kind:
                    continue
                for name in LANES:
                    if f"{name}/{pin}" in flat:
                        losses.append(slack - flat[f"{name}/{pin}"][1])
            for pin, (c, slack) in top.items():
                if c == kind and pin in flat:
                    losses.append(slack - flat[pin][1])
            if kind == "chain_port":
                alone = [s for c, s in list(lane.values()) + list(top.values()) if c == kind]
                together = [s for c, s in flat.values() if c == kind]
                if alone and together:
                    losses.append(min(alone) - min(together))
            loss = f"{max(losses):.1f}" if losses else "n/a"
            text = [f"{w} ({b}/{t})" for w, b, t in columns]
            lines.append(f"  {kind:13} {text[0]:>20} {text[1]:>20} {text[2]:>20} {text[3]:>20} {loss:>10}")
        if corner == "ss":
            lines.append("delay cells and hold buffers by class: lane " +
                         ", ".join(f"{k} {v}" for k, v in sorted(lane_cells.items())) +
                         "; top " + ", ".join(f"{k} {v}" for k, v in sorted(top_cells.items())))
    lines.append("Shift mode, each level alone: worst hold slack in ps (endpoints below 0 / below 10)")
    for corner in ["ss", "ff"]:
        for level in ["cve_lane", "cve_top"]:
            slacks, _ = read(args.folder / f"{level}_shift_{corner}.txt")
            text = ", ".join(f"{kind} {w} ({b}/{t})" for kind in CLASSES
                             for w, b, t in [summary(slacks, kind)])
            lines.append(f"  {level} {corner.upper()}: {text}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

DELIMITER = re.compile(r"[{};]")
COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
HEADER = re.compile(r"^([A-Za-z_]\w*)\s*\((.*)\)$", re.DOTALL)
ATTRIBUTE = re.compile(r"^([A-Za-z_]\w*)\s*:\s*(.*)$", re.DOTALL)
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", re.MULTILINE | re.DOTALL)
OPERATORS = {"*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "!": "~", "(": "(", ")": ")"}


# LIBERTY
# Cells keep their own attributes and their pin, ff and latch groups. Timing
# and power groups lie deeper and are skipped.
def read_cells(path):
    text = COMMENT.sub("", path.read_text()).replace("\\\n", " ")
    cells = {}
    stack = []
    cell = None
    group = None
    start = 0
    for match in DELIMITER.finditer(text):
        chunk = text[start:match.start()].strip()
        start = match.end()
        mark = match.group()
        if mark == "{":
            header = HEADER.match(chunk)
            kind, args = (header.group(1), header.group(2)) if header else (chunk, "")
            stack.append(kind)
            if len(stack) == 2 and kind == "cell":
                cell = {"name": args.strip().strip('"'), "pins": {}, "ff": [], "latch": [], "attributes": {}}
                cells[cell["name"]] = cell
            elif len(stack) == 3 and cell is not None:
                names = [name.strip().strip('"') for name in args.split(",")]
                if kind == "pin":
                    group = cell["pins"].setdefault(names[0], {})
                elif kind in ("ff", "latch"):
                    group = {"variables": names}
                    cell[kind].append(group)
                else:
                    group = None
        elif mark == "}":
            if stack:
                stack.pop()
            if len(stack) == 1:
                cell = None
            if len(stack) == 2:
                group = None
        else:
            attribute = ATTRIBUTE.match(chunk)
            if not attribute:
                continue
            value = attribute.group(2).strip().strip('"')
            if len(stack) == 2 and cell is not None:
                cell["attributes"][attribute.group(1)] = value
            elif len(stack) == 3 and group is not None:
                group[attribute.group(1)] = value
    return cells


# FUNCTIONS
# Liberty writes AND as '*', '&' or a space, OR as '+' or '|', and NOT as '!'.
def expression(text, names):
    out = []
    previous = None
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if (name or constant or symbol in ("(", "!")) and previous in ("operand", ")"):
            out.append("&")
        if name:
            if name not in names:
                raise ValueError(f"unknown name {name} in '{text}'")
            out.append(name)
            previous = "operand"
        elif constant:
            out.append(f"1'b{constant}")
            previous = "operand"
        elif symbol in OPERATORS:
            out.append(OPERATORS[symbol])
            previous = symbol
        else:
            raise ValueError(f"unknown symbol {symbol} in '{text}'")
    return " ".join(out)


def edge(text, names):
    text = text.strip()
    inverted = re.fullmatch(r"!\s*([A-Za-z_]\w*)", text)
    if inverted:
        return "negedge", inverted.group(1)
    if text in names:
        return "posedge", text
    raise ValueError(f"clock '{text}' is not a pin")


# MODELS
def cell_model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "output")
    internal = sorted(name for name, pin in pins.items() if pin.get("direction") == "internal")
    if not outputs:
        raise ValueError("no output pin")

    variables = []
    for group in cell["ff"] + cell["latch"]:
        variables += [name for name in group["variables"] if name]
    names = set(inputs) | set(variables) | set(internal)

    ports = [f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name in outputs]
    lines = [f"module {cell['name']} (", ",\n".join(ports), ");", ""]
    for name in dict.fromkeys(variables + internal):
        lines.append(f"  logic {name};")

    for group in cell["ff"]:
        state, complement = (group["variables"] + [""])[:2]
        clock_edge, clock = edge(group["clocked_on"], names)
        events = [f"{clock_edge} {clock}"]
        branches = []
        for key, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in group:
                wire = f"{state}_{key}"
                lines.append(f"  wire {wire} = {expression(group[key], names)};")
                events.append(f"posedge {wire}")
                branches.append(f"if ({wire}) {state} <= {level};")
        update = f"{state} <= {expression(group['next_state'], names)};"
        body = " else ".join(branches + [update]) if branches else update
        lines.append(f"  always @({' or '.join(events)}) {body}")
        if complement:
            lines.append(f"  assign {complement} = ~{state};")

    for group in cell["latch"]:
        state, complement = (group["variables"] + [""])[:2]
        lines.append(f"  always_latch if ({expression(group['enable'], names)}) {state} = {expression(group['data_in'], names)};")
        if complement:
            lines.append(f"  assign {complement} = ~{state};")

    # A posedge clock gate holds its enable while the clock is high. The
    # Liberty states this in a statetable, so it is written out here.
    gating = cell["attributes"].get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge") or len(internal) != 1:
            raise ValueError(f"clock gate style {gating}")
        clock = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
        controls = [name for name in inputs if pins[name].get("clock_gate_enable_pin") == "true"
                    or pins[name].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not controls:
            raise ValueError("clock gate pins")
        lines.append(f"  always_latch if (!{clock[0]}) {internal[0]} = {' | '.join(controls)};")

    for name in outputs:
        function = pins[name].get("function") or pins[name].get("state_function")
        if function is None:
            raise ValueError(f"output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# PHYSICAL CELLS
# Taps, fillers and decaps have no Liberty cell, so each gets an empty module,
# provided its LEF shows supply pins only.
def physical_models(lef_paths, known):
    models = []
    for path in lef_paths:
        for name, body in MACRO.findall(path.read_text()):
            if name in known:
                continue
            uses = re.findall(r"^\s*USE\s+(\w+)", "\n".join(pin for _, pin in LEF_PIN.findall(body)), re.MULTILINE)
            if all(use in ("POWER", "GROUND") for use in uses):
                models.append(f"module {name};\nendmodule\n")
                known.add(name)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    libraries = sorted((platform / "lib").glob(f"*_{args.corner}_*.lib"))
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))
    if not libraries or not lefs:
        sys.exit(f"cells: no Liberty or LEF for corner {args.corner} in {platform}")

    models = []
    known = set()
    failures = []
    for library in libraries:
        for name, cell in read_cells(library).items():
            if name in known:
                continue
            try:
                models.append(cell_model(cell))
                known.add(name)
            except (KeyError, ValueError) as error:
                failures.append(f"{library.name}: {name}: {error}")
    models += physical_models(lefs, known)

    for failure in failures:
        print(f"cells: no model for {failure}")
    Path(args.out).write_text("// Generated by tests/latency/cells.py from the platform's Liberty files.\n\n" + "\n".join(models))
    print(f"cells: {len(known)} models in {args.out}, {len(failures)} cells without a model")


if __name__ == "__main__":
    main()

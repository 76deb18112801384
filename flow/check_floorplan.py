#!/usr/bin/env python3

import argparse
import fnmatch
import json
import subprocess
import sys
import tomllib
from pathlib import Path


def dump(db_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "macros": [], "cells": [], "pins": [], "supplies": {}, "flops": []}
    for row in block.getRows():
        facts.setdefault("rows", []).append(box(row.getBBox()))
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                 "orient": inst.getOrient(), "status": inst.getPlacementStatus(), "type": master.getType()}
        if master.isBlock():
            facts["macros"].append(entry)
        else:
            facts["cells"].append(entry)
        if master.isSequential():
            scan_enable = inst.findITerm("SE")
            net = scan_enable.getNet() if scan_enable else None
            facts["flops"].append({"name": inst.getName(), "master": master.getName(),
                                   "scan_enable": net.getName() if net else None})
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                facts["pins"].append({"name": bterm.getName(), "signal": bterm.getSigType(),
                                      "layer": shape.getTechLayer().getName(), "box": box(shape)})
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
        facts["supplies"][net.getName()] = sorted(layers)
    print("FACTS " + json.dumps(facts))


# The odb module exists only inside OpenROAD's own Python, so this file runs
# itself there with --dump and reads the facts back as JSON.
def read_facts(level, db_path):
    command = ["openroad", "-python", "-exit", __file__, level, db_path, "--dump"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    for line in result.stdout.splitlines():
        if line.startswith("FACTS "):
            return json.loads(line[6:])
    sys.exit(f"check_floorplan: could not read {db_path}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_settings(level):
    import tkinter

    interpreter = tkinter.Tcl()
    interpreter.eval(f"source flow/settings/{level}.tcl")

    def get(name):
        return interpreter.eval(f"set {name}")

    def get_list(name):
        return list(interpreter.splitlist(get(name)))

    return get, get_list


def read_pin_order(path):
    order = {}
    edge = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("edge "):
            edge = line.split()[1]
            continue
        # A port's place ('at X', 'near INST/PIN') follows its name.
        order.setdefault(edge, []).append(line.split()[0])
    return order


def read_routing(level):
    routing = {}
    for name in (f"signoff/{level}.limits.toml", f"signoff/{level}.toml"):
        path = Path(name)
        if path.is_file():
            routing.update(tomllib.loads(path.read_text()).get("routing", {}))
    return routing


def layer_number(name):
    return int(name.lstrip("M"))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("db")
    parser.add_argument("--dump", action="store_true")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet: judge keep-outs by rows alone")
    args, _ = parser.parse_known_args()
    if args.dump:
        dump(args.db)
        return
    if not Path(args.db).is_file():
        sys.exit(f"check_floorplan: {args.db} is missing")

    facts = read_facts(args.level, args.db)
    get, get_list = read_settings(args.level)
    failures = []
    notes = []
    epsilon = 1e-3

    # UTILIZATION
    # Cells, taps and macros over the core, as sign-off counts it. Placement
    # lands below the target by the clock tree and hold cells still to come,
    # so the placed cells are grown by the settings' allowance for them, as the
    # floorplan sized the core, and held to the specification's 56%.
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in facts["cells"])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    growth = float(get("cell_growth"))
    routed = 100.0 * (cell_area * growth + macro_area) / core_area
    target = 100.0 * float(get("utilization"))
    tolerance = float(get("utilization_tolerance"))
    if abs(routed - target) > tolerance:
        failures.append(f"utilization {utilization:.1f}% placed, {routed:.1f}% with the cells grown by {growth:.2f}, "
                        f"is outside {target:.0f} +/- {tolerance:.0f}%")

    # MACROS
    macros = {m["name"]: m for m in facts["macros"]}
    for macro in facts["macros"]:
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {macro['name']} is {macro['status']}, not fixed")
    for side, orientation in (("west_column", "MY"), ("east_column", "R0")):
        previous_top = None
        for pattern in get_list(side):
            found = [m for m in facts["macros"] if fnmatch.fnmatch(m["name"].lower(), pattern.lower())]
            if len(found) != 1:
                failures.append(f"{len(found)} macros match {pattern}, expected one")
                continue
            macro = found[0]
            if macro["orient"] != orientation:
                failures.append(f"macro {macro['name']} is {macro['orient']}, expected {orientation}")
            edge = core[0] if side == "west_column" else core[2]
            distance = abs(macro["box"][0] - edge) if side == "west_column" else abs(macro["box"][2] - edge)
            if distance > 0.1:
                failures.append(f"macro {macro['name']} is {distance:.2f} um from its core edge")
            if previous_top is not None and macro["box"][1] < previous_top - epsilon:
                failures.append(f"macro {macro['name']} is not north of the one listed before it")
            previous_top = macro["box"][3]
    if len(macros) != sum(len(get_list(side)) for side in ("west_column", "east_column")):
        failures.append(f"{len(macros)} macros placed, the columns list a different number")

    # KEEP-OUTS
    halo = float(get("macro_halo"))
    keep_outs = [[m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo]
                 for m in facts["macros"]]
    unplaced = [c["name"] for c in facts["cells"] if c["status"] in ("NONE", "UNPLACED")]
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    blocked_rows = [r for r in facts.get("rows", []) if any(overlaps(r, k) for k in keep_outs)]
    if blocked_rows or not facts.get("rows"):
        failures.append(f"{len(blocked_rows)} rows reach into a macro halo, of {len(facts.get('rows', []))}")

    # Global placement leaves buffers beside macro pins until legalization
    # moves them onto rows, so cells are judged only on a legal database.
    if args.global_placement:
        notes.append("cells were not judged against the halos: global placement is not legal yet")
    else:
        placed = [c for c in facts["cells"] if c["status"] not in ("NONE", "UNPLACED")]
        intruders = [c["name"] for c in placed if any(overlaps(c["box"], k) for k in keep_outs)]
        if intruders:
            failures.append(f"{len(intruders)} cells inside a macro halo, such as {intruders[0]}")

    # PINS
    die = facts["die"]
    pin_layer = get("pin_layer")
    expected_edge = {}
    for edge, names in read_pin_order(get("pin_file")).items():
        for name in names:
            expected_edge[name] = edge
    signal_pins = [p for p in facts["pins"] if p["signal"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        base = pin["name"].split("[")[0] + "[*]" if "[" in pin["name"] else pin["name"]
        edge = expected_edge.get(pin["name"], expected_edge.get(base))
        box = pin["box"]
        touches = {"south": abs(box[1] - die[1]) < epsilon, "north": abs(box[3] - die[3]) < epsilon,
                   "west": abs(box[0] - die[0]) < epsilon, "east": abs(box[2] - die[2]) < epsilon}
        if edge is None:
            failures.append(f"pin {pin['name']} is not in the pin file")
        elif not touches[edge]:
            failures.append(f"pin {pin['name']} is not on the {edge} edge")
        if pin["layer"] != pin_layer:
            failures.append(f"pin {pin['name']} is on {pin['layer']}, not {pin_layer}")
    if not signal_pins:
        failures.append("no signal pin is placed")

    # LAYERS
    routing = read_routing(args.level)
    for key in ("top_layer", "top_supply_layer"):
        if key not in routing:
            failures.append(f"signoff configuration has no routing.{key}")
    if "top_layer" in routing and layer_number(pin_layer) > layer_number(routing["top_layer"]):
        failures.append(f"pins on {pin_layer} lie above routing.top_layer {routing['top_layer']}")
    supply_layer = get("supply_pin_layer")
    if routing.get("top_supply_layer") != supply_layer:
        failures.append(f"supply pins on {supply_layer}, sign-off expects {routing.get('top_supply_layer')}")
    for net in ("VDD", "VSS"):
        layers = facts["supplies"].get(net)
        if not layers:
            failures.append(f"no grid on {net}")
            continue
        if max(layer_number(layer) for layer in layers) > layer_number(supply_layer):
            failures.append(f"{net} grid reaches {max(layers, key=layer_number)}, above {supply_layer}")
        supply_pins = [p for p in facts["pins"] if p["name"] == net]
        if not supply_pins or any(p["layer"] != supply_layer for p in supply_pins):
            failures.append(f"{net} pins are not all on {supply_layer}")

    # SCAN
    scan_enable = get("scan_enable_port")
    plain = [f for f in facts["flops"] if f["master"].startswith("DFF") and not f["master"].startswith("DFFASRHQN")]
    unlinked = [f for f in facts["flops"] if f["master"].startswith("SDF") and f["scan_enable"] != scan_enable]
    scan_flops = [f for f in facts["flops"] if f["master"].startswith("SDF")]
    if plain:
        failures.append(f"{len(plain)} plain flops, such as {plain[0]['name']}")
    if unlinked:
        failures.append(f"{len(unlinked)} scan flops without {scan_enable} on SE")
    if not scan_flops:
        failures.append("no scan flop found")

    print(f"check_floorplan: {args.level}: utilization {utilization:.1f}% placed, {routed:.1f}% grown, {len(macros)} macros, "
          f"{len(signal_pins)} signal pins, {len(scan_flops)} scan flops")
    for note in notes:
        print(f"check_floorplan: note: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()

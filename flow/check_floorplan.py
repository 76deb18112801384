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
                                   "scan_enable": source_name(net)})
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


# Placement buffers the scan enable, so a flop's SE is traced back through
# buffers to the port or net that drives them.
def source_name(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return net.getName()
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return net.getName()
        net = inputs[0].getNet()
    return net.getName() if net is not None else None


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


def die_goal(level):
    for name in (f"signoff/{level}.limits.toml", f"signoff/{level}.toml"):
        path = Path(name)
        if not path.is_file():
            continue
        for goal in tomllib.loads(path.read_text()).get("goal", []):
            if goal.get("figure") == "die_area_um2":
                return goal["min"], goal["max"]
    sys.exit(f"check_floorplan: no die_area_um2 goal for {level}")


def check_outline(level, get, die, core, failures, epsilon):
    """The die (and the lane's core) must be the outline pinned in the settings,
    and the pinned die must lie inside the locked die area goal."""
    width, height = (float(value) for value in get("die_size").split())
    low, high = die_goal(level)
    if not low <= width * height <= high:
        failures.append(f"pinned die {width} x {height} um is {width * height:.1f} um2, outside the goal {low} to {high}")
    if die is not None:
        size = (die[2] - die[0], die[3] - die[1])
        if die[0] != 0 or die[1] != 0 or abs(size[0] - width) > epsilon or abs(size[1] - height) > epsilon:
            failures.append(f"die {size[0]:.3f} x {size[1]:.3f} um at ({die[0]}, {die[1]}), "
                            f"the outline fixed at RTL freeze is {width} x {height} um")
    if core is not None and level == "cve_lane":
        core_width, core_height = (float(value) for value in get("core_size").split())
        size = (core[2] - core[0], core[3] - core[1])
        if abs(size[0] - core_width) > epsilon or abs(size[1] - core_height) > epsilon:
            failures.append(f"core {size[0]:.3f} x {size[1]:.3f} um, fixed at {core_width} x {core_height} um")
    return width, height


def layer_number(name):
    return int(name.lstrip("M"))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("db", nargs="?")
    parser.add_argument("--dump", action="store_true")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet: judge keep-outs by rows alone")
    parser.add_argument("--settings-only", action="store_true",
                        help="judge the pinned outline in the settings against the goal, without a database")
    args, _ = parser.parse_known_args()
    if args.dump:
        dump(args.db)
        return
    epsilon = 1e-3
    get, get_list = read_settings(args.level)
    if args.settings_only:
        failures = []
        width, height = check_outline(args.level, get, None, None, failures, epsilon)
        report(args.level, f"pinned die {width} x {height} um", ["no database was read"], failures)
        return
    if not args.db or not Path(args.db).is_file():
        sys.exit(f"check_floorplan: {args.db} is missing")

    facts = read_facts(args.level, args.db)
    failures = []
    notes = []

    # OUTLINE
    width, height = check_outline(args.level, get, facts["die"], facts["core"], failures, epsilon)

    # The top's own floorplan is judged by its outline only.
    if args.level != "cve_lane":
        notes.append("only the outline is judged at this level")
        report(args.level, f"die {width} x {height} um", notes, failures)
        return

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

    report(args.level, f"die {width} x {height} um, utilization {utilization:.1f}% placed, {routed:.1f}% grown, "
           f"{len(macros)} macros, {len(signal_pins)} signal pins, {len(scan_flops)} scan flops", notes, failures)


def report(level, summary, notes, failures):
    print(f"check_floorplan: {level}: {summary}")
    for note in notes:
        print(f"check_floorplan: note: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()

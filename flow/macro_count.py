#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", re.MULTILINE | re.DOTALL)


def fail(message):
    print(f"macro_count: FAIL {message}")
    sys.exit(1)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


# MACRO VIEWS
# Footprint from the abstract's SIZE, and signal pins as the abstract's pins
# without a POWER or GROUND use.
def macro_view(lef):
    if not lef.is_file():
        fail(f"missing {lef}")
    text = lef.read_text()
    size = SIZE.search(text)
    if not size:
        fail(f"{lef} has no SIZE")
    pins = [name for name, body in PIN.findall(text) if not re.search(r"USE\s+(POWER|GROUND)", body)]
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": len(pins)}


# POWER FIGURES
# The specification's power per macro, as the locked limits give it.
def macro_power(limits_files):
    power = {}
    for path in limits_files:
        figures = tomllib.loads(Path(path).read_text()).get("power", {}).get("macro_mw", {})
        for name, value in figures.items():
            if power.get(name, value) != value:
                fail(f"{path} gives {name} {value} mW against {power[name]} mW elsewhere")
            power[name] = value
    return power


def count(netlist, masters):
    if not netlist.is_file():
        fail(f"missing {netlist}")
    text = netlist.read_text()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        fail(f"{netlist} holds {len(modules)} modules, expected one")
    counts = {}
    for name in INSTANCE.findall(text):
        if name in masters:
            counts[name] = counts.get(name, 0) + 1
    return modules[0], counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="final netlists, the lane's before the top's")
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--limits", nargs="+", default=["signoff/cve_lane.limits.toml", "signoff/cve_top.limits.toml"])
    parser.add_argument("--withdrawn-lef", default=None, help="abstract of the withdrawn shape, default from the kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    listed = read_list(platform / "macros.txt")
    withdrawn = read_list(platform / "withdrawn.txt")
    power = macro_power(args.limits)

    # INSTANCES
    # A netlist's own module counts as a master in the netlists after it, so
    # that the top's lanes carry the lane's macros.
    levels = []
    masters = set(listed) | set(withdrawn)
    for netlist in args.netlists:
        module, counts = count(Path(netlist), masters)
        levels.append((module, netlist, counts))
        masters.add(module)
    used = sorted({name for _, _, counts in levels for name in counts if name in listed or name in withdrawn})
    views = {name: macro_view(platform / "macros" / f"{name}.lef") for name in used if name in listed}

    for name in used:
        if name in withdrawn:
            print(f"macro_count: {name} is withdrawn and must not be instanced")
        elif name not in power:
            print(f"macro_count: no specification power for {name} in {' '.join(args.limits)}")

    # TABLE
    totals = {}
    for module, netlist, counts in levels:
        own = {name: number for name, number in counts.items() if name in views}
        total = dict(own)
        for child, number in counts.items():
            for name, child_number in totals.get(child, {}).items():
                total[name] = total.get(name, 0) + number * child_number
        totals[module] = total
        for label, figures in (("own", own), ("in all", total)):
            if label != "own" and figures == own:
                continue
            for name in sorted(figures):
                view = views[name]
                area = figures[name] * view["width"] * view["height"]
                pins = figures[name] * view["pins"]
                watts = f"{figures[name] * power[name]:.1f} mW" if name in power else "no figure"
                print(f"{module} {label}: {figures[name]} x {name} ({view['width']:.2f} x {view['height']:.2f} um),"
                      f" {area:,.1f} um2, {pins:,} signal pins, {watts}")
            number = sum(figures.values())
            area = sum(figures[name] * views[name]["width"] * views[name]["height"] for name in figures)
            pins = sum(figures[name] * views[name]["pins"] for name in figures)
            watts = sum(figures[name] * power.get(name, 0.0) for name in figures)
            print(f"{module} {label}: {number} macros, {area:,.1f} um2, {pins:,} signal pins, {watts:.1f} mW")
        for child, number in sorted(counts.items()):
            if child in totals:
                print(f"{module}: {number} x {child}")

    # WITHDRAWN SHAPE
    if withdrawn:
        flow_home = os.environ.get("FLOW_HOME", "")
        for name in withdrawn:
            lef = Path(args.withdrawn_lef) if args.withdrawn_lef else Path(flow_home) / "platforms" / "asap7" / "lef" / f"{name}.lef"
            view = macro_view(lef)
            print(f"withdrawn {name}: {view['width']:.2f} x {view['height']:.2f} um,"
                  f" {view['width'] * view['height']:,.1f} um2, {view['pins']} signal pins, no specification power")

    if any(name in withdrawn for name in used) or any(name not in power for name in used):
        fail("see above")
    if not used:
        fail("no macro found")
    print("macro_count: PASS")


if __name__ == "__main__":
    main()

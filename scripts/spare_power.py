#!/usr/bin/env python3
"""The spare cells' own power: their instances, and their share of each clock tree buffer that reaches them."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

NET = re.compile(r"^\s*-\s+(\S+)(.*)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")


def fail(message):
    print(f"spare_power: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Masters of the components, and the pins of each clock net."""
    masters = {}
    clock_nets = {}
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            match = NET.match(text)
            if not match:
                continue
            name, rest = match.groups()
            if section == "COMPONENTS":
                masters[name] = rest.split()[0]
            elif "+ USE CLOCK" in rest:
                clock_nets[name] = PIN.findall(rest.split("+", 1)[0])
    if not masters or not clock_nets:
        fail(f"no components or no clock nets in {path}")
    return masters, clock_nets


def read_used(path, masters):
    """A metal change's list of used spares: one instance a line, '#' comments."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    used = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            fail(f"{path} line {number}: one instance a line, not '{line.strip()}'")
        if words and words[0] not in masters:
            fail(f"{words[0]} of {path} is not a component of the DEF")
        used.update(words)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--limit", type=float, help="largest share of the level's power, in percent")
    parser.add_argument("--name", default="level")
    parser.add_argument("--used", help="a metal change's list of used spares, left out of the sum")
    options = parser.parse_args()

    for path in (options.instances, options.def_file):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    power = {}
    with open(options.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    if not power:
        fail(f"no instances in {options.instances}")
    masters, clock_nets = read_def(options.def_file)
    used = read_used(options.used, masters) if options.used else set()

    def is_spare(instance):
        return instance.startswith(options.prefix) and instance not in used

    # A used clock gate is functional, so the tree passes through it to the
    # group's other flip-flop, which is still a spare and now clocked.
    def passes_clock(instance):
        master = masters.get(instance, "")
        return bool(CLOCK_BUFFER.match(master)) or (instance in used and bool(CLOCK_GATE.match(master)))

    # Each clock net's driver and sinks; a sink buffer carries the sinks below it
    driver_of = {}
    sinks_of = defaultdict(list)
    for net, pins in clock_nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("X", "Y", "GCLK"):
                driver_of[net] = instance
            else:
                sinks_of[net].append(instance)
    net_of_driver = {driver: net for net, driver in driver_of.items()}

    leaves = {}

    def leaf_count(instance):
        """Registers and macros below a clock pin, and how many of them are spares."""
        if instance in leaves:
            return leaves[instance]
        net = net_of_driver.get(instance)
        if net is None or not passes_clock(instance):
            leaves[instance] = (1, 1 if is_spare(instance) else 0)
            return leaves[instance]
        total = spare = 0
        for sink in sinks_of[net]:
            below, spares = leaf_count(sink)
            total += below
            spare += spares
        leaves[instance] = (total, spare)
        return leaves[instance]

    own = sum(watts for name, watts in power.items() if is_spare(name))
    spare_cells = sum(1 for name in power if is_spare(name))
    if spare_cells == 0:
        fail(f"no {options.prefix} instance in {options.instances}")
    missing = sorted(name for name in used if name not in power)
    if missing:
        fail(f"no power for used cell {missing[0]} in {options.instances}")
    share = 0.0
    buffers = 0
    for instance in masters:
        if instance not in net_of_driver or not passes_clock(instance):
            continue
        total, spare = leaf_count(instance)
        if spare and total:
            if instance not in power:
                fail(f"no power for clock buffer {instance}")
            share += power[instance] * spare / total
            buffers += 1
    level = sum(power.values())
    percent = 100 * (own + share) / level
    left_out = f" ({len(used)} used cells left out)" if options.used else ""
    figures = (f"{spare_cells} spare cells{left_out}: own {own * 1e3:.4f} mW, clock tree share {share * 1e3:.4f} mW "
               f"over {buffers} buffers, together {(own + share) * 1e3:.4f} mW of {level * 1e3:.3f} mW "
               f"({percent:.2f}%)")
    if options.limit is None:
        print(figures)
    elif percent < options.limit:
        print(f"check-spare-power: PASS {options.name}, {figures}, under {options.limit:g}%")
    else:
        print(f"check-spare-power: FAIL {options.name}, {figures}, not under {options.limit:g}%")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""File list for a gate-level run of the top's bench with the spare monitor.

The top comes from the layout's netlist and everything below it (the
partitions, the memories' wrappers) from the RTL of the design description.
With --fault INSTANCE:NET a copy of the netlist is written with the D pin of
that flip-flop moved to NET, a fault that the monitor must find.
"""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the patched copy")
    parser.add_argument("netlist", help="the top's netlist from the layout")
    parser.add_argument("monitor", help="the bound monitor's source")
    parser.add_argument("--model", action="append", default=[], help="a cell or memory model")
    parser.add_argument("--fault", help="INSTANCE:NET, the flip-flop whose D moves and its new net")
    parser.add_argument("--faulty-netlist", help="where the netlist with the fault is written")
    options = parser.parse_args()

    with open(options.design) as file:
        design = json.load(file)
    top = design["top"]

    netlist = options.netlist
    if options.fault:
        if not options.faulty_netlist:
            raise SystemExit("spare-monitor: --fault needs --faulty-netlist")
        instance, net = options.fault.split(":")
        with open(options.netlist) as file:
            text = file.read()
        pattern = re.compile(r"(sg13g2_sdfrbpq_\d+\s+" + re.escape(instance) + r"\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
        text, count = pattern.subn(lambda match: f"{match.group(1)}.D({net})", text)
        if count != 1:
            raise SystemExit(f"spare-monitor: flip-flop {instance} found {count} times in {options.netlist}")
        with open(options.faulty_netlist, "w") as file:
            file.write(text)
        netlist = options.faulty_netlist

    files = ["+define+FUNCTIONAL", os.path.abspath(netlist)]
    for name in design["files"]:
        path = name if os.path.isabs(name) else os.path.join(os.getcwd(), name)
        if not os.path.exists(path):
            raise SystemExit(f"spare-monitor: {name} of the design is missing")
        if os.path.basename(path) != f"{top}.sv":
            files.append(path)
    for name in design["bench"]["files"]:
        files.append(os.path.join(os.getcwd(), name))
    files.append(os.path.abspath(options.monitor))
    for model in options.model:
        if not os.path.exists(model):
            raise SystemExit(f"spare-monitor: model {model} is missing")
        files.append(model)
    print("\n".join(files))


if __name__ == "__main__":
    sys.exit(main())

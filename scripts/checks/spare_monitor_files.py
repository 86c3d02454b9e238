#!/usr/bin/env python3
"""File list for a gate-level run of the top's bench with the spare monitor.

The top comes from the layout's netlist and everything below it (the
partitions, the memories' wrappers) from the RTL of the design description.
With --fault INSTANCE/PIN:NET, given once or more, a copy of the netlist is
written with each named pin moved to NET, a fault that the monitor must find.
A spare flip-flop's clock gate is held off in functional operation, so a
fault that shows moves the gate's enable as well as the flip-flop's D.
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
    parser.add_argument("--fault", action="append", default=[], help="INSTANCE/PIN:NET, a pin that moves and its new net")
    parser.add_argument("--faulty-netlist", help="where the netlist with the fault is written")
    options = parser.parse_args()

    with open(options.design) as file:
        design = json.load(file)
    top = design["top"]

    netlist = options.netlist
    if options.fault:
        if not options.faulty_netlist:
            raise SystemExit("spare-monitor: --fault needs --faulty-netlist")
        with open(options.netlist) as file:
            text = file.read()
        for fault in options.fault:
            place, _, net = fault.partition(":")
            instance, _, pin = place.partition("/")
            if not (instance and pin and net):
                raise SystemExit(f"spare-monitor: fault {fault} is not INSTANCE/PIN:NET")
            pattern = re.compile(r"(\bsg13g2_\w+\s+" + re.escape(instance) + r"\s*\((?:[^;]*?))\." + re.escape(pin)
                                 + r"\(([^)]*)\)", re.S)
            text, count = pattern.subn(lambda match: f"{match.group(1)}.{pin}({net})", text)
            if count != 1:
                raise SystemExit(f"spare-monitor: pin {instance}/{pin} found {count} times in {options.netlist}")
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

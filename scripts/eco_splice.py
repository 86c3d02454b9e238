#!/usr/bin/env python3
"""Splice the routed nets of a metal-only change into the change's DEF."""

import argparse
import re
import sys


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        return None
    return match


def entries(body):
    """Entries of a DEF section, by name, in order."""
    found = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if re.match(r"\s*- ", line) and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            raise SystemExit(f"eco-splice: line outside an entry: {line.strip()}")
        if current and line.rstrip().endswith(";"):
            text = "".join(current)
            name = text.split()[1]
            if name in found:
                raise SystemExit(f"eco-splice: {name} appears twice")
            found[name] = text
            order.append(name)
            current = []
    if current:
        raise SystemExit("eco-splice: an entry does not end")
    return found, order


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed_def", help="DEF of the change, its changed nets without wires")
    parser.add_argument("routed_def", help="DEF of the scratch session that routed them")
    parser.add_argument("nets", help="list of the changed nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as file:
        nets = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    with open(args.changed_def) as file:
        changed = file.read()
    with open(args.routed_def) as file:
        routed = file.read()

    changed_nets = sections(changed, "NETS")
    routed_nets = sections(routed, "NETS")
    if not changed_nets or not routed_nets:
        raise SystemExit("eco-splice: a DEF has no NETS section")
    base, order = entries(changed_nets.group(2))
    fresh, _ = entries(routed_nets.group(2))

    # Routed nets
    for name in nets:
        escaped = name
        if escaped not in base or escaped not in fresh:
            raise SystemExit(f"eco-splice: {name} is missing from a DEF")
        if "+ ROUTED" in base[escaped]:
            raise SystemExit(f"eco-splice: {name} still has wires in the change's DEF")
        if "+ ROUTED" not in fresh[escaped] and len(connections(fresh[escaped])) > 1:
            raise SystemExit(f"eco-splice: {name} was not routed")
        if connections(base[escaped]) != connections(fresh[escaped]):
            raise SystemExit(f"eco-splice: {name} has other pins in the routed DEF")
        base[escaped] = fresh[escaped]
    body = "".join(base[name] for name in order)
    text = changed[:changed_nets.start(2)] + body + changed[changed_nets.end(2):]

    # Vias that the router made
    routed_vias = sections(routed, "VIAS")
    if routed_vias:
        new, new_order = entries(routed_vias.group(2))
        old_vias = sections(text, "VIAS")
        old, old_order = entries(old_vias.group(2)) if old_vias else ({}, [])
        added = []
        for name in new_order:
            if name in old:
                if old[name] != new[name]:
                    raise SystemExit(f"eco-splice: via {name} differs between the DEFs")
            else:
                added.append(name)
        if added:
            if not old_vias:
                raise SystemExit("eco-splice: the change's DEF has no VIAS section to extend")
            vias = "".join(old[name] for name in old_order) + "".join(new[name] for name in added)
            head = f"VIAS {len(old_order) + len(added)} ;\n"
            text = text[:old_vias.start()] + head + vias + "END VIAS\n" + text[old_vias.end():]
        print(f"eco-splice: {len(added)} vias added")

    with open(args.output, "w") as file:
        file.write(text)
    print(f"eco-splice: {len(nets)} nets spliced into {args.output}")


if __name__ == "__main__":
    sys.exit(main())

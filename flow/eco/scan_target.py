#!/usr/bin/env python3
"""Target netlist of a functional ECO: the new synthesized netlist with the start layout's scan chains.

The synthesized netlist has plain flip-flops and its top-level scan outputs tied low, while the
routed start has scan flip-flops stitched into chains. Taken as it is, every flip-flop and scan
connection of the start would count as changed. Here each flip-flop that the start has takes the
start's cell and the scan input that the start gives it, named by the flip-flop that drives it
there, and each chain's scan output is driven from the same last flip-flop. New flip-flops become
scan flip-flops with their scan input left open, which the scan stage of the ECO connects.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist  # noqa: E402

SCAN_CELL = "sg13g2_sdfrbpq_1"
FLOP = re.compile(r"sg13g2_s?dfrbpq_\d")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def output_pins(liberty):
    pins = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            pins.setdefault(cell, set())
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            pins[cell].add(pin)
    return pins


def drivers(design, outputs):
    driven = {}
    for instance in design.instances.values():
        for pin, bits in instance.pins.items():
            if pin in outputs.get(instance.master, ()):
                for bit in bits:
                    driven[bit] = (instance, pin)
    return driven


def scan_origin(design, driven, aliases, bit):
    """The flip-flop or port behind a scan input, through buffers; fails on anything else."""
    inverted = False
    for _ in range(64):
        bit = aliases.get(bit, bit)
        if design.direction.get(bit.split("[")[0]) == "input":
            return bit, inverted
        if bit not in driven:
            return None, inverted
        instance, pin = driven[bit]
        if FLOP.fullmatch(instance.master) and pin == "Q":
            return instance.name, inverted
        if BUFFER.fullmatch(instance.master) or INVERTER.fullmatch(instance.master):
            inverted ^= bool(INVERTER.fullmatch(instance.master))
            bit = instance.pins["A"][0]
            continue
        raise SystemExit(f"scan_target: scan net {bit} comes from {instance.master} {instance.name}")
    raise SystemExit(f"scan_target: no origin found for scan net {bit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the change")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--prefix", default="change", help="prefix of the synthesized gates' and nets' numbers")
    parser.add_argument("--out", required=True, help="target netlist")
    parser.add_argument("--new-flops", required=True, help="list of flip-flops that the start lacks")
    options = parser.parse_args()

    outputs = output_pins(options.liberty)
    start = Netlist(options.start, options.top)
    synth = Netlist(options.synth, options.top)
    start_drivers = drivers(start, outputs)
    synth_drivers = drivers(synth, outputs)
    aliases = {left: right for lefts, rights in start.assigns for left, right in zip(lefts, rights)}

    # scan inputs and outputs of the start, by the flip-flop behind them
    start_flops = {name: i for name, i in start.instances.items() if FLOP.fullmatch(i.master)}
    scan_source = {}
    for name, instance in start_flops.items():
        source, inverted = scan_origin(start, start_drivers, aliases, instance.pins["SCD"][0])
        if source is None:
            raise SystemExit(f"scan_target: nothing drives the scan input of {name}")
        if inverted:
            raise SystemExit(f"scan_target: the scan input of {name} is inverted")
        scan_source[name] = source
    chain_ends = {}
    msb, lsb = start.ranges[options.scan_out]
    for k in range(min(msb, lsb), max(msb, lsb) + 1):
        port_bit = f"{options.scan_out}[{k}]"
        source = aliases.get(port_bit, port_bit)
        if source not in start_drivers or start_drivers[source][0].master not in outputs:
            continue
        origin, inverted = scan_origin(start, start_drivers, aliases, port_bit)
        if origin is None:
            continue
        if origin not in start_flops or inverted:
            raise SystemExit(f"scan_target: {port_bit} does not end at a flip-flop of the top")
        chain_ends[port_bit] = origin

    synth_flops = {name: i for name, i in synth.instances.items() if FLOP.fullmatch(i.master)}
    missing = sorted(set(start_flops) - set(synth_flops))
    if missing:
        raise SystemExit(f"scan_target: {len(missing)} flip-flops of the start are gone, such as {missing[0]}")
    new_flops = sorted(set(synth_flops) - set(start_flops))

    def synth_q(name):
        if name in synth_flops:
            return synth_flops[name].pins["Q"][0]
        return name

    # rewrite the synthesized netlist's flip-flops and scan outputs
    text = Path(options.synth).read_text()
    block = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+ |\w+)(\s*\()(.*?)(\)\s*;)", re.M | re.S)
    scan_buffers = {}
    for port_bit, origin in chain_ends.items():
        instance, pin = synth_drivers.get(port_bit, (None, None))
        if instance is None or not BUFFER.fullmatch(instance.master):
            raise SystemExit(f"scan_target: {port_bit} has no buffer in the synthesized netlist")
        scan_buffers[instance.name] = synth_q(origin)

    def rewrite(match):
        indent, master, gap, name, opening, body, closing = match.groups()
        if name in synth_flops:
            if name in start_flops:
                master = start_flops[name].master
                source = scan_source[name]
                scan_in = synth_q(source)
            else:
                master = SCAN_CELL
                scan_in = None
            pins = f",\n{indent}  .SCE({options.scan_enable})"
            pins += f",\n{indent}  .SCD({scan_in})" if scan_in else f",\n{indent}  .SCD()"
            body = body.rstrip() + pins + "\n" + indent
        elif name in scan_buffers:
            body = re.sub(r"\.A\([^)]*\)", lambda _: f".A({scan_buffers[name]})", body)
        return indent + master + gap + name + opening + body + closing

    # Gates and nets that synthesis numbers afresh get names of their own, so that none pairs by
    # name with an unrelated gate or net of the start.
    text = block.sub(rewrite, text)
    text = re.sub(r"(?<![\w\\$.])_(\d+)_(?![\w$])", lambda m: f"{options.prefix}_{m.group(1)}_", text)
    Path(options.out).write_text(text)
    Path(options.new_flops).write_text("".join(f"{name[1:-1] if name.startswith(chr(92)) else name}\n"
                                               for name in new_flops))
    print(f"scan_target: {len(start_flops)} flip-flops keep the start's scan cell and input, "
          f"{len(chain_ends)} chains end at the start's last flip-flop, {len(new_flops)} flip-flops are new")


if __name__ == "__main__":
    main()

"""Writes the spare-cell cases, sized from the kit's LEF: a good DEF, one after a metal change with its
list of used spares, and the faulty ones.

The input buffer, clock buffer and channel repeater stand over 200 um from
every group, so the good case fails unless the check leaves them out.
Two of the three other flip-flops are on clk, one of them behind a clock
gate, and the third is on ring_clk, which makes clk the domain of every
group.

The metal change uses group spare_0_1 for a flag: its first flip-flop takes
a NAND of select and data_q_0, its clock gate is enabled by the inverse of
select, and a NOR of the flag and select (with a diode) now feeds ring_q.
Revision bit 0 moves to its tie-high partner, so the value reads 0x3.
"""

import os
import sys
from pathlib import Path

SITE = 0.48
ROW = 3.78
GRID = ((0, 0), (1, 0), (0, 1), (1, 1))
CENTRES = {(0, 0): (200.0, 105.0), (1, 0): (400.0, 105.0), (0, 1): (200.0, 295.0), (1, 1): (400.0, 295.0)}
GROUP_CELLS = (("inv_2", 2), ("buf_4", 1), ("nand2_2", 2), ("nor2_2", 2), ("nand3_1", 1), ("nor3_2", 1),
               ("a21oi_2", 1), ("o21ai_1", 1), ("xor2_1", 1), ("mux2_2", 1), ("sdfrbpq_1", 2),
               ("slgcp_1", 1), ("antennanp", 2), ("tiehi", 2), ("tielo", 2))
TIE_PIN = {"tiehi": "L_HI", "tielo": "L_LO"}
HIGH_INPUTS = 15
REVISION_CELL = r"u_registers.g_revision\[{bit}\].u_bit/g_tie.u_cell"


def read_lef(path):
    """Width and signal inputs of each macro."""
    macros = {}
    name = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and ";" not in words:
            name = words[1]
            macros[name] = {"width": None, "inputs": []}
        elif name and words[0] == "SIZE":
            macros[name]["width"] = float(words[1])
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and pin and words[:2] == ["DIRECTION", "INPUT"]:
            macros[name]["inputs"].append(pin)
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "END" and words[1:2] == [name]:
            name = None
    return macros


def snap(value, step):
    return round(value / step) * step


class Case:
    def __init__(self, macros):
        self.macros = macros
        self.components = {}
        self.pins = {}
        self.nets = {}

    def place(self, name, kind, x, y, orient="N"):
        self.components[name] = (f"sg13g2_{kind}", snap(x, SITE), snap(y, ROW), orient)

    def width(self, name):
        return self.macros[self.components[name][0]]["width"]

    def port(self, name, direction, x, y):
        self.pins[name] = (direction, x, y)

    def join(self, net, *members, use="SIGNAL"):
        entry = self.nets.setdefault(net, {"members": [], "use": use})
        entry["members"].extend(members)

    def move(self, member, net):
        for entry in self.nets.values():
            if member in entry["members"]:
                entry["members"].remove(member)
        self.join(net, member)

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 600000 400000 ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        port_nets = {member[4:]: net for net, entry in self.nets.items()
                     for member in entry["members"] if member.startswith("PIN ")}
        for name, (direction, x, y) in self.pins.items():
            lines.append(f"    - {name} + NET {port_nets[name]} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) "
                         f"+ PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for name, entry in self.nets.items():
            members = " ".join(f"( PIN {member[4:]} )" if member.startswith("PIN ") else f"( {member} )"
                               for member in entry["members"])
            lines.append(f"    - {name} {members} + USE {entry['use']} ;")
        lines += ["END NETS", "END DESIGN", ""]
        Path(path).write_text("\n".join(lines))


def spare_group(case, column, row, gate_on_high=None, flop_on_tree=None):
    prefix = f"spare_{column}_{row}"
    cells = [(f"{prefix}_{kind}_{index}", kind) for kind, count in GROUP_CELLS for index in range(count)]

    # Half of the width in each of two rows
    width = sum(case.macros[f"sg13g2_{kind}"]["width"] for _, kind in cells) / 2 + 20 * SITE
    centre_x, centre_y = CENTRES[(column, row)]
    left = snap(centre_x - width / 2, SITE)
    first = snap(centre_y - ROW, ROW)
    x = left
    y = first
    for name, kind in cells:
        cell_width = case.macros[f"sg13g2_{kind}"]["width"]
        if y == first and x + cell_width > left + width:
            x = left
            y += ROW
        case.place(name, kind, x, y, "N" if round(y / ROW) % 2 == 0 else "FS")
        x += cell_width

    # Tie slots by polarity, eight to a tie cell
    slots = {"tiehi": [], "tielo": []}
    for name, kind in cells:
        if kind in TIE_PIN:
            net = f"{name}_net"
            case.join(net, f"{name} {TIE_PIN[kind]}")
            slots[kind] += [net] * 8
    inputs = []
    for name, kind in cells:
        if kind not in ("tiehi", "tielo", "antennanp", "sdfrbpq_1", "slgcp_1"):
            inputs += [f"{name} {pin}" for pin in case.macros[f"sg13g2_{kind}"]["inputs"]]
    for index, member in enumerate(inputs):
        case.join(slots["tiehi" if index < HIGH_INPUTS else "tielo"].pop(0), member)

    # Clock gate and flip-flops
    gate = f"{prefix}_slgcp_1_0"
    gated = f"{prefix}_gated_clock"
    if gate == gate_on_high:
        case.join(slots["tiehi"].pop(0), f"{gate} GATE")
    else:
        case.join("scan_en", f"{gate} GATE")
    case.join("clk_tree", f"{gate} CLK", use="CLOCK")
    case.join("scan_en", f"{gate} SCE")
    case.join(gated, f"{gate} GCLK", use="CLOCK")
    flops = [name for name, kind in cells if kind == "sdfrbpq_1"]
    for flop in flops:
        case.join(slots["tielo"].pop(0), f"{flop} D")
        case.join("clk_tree" if flop == flop_on_tree else gated, f"{flop} CLK", use="CLOCK")
        case.join("rst_n", f"{flop} RESET_B")
        case.join("scan_en", f"{flop} SCE")
    return flops


USED = ("spare_0_1_nand2_2_0", "spare_0_1_inv_2_0", "spare_0_1_nor2_2_0", "spare_0_1_sdfrbpq_1_0",
        "spare_0_1_slgcp_1_0", "spare_0_1_antennanp_0")


def use_spares(case):
    flop_q = "spare_0_1_sdfrbpq_1_0__q"
    for member, net in (("spare_0_1_nand2_2_0 A", "select"), ("spare_0_1_nand2_2_0 B", "data_q_0"),
                        ("spare_0_1_nand2_2_0 Y", "flag_next"), ("spare_0_1_sdfrbpq_1_0 D", "flag_next"),
                        ("spare_0_1_inv_2_0 A", "select"), ("spare_0_1_inv_2_0 Y", "flag_enable"),
                        ("spare_0_1_slgcp_1_0 GATE", "flag_enable"), ("spare_0_1_nor2_2_0 A", flop_q),
                        ("spare_0_1_nor2_2_0 B", "select"), ("spare_0_1_nor2_2_0 Y", "flag_select"),
                        ("ring_q D", "flag_select"), ("spare_0_1_antennanp_0 A", "flag_select")):
        case.move(member, net)


def build(macros, missing_group=None, open_input=None, missing_partner=None, gate_on_high=None,
          flop_on_tree=None, used=False, revision_moved=False, drives_logic=None):
    case = Case(macros)
    for name, direction, x, y in (("clk", "INPUT", 600.0, 20.0), ("ring_clk", "INPUT", 600.0, 60.0),
                                  ("rst_n", "INPUT", 0.0, 380.0), ("scan_en", "INPUT", 0.0, 360.0),
                                  ("scan_in", "INPUT", 0.0, 340.0), ("data_in", "INPUT", 0.0, 20.0),
                                  ("data_out", "OUTPUT", 600.0, 200.0), ("scan_out[0]", "OUTPUT", 600.0, 380.0)):
        case.port(name, direction, x, y)

    # Logic
    case.place("clock_buffer", "buf_8", 582.0, 7.56)
    case.place("input_buffer", "buf_1", 0.96, 15.12)
    case.place("channel_repeater", "buf_2", 10.08, 200.34)
    case.place("select_nand", "nand2_1", 160.32, 120.96)
    case.place("select_nor", "nor2_1", 300.0, 200.34)
    case.place("data_q_0", "sdfrbpq_1", 150.0, 151.2, "FS")
    case.place("data_q_1", "sdfrbpq_1", 320.16, 245.7)
    case.place("scan_buffer", "buf_1", 300.0, 105.84)
    case.place("data_gate", "slgcp_1", 300.0, 249.48, "FS")
    case.place("ring_q", "sdfrbpq_1", 440.16, 162.54)
    case.join("clk", "PIN clk", "clock_buffer A", use="CLOCK")
    case.join("clk_tree", "clock_buffer X", "data_q_0 CLK", "data_gate CLK", use="CLOCK")
    case.join("data_clock", "data_gate GCLK", "data_q_1 CLK", use="CLOCK")
    case.join("ring_clk", "PIN ring_clk", "ring_q CLK", use="CLOCK")
    case.join("rst_n", "PIN rst_n", "data_q_0 RESET_B", "data_q_1 RESET_B", "ring_q RESET_B")
    case.join("scan_en", "PIN scan_en", "data_q_0 SCE", "data_q_1 SCE", "data_gate SCE", "ring_q SCE")
    case.join("data_in", "PIN data_in", "input_buffer A")
    case.join("data_buffered", "input_buffer X", "select_nand A")
    case.join("select", "select_nand Y", "channel_repeater A", "data_gate GATE", "ring_q D")
    case.join("select_repeated", "channel_repeater X", "data_q_0 D")
    case.join("data_q_0", "data_q_0 Q", "select_nor B", "data_q_1 SCD")
    case.join("next_data", "select_nor Y", "data_q_1 D")
    case.join("scan_in", "PIN scan_in", "data_q_0 SCD", "ring_q SCD")

    # Spares, with the chain from data_q_1 through every spare flip-flop and
    # one buffer after the second
    chain = []
    for column, row in GRID:
        if (column, row) != missing_group:
            chain += spare_group(case, column, row, gate_on_high, flop_on_tree)
    case.join("data_out", "data_q_1 Q", "PIN data_out", f"{chain[0]} SCD")
    for index, flop in enumerate(chain):
        net = f"{flop}__q"
        if index == len(chain) - 1:
            case.join(net, f"{flop} Q", "PIN scan_out[0]")
        elif index == 1:
            case.join(net, f"{flop} Q", "scan_buffer A")
            case.join("scan_buffered", "scan_buffer X", f"{chain[2]} SCD")
        else:
            case.join(net, f"{flop} Q", f"{chain[index + 1]} SCD")

    # Revision 0x2 and its partners, the second one two sites away
    for bit, (kind, load, x, y) in enumerate((("tielo", "select_nand B", 250.08, 200.34),
                                              ("tiehi", "select_nor A", 250.08, 204.12))):
        name = REVISION_CELL.format(bit=bit)
        case.place(name, kind, x, y, "FS" if bit == 0 else "N")
        case.join(f"revision_{bit}", f"{name} {TIE_PIN[kind]}", load)
        if bit != missing_partner:
            gap = 0.0 if bit == 0 else 2 * SITE
            case.place(f"spare_revision_{bit}", "tiehi" if kind == "tielo" else "tielo",
                       x + case.width(name) + gap, y, "FS" if bit == 0 else "N")

    if used:
        use_spares(case)
    if used or revision_moved:
        case.move("select_nand B", "revision_0_partner")
        case.join("revision_0_partner", "spare_revision_0 L_HI")
    if drives_logic:
        case.move(f"{drives_logic} Y", "spare_logic")
        case.move("data_q_0 D", "spare_logic")

    if open_input:
        instance, pin = open_input
        for entry in case.nets.values():
            if f"{instance} {pin}" in entry["members"]:
                entry["members"].remove(f"{instance} {pin}")
    return case


def main():
    folder = Path(sys.argv[1])
    if len(sys.argv) > 2:
        lef = sys.argv[2]
    elif "PDK_ROOT" in os.environ:
        lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    else:
        sys.exit("make_case.py: give the kit's standard cell LEF or set PDK_ROOT")
    macros = read_lef(lef)
    folder.mkdir(parents=True, exist_ok=True)
    build(macros).write(folder / "spares_good.def")
    build(macros, missing_group=(1, 0)).write(folder / "spares_no_group.def")
    build(macros, open_input=("spare_0_1_nand2_2_0", "B")).write(folder / "spares_open_input.def")
    build(macros, missing_partner=1).write(folder / "spares_no_partner.def")
    build(macros, gate_on_high="spare_0_0_slgcp_1_0").write(folder / "spares_gate_high.def")
    build(macros, flop_on_tree="spare_1_1_sdfrbpq_1_0").write(folder / "spares_flop_ungated.def")
    build(macros, drives_logic="spare_0_1_nand2_2_1").write(folder / "spares_drives_logic.def")
    build(macros, revision_moved=True).write(folder / "spares_revision_moved.def")
    build(macros, used=True).write(folder / "spares_used.def")

    # Used lists of the metal change, a good one and two with a fault each
    header = "# Spares used by the metal change of spares_used.def, written by make_case.py\n"
    for name, extra in (("spares_used", ()), ("spares_used_unknown", ("data_q_0",)),
                        ("spares_used_tied", ("spare_1_1_nor2_2_0",))):
        (folder / f"{name}.txt").write_text(header + "".join(f"{cell}\n" for cell in USED + extra))


main()

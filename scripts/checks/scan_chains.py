#!/usr/bin/env python3
"""Scan shift check: trace every chain in the layout's netlists and shift a pattern through it."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else None

    def take(self, expected=None):
        if self.at >= len(self.stream):
            raise NetlistError("unexpected end of file")
        word = self.stream[self.at][1]
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, found {word!r}")
        self.at += 1
        return word

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            direction = bounds = None
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    direction, bounds = word, None
                elif word == "[":
                    msb = int(self.take())
                    self.take(":")
                    bounds = (msb, int(self.take()))
                    self.take("]")
                elif word not in (",", "signed", "unsigned") and word not in DECLARATIONS:
                    module.ports.append(word)
                    if direction:
                        module.direction[word] = direction
                    if bounds:
                        module.range[word] = bounds
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        while self.peek() in DECLARATIONS or self.peek() in ("signed", "unsigned"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds is not None:
                module.range[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"parameters on {master} are not expected in a netlist")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek() and re.fullmatch(r"\d+", self.peek()) and self.stream[self.at + 1][1] == "{":
                    count = int(self.take())
                    inner = self.expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.stream[self.at][0]
        self.take()
        if kind == "number":
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return module.bits(word)


def constant_bits(word):
    if "'" not in word:
        value = int(word)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    width, _, rest = word.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        text = format(int(digits), "b")
    else:
        text = "".join(
            ch * per_digit if ch in "xXzZ?" else format(int(ch, 16), f"0{per_digit}b") for ch in digits)
    size = int(width) if width else len(text)
    text = text.rjust(size, "0")[-size:]
    return [f"1'b{ch.lower()}" for ch in text]


def read_liberty(path):
    """{cell: {pin: (direction, function)}} and the cells with a flip-flop."""
    cells = {}
    sequential = set()
    cell = pin = None
    pattern = re.compile(
        r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\bpin\s*\(\s*"?([\w$]+)"?\s*\)|\b(ff|latch)\s*\('
        r'|\bdirection\s*:\s*"?(\w+)"?|\bfunction\s*:\s*"([^"]*)"')
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        if match.group(1):
            cell = match.group(1)
            cells[cell] = {}
            pin = None
        elif match.group(2) and cell:
            pin = match.group(2)
            cells[cell][pin] = ["", ""]
        elif match.group(3) and cell:
            sequential.add(cell)
        elif match.group(4) and pin:
            cells[cell][pin][0] = match.group(4)
        elif match.group(5) is not None and pin:
            cells[cell][pin][1] = match.group(5).replace(" ", "")
    return cells, sequential


def repeaters(cells, sequential):
    """{cell: (input, output, inverting)} of the buffers and inverters."""
    found = {}
    for cell, pins in cells.items():
        if cell in sequential:
            continue
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        source = inputs[0]
        output, function = outputs[0]
        if function in (source, f"({source})"):
            found[cell] = (source, output, False)
        elif function in (f"!{source}", f"(!{source})", f"{source}'", f"!({source})"):
            found[cell] = (source, output, True)
    return found


class Tracer:
    def __init__(self, modules, repeater_cells, scan_flops, options):
        self.modules = modules
        self.repeaters = repeater_cells
        self.scan_flops = scan_flops
        self.options = options
        self.memo = {}
        self.loads = {}
        self.driver_pins = {}

    def index(self, module):
        if module.name in self.loads:
            return
        loads = {}
        pins = {}
        for master, name, connections in module.instances:
            sub = self.modules.get(master)
            for pin, bits in connections.items():
                if not bits:
                    continue
                names = sub.bits(pin) if sub is not None else (
                    [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))])
                if len(names) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(names)}")
                for pin_bit, net in zip(names, bits):
                    loads.setdefault(net, []).append((master, name, pin_bit))
                    pins[(name, pin_bit)] = net
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                loads.setdefault(source_bit, []).append(("=", target_bit, None))
        self.loads[module.name] = loads
        self.driver_pins[module.name] = pins

    def sinks(self, module, net):
        """Scan flops, block inputs and output ports that a net reaches through repeaters."""
        scan_data = self.options.scan_data_pin
        out_port = self.options.scan_out_port
        in_port = self.options.scan_in_port
        loads = self.loads[module.name]
        pins = self.driver_pins[module.name]
        found = []
        queue = [(net, False)]
        seen = {net}
        out_bits = set(module.bits(out_port))
        while queue:
            current, inverted = queue.pop()
            if current in out_bits:
                found.append(("out", current, inverted))
            for master, name, pin in loads.get(current, []):
                following = None
                if master == "=":
                    following = (name, inverted)
                elif master in self.scan_flops and pin == scan_data:
                    found.append(("flop", name, inverted))
                elif master in self.repeaters and pin == self.repeaters[master][0]:
                    output = pins.get((name, self.repeaters[master][1]))
                    if output is not None:
                        following = (output, inverted ^ self.repeaters[master][2])
                elif master in self.modules and re.fullmatch(rf"{re.escape(in_port)}\[\d+\]", pin):
                    found.append(("block", (name, master, pin), inverted))
                if following and following[0] not in seen:
                    seen.add(following[0])
                    queue.append(following)
        return found

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        self.index(module)
        instances = {name: master for master, name, _ in module.instances}
        pins = self.driver_pins[module.name]
        result = {"length": 0, "inverted": False, "end": None, "error": None, "first": None, "last": None}
        net = f"{self.options.scan_in_port}[{chain}]"
        visited = set()
        while True:
            reached = self.sinks(module, net)
            if not reached:
                result["error"] = f"stops after {flops(result['length'])} at net {net}"
                break
            if len(reached) > 1:
                names = ", ".join(str(item[1]) for item in reached[:4])
                result["error"] = f"forks after {flops(result['length'])} at net {net} to {names}"
                break
            kind, target, inverted = reached[0]
            result["inverted"] ^= inverted
            if kind == "out":
                result["end"] = int(re.search(r"\[(\d+)\]$", target).group(1))
                break
            if kind == "flop":
                if target in visited:
                    result["error"] = f"loops back to {target}"
                    break
                visited.add(target)
                result["length"] += 1
                result["first"] = result["first"] or target
                result["last"] = target
                net = pins.get((target, self.options.scan_q_pin))
                if net is None:
                    result["error"] = f"stops at {target}, whose {self.options.scan_q_pin} is open"
                    break
                continue
            name, master, pin = target
            inner_chain = int(re.search(r"\[(\d+)\]$", pin).group(1))
            inner = self.trace(master, inner_chain)
            if inner["error"]:
                result["error"] = f"through {name}: chain {inner_chain} {inner['error']}"
                break
            if (name, inner_chain) in visited:
                result["error"] = f"loops back to {name}"
                break
            visited.add((name, inner_chain))
            result["length"] += inner["length"]
            result["inverted"] ^= inner["inverted"]
            result["first"] = result["first"] or f"{name}/{inner['first']}"
            result["last"] = f"{name}/{inner['last']}"
            net = pins.get((name, f"{self.options.scan_out_port}[{inner['end']}]"))
            if net is None:
                result["error"] = f"stops at {name}, whose {self.options.scan_out_port}[{inner['end']}] is open"
                break
        self.memo[key] = result
        return result


def flops(count):
    return f"{count} flop" if count == 1 else f"{count} flops"


# The Liberty reader leaves the clock gates out, so their latches are written here.
CLOCK_GATES = {
    "sg13g2_slgcp_1": """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_lgcp_1": """
module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def testbench(top, chains, cycles, options, seed):
    """A testbench that shifts each chain's own pattern and compares it at the far end."""
    clocks = [name for name in options.clock if name in top.direction]
    high = [name for name in options.high if name in top.direction]
    width = len(top.bits(options.scan_in_port))
    half = options.period / 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
        "  logic shift_clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "  int errors = 0;",
        "  int misses [int];",
        "",
        f"  always #{half} shift_clock = !shift_clock;",
        "",
    ]
    connections = []
    for port in top.ports:
        if port == options.scan_in_port:
            connections.append(f".{port}(scan_in)")
        elif port == options.scan_out_port:
            connections.append(f".{port}(scan_out)")
        elif port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in high:
            connections.append(f".{port}(1'b1)")
        elif top.direction.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    generator = random.Random(seed)
    for chain, result in chains.items():
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits[::-1]};")
    lines += [
        "",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    ]
    for chain in chains:
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += ["      @(posedge shift_clock);", "      @(negedge shift_clock);"]
    for chain, result in chains.items():
        length = result["length"]
        flip = "1'b1" if result["inverted"] else "1'b0"
        lines += [
            f"      if (cycle >= {length - 1} && scan_out[{chain}] !== (PATTERN_{chain}[cycle - {length - 1}] ^ {flip})) begin",
            f"        if (!misses.exists({chain})) $display(\"scan: chain {chain} first differs at shift %0d, scan_out is %b\", cycle + 1, scan_out[{chain}]);",
            f"        misses[{chain}] = misses.exists({chain}) ? misses[{chain}] + 1 : 1;",
            "        errors++;",
            "      end",
        ]
    lines += ["    end"]
    for chain, result in chains.items():
        lines.append(
            f"    $display(\"scan: chain {chain} of {result['length']} flops %s\", "
            f"misses.exists({chain}) ? $sformatf(\"failed in %0d shifts\", misses[{chain}]) : \"shifted\");")
    lines += [
        f"    if (errors == 0) $display(\"scan: pass, {len(chains)} chains over {cycles} shifts\");",
        "    else $error(\"scan: fail, %0d wrong bits\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of a level; repeat for each")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--memory-models", default="", help="folder of the memories' models")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--high", action="append", default=None)
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--scan-data-pin", default="SCD")
    parser.add_argument("--scan-q-pin", default="Q")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    options.clock = options.clock or ["clk", "ring_clk"]
    options.high = options.high or ["scan_en", "scan_mode", "rst_n", "ring_rst_n"]
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    modules = {}
    for path in options.netlist:
        try:
            modules.update(Parser(Path(path).read_text()).modules())
        except (OSError, NetlistError, ValueError) as error:
            print(f"check-scan: FAIL, cannot read {path}: {error}")
            return 1
    if options.top not in modules:
        print(f"check-scan: FAIL, no module {options.top} in the netlists")
        return 1
    top = modules[options.top]

    # Cells
    if not Path(options.liberty).is_file():
        print(f"check-scan: FAIL, cannot read {options.liberty}")
        return 1
    cells, sequential = read_liberty(options.liberty)
    scan_flops = {cell for cell in sequential
                  if options.scan_data_pin in cells[cell] and options.scan_q_pin in cells[cell]}
    tracer = Tracer(modules, repeaters(cells, sequential), scan_flops, options)

    # Chains
    width = len(top.bits(options.scan_in_port))
    if options.scan_in_port not in top.direction or width == 0:
        print(f"check-scan: FAIL, {options.top} has no port {options.scan_in_port}")
        return 1
    traced = {}
    failures = 0
    print(f"{'chain':>5} {'flops':>6}  {'end':>4}  first and last flop")
    for chain in range(width):
        try:
            result = tracer.trace(options.top, chain)
        except NetlistError as error:
            result = {"error": str(error)}
        if result["error"]:
            print(f"{chain:>5} {'-':>6}  {'-':>4}  {result['error']}")
            failures += 1
        elif result["end"] != chain:
            print(f"{chain:>5} {result['length']:>6}  {result['end']:>4}  ends at "
                  f"{options.scan_out_port}[{result['end']}], not [{chain}]")
            failures += 1
        elif result["length"] == 0:
            print(f"{chain:>5} {0:>6}  {chain:>4}  holds no flop")
            failures += 1
        else:
            traced[chain] = result
            polarity = ", inverted" if result["inverted"] else ""
            print(f"{chain:>5} {result['length']:>6}  {chain:>4}  {result['first']} .. {result['last']}{polarity}")

    # Models of the cells, the clock gates and the memories
    models = work / "cells.v"
    try:
        run = subprocess.run(["yosys", "-q", "-p",
                              f"read_liberty -ignore_miss_func {options.liberty}; write_verilog -noattr {models}"],
                             capture_output=True, text=True)
    except FileNotFoundError:
        print("check-scan: FAIL, Yosys is not installed")
        return 1
    if run.returncode != 0:
        print(f"check-scan: FAIL, no cell models from {options.liberty}:\n{run.stderr}")
        return 1
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.MULTILINE)) | set(modules)
    gates = {name: text for name, text in CLOCK_GATES.items() if name not in defined}
    (work / "clock_gates.v").write_text("".join(gates.values()))
    defined |= set(gates)
    sources = [str(Path(path).resolve()) for path in options.netlist] + [str(models.resolve()),
                                                                         str((work / "clock_gates.v").resolve())]
    used = {master for module in modules.values() for master, _, _ in module.instances}
    memories = Path(options.memory_models)
    for master in sorted(used - defined):
        model = memories / f"{master}.v"
        if options.memory_models and model.exists():
            sources.append(str(model))
            core = memories / ("RM_IHPSG13_1P_core_behavioral_bm_bist.v" if "_bm_bist" in master
                               else "RM_IHPSG13_1P_core_behavioral.v")
            if core.exists() and str(core) not in sources:
                sources.append(str(core))
        else:
            print(f"check-scan: FAIL, no model for {master}")
            return 1
    if not traced:
        print(f"check-scan: FAIL, none of {width} chains traced")
        return 1

    # Shift simulation
    longest = max(result["length"] for result in traced.values())
    cycles = longest + max(64, longest // 4)
    (work / "scan_tb.sv").write_text(testbench(top, traced, cycles, options, options.seed))
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n" + "\n".join(sources + [str((work / "scan_tb.sv").resolve())]) + "\n")
    log_path = work / "scan.log"
    with open(log_path, "w") as log:
        status = subprocess.run(f"{options.simulate} {file_list}", shell=True, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    log = log_path.read_text()
    for line in log.splitlines():
        if "scan: " in line and "shifted" not in line:
            print(line.strip())
    simulated = len(re.findall(r"^scan: chain \d+ of \d+ flops shifted", log, re.MULTILINE))
    passed = status == 0 and re.search(r"^scan: pass", log, re.MULTILINE) and simulated == len(traced)
    if not re.search(r"scan: (pass|fail)", log):
        print("\n".join(log.splitlines()[-20:]))
        print(f"scan: the simulation did not run to its end (see {log_path})")
    print(f"scan: {simulated} of {width} chains shifted, {failures} failed in the trace")
    if passed and failures == 0:
        print(f"check-scan: PASS, {width} chains of {options.top}")
        return 0
    print(f"check-scan: FAIL (see {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

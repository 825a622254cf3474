#!/usr/bin/env python3
"""Scan shift simulation of one level: traces every chain in the netlist, then flushes a pattern through it."""

import argparse
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_MODELS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
PERIOD_NS = 40
PATTERN_BITS = 256
TIED_HIGH = ("scan_en", "test_mode")
# spare flops that a metal-only ECO made registers, by level, with their RTL names
# (as in "spare_10_sdfrbpq_1_1": "u_registers.locked_last"); release 2.0 has none
ECO_REGISTERS = {
    "tarn_tda": {},
    "tda_chain": {},
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        # An escaped name that needs no escape is the plain name; others keep their backslash,
        # so that \bus[0] stays apart from bit 0 of bus, as in any Verilog reader.
        if token.startswith("\\") and PLAIN.match(token[1:]):
            token = token[1:]
        yield token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["const" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        token = self.items[self.at]
        if expected is not None and token != expected:
            raise ChainError(f"netlist: expected {expected!r}, found {token!r} near token {self.at}")
        self.at += 1
        return token

    def number_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.port_bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            while self.take() != ";":
                pass
            while True:
                word = self.take()
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    width = self.number_range() if self.peek() == "[" else None
                    while True:
                        name = self.take()
                        if width:
                            module.ranges[name] = width
                        if word != "wire":
                            module.ports[name] = word
                        if self.take() == ";":
                            break
                elif word == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                else:
                    if self.peek() == "#":
                        depth = 0
                        while True:
                            token = self.take()
                            depth += token == "("
                            depth -= token == ")"
                            if token == ")" and depth == 0:
                                break
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module)
                        self.take(")")
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                    self.take(";")
                    module.instances.append((word, name, pins))
            found[module.name] = module
        return found


def model_pins(paths):
    """Pin directions and ranges of every module in the kit's model files."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            found = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", match.group(2)):
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    found[name.strip()] = (declaration.group(1), width)
            pins[match.group(1)] = found
    return pins


def pin_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}
        self.pin_maps = {}

    def pins_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (direction, module.ranges.get(port)) for port, direction in module.ports.items()}
        if cell in self.cells:
            return self.cells[cell]
        raise ChainError(f"netlist: no model for cell {cell}")

    def connections(self, cell, pins):
        """Each connected bit of an instance: (pin bit, direction, net bit)."""
        declared = self.pins_of(cell)
        for pin, nets in pins.items():
            if pin not in declared:
                raise ChainError(f"netlist: {cell} has no pin {pin}")
            direction, width = declared[pin]
            for bit, net in zip(pin_bits(pin, width), nets):
                yield bit, direction, net

    def driver_map(self, module):
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers.setdefault(target, []).append(("assign", source))
        for cell, name, pins in module.instances:
            for bit, direction, net in self.connections(cell, pins):
                if direction == "output" and not net.startswith("const"):
                    drivers.setdefault(net, []).append(("cell", cell, name, bit))
        return drivers

    def is_flop(self, cell):
        pins = self.cells.get(cell, {})
        return "CLK" in pins and "D" in pins and "Q" in pins

    def flops(self, module_name, path=""):
        found = []
        for cell, name, _ in self.modules[module_name].instances:
            if cell in self.modules:
                found += self.flops(cell, f"{path}{name}.")
            elif self.is_flop(cell):
                found.append((f"{path}{name}", "SCD" in self.cells[cell]))
        return found

    def trace(self, module_name, net, path=""):
        """Walks a chain back from a net to the input port that feeds it: (flops, port bit, inverted)."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        if module_name not in self.pin_maps:
            self.pin_maps[module_name] = {name: {bit: net for bit, _, net in self.connections(cell, conns)} for cell, name, conns in module.instances}
        pins = self.pin_maps[module_name]
        flops, inverted, seen = [], False, set()
        while True:
            if net.startswith("const"):
                raise ChainError(f"{path}{net[5:]} tie reached")
            if net in seen:
                raise ChainError(f"loop at {path}{net}")
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                names = ", ".join(" ".join(entry[1:]) for entry in found) or "none"
                raise ChainError(f"net {path}{net} has {len(found)} drivers ({names})")
            kind = found[0]
            if kind[0] == "port":
                return flops, net, inverted
            if kind[0] == "assign":
                net = kind[1]
                continue
            _, cell, name, bit = kind
            conns = pins[name]
            if cell in self.modules:
                inner, port, flipped = self.trace(cell, bit, f"{path}{name}.")
                flops += inner
                inverted ^= flipped
                if port not in conns:
                    raise ChainError(f"{path}{name}.{port} is not connected")
                net = conns[port]
            elif "SCD" in self.cells[cell] and bit in ("Q", "Q_N"):
                flops.append(f"{path}{name}")
                inverted ^= bit == "Q_N"
                net = conns["SCD"]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = conns["A"]
            elif re.match(r"sg13g2_inv_", cell):
                inverted = not inverted
                net = conns["A"]
            else:
                raise ChainError(f"chain passes {cell} {path}{name}.{bit}")


def write_netlist(database, netlist, log):
    environment = dict(os.environ, SCAN_DATABASE=database, SCAN_NETLIST=netlist)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", os.path.join(PROJECT, "scripts", "scan_shift.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode or not os.path.exists(netlist):
        sys.exit(f"scan_shift: write_verilog failed for {database}, see {log}")


def netlist_of(path, build, name):
    if not os.path.exists(path):
        sys.exit(f"scan_shift: {path} does not exist")
    if path.endswith(".odb"):
        netlist = os.path.join(build, f"{name}.v")
        write_netlist(os.path.abspath(path), netlist, os.path.join(build, f"{name}_netlist.log"))
        return netlist
    return os.path.abspath(path)


def testbench(top, module, chains, path):
    count = len(chains)
    cycles = max(length for length, _ in chains) + PATTERN_BITS
    connections = []
    for port, direction in module.ports.items():
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            value = "1'b1" if port in TIED_HIGH else "'0"
            connections.append(f".{port}({value})")
    lengths = "\n".join(f"    length[{index}] = {length};" for index, (length, _) in enumerate(chains))
    inverted = "".join("1" if flipped else "0" for _, flipped in reversed(chains))
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam integer CHAINS = {count};
  localparam integer CYCLES = {cycles};

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] applied [0:CYCLES];
  reg [CHAINS-1:0] inverted = {count}'b{inverted};
  integer length [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer cycle, chain, failed, seed;
  reg expected;

  always #{PERIOD_NS // 2} clk = ~clk;

  {top} dut ({", ".join(connections)});

  initial begin
{lengths}
    seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Bit k of the pattern goes in before edge k+1 and must be at scan_out after edge k+length.
    applied[0] = $random(seed);
    scan_in = applied[0];
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = applied[cycle - length[chain]][chain] ^ inverted[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
      end
      applied[cycle] = $random(seed);
      scan_in = applied[cycle];
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("chain %0d  FAIL  not traced", chain);
        failed = 1;
      end
      else if (errors[chain] == 0 && checked[chain] >= {PATTERN_BITS})
        $display("chain %0d  length %0d  PASS  %0d bits", chain, length[chain], checked[chain]);
      else begin
        $display("chain %0d  length %0d  FAIL  %0d of %0d bits wrong, first after edge %0d", chain, length[chain],
                 errors[chain], checked[chain], first_error[chain]);
        failed = 1;
      end
    end
    if (failed)
      $display("SHIFT FAIL");
    else
      $display("SHIFT PASS");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def cell_models(build):
    """The kit's cell models with 0.1 ns on every flop and latch output.

    With zero delay, a flop behind a clock gate or a tree buffer sees its edge a delta later and
    takes the new value of the flop before it, so Q gets a delay here.
    """
    path = os.path.join(build, "sg13g2_cells_q_delay.v")
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #(0.1) (\2, \3);", text, flags=re.M)
    if count == 0:
        sys.exit("scan_shift: no flop output found in the kit's cell models")
    with open(path, "w") as handle:
        handle.write(text)
    return [path, os.path.join(CELL_MODELS, "sg13g2_udp.v")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="database (.odb) or Verilog netlist of the level")
    parser.add_argument("--partition", help="database or netlist of the partition, for a block that holds it")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "scripts_checks", "scan_shift"))
    args = parser.parse_args()
    start = time.time()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    netlists = [netlist_of(args.design, build, "design")]
    if args.partition:
        netlists.append(netlist_of(args.partition, build, "partition"))

    # models and netlists
    srams = sorted(os.path.join(SRAM_MODELS, name) for name in os.listdir(SRAM_MODELS) if name.startswith("RM_IHPSG13_1P_") and "core" not in name)
    cells = model_pins([os.path.join(CELL_MODELS, "sg13g2_stdcell.v")] + srams)
    modules = {}
    for netlist in netlists:
        with open(netlist) as handle:
            modules.update(Parser(handle.read()).modules())
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    top = [name for name in modules if name not in used]
    if len(top) != 1:
        sys.exit(f"scan_shift: cannot tell the top module among {sorted(modules)}")
    top = top[0]
    missing = sorted(cell for cell in used if cell not in modules and cell not in cells)
    if missing:
        sys.exit(f"scan_shift: no netlist or model for {', '.join(missing)} (a partition needs --partition)")
    design = Design(modules, cells)
    module = modules[top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        sys.exit(f"scan_shift: {top} has no scan_in or scan_out port")

    # chains from the netlist
    outputs = module.port_bits("scan_out")
    inputs = module.port_bits("scan_in")
    print(f"{top}: {len(outputs)} chains expected ({' '.join(netlists)})")
    chains, on_chains, broken = [], {}, 0
    for index, bit in enumerate(reversed(outputs)):
        try:
            flops, port, inverted = design.trace(top, bit)
            if port != f"scan_in[{index}]" and not (len(inputs) == 1 and port == "scan_in"):
                raise ChainError(f"starts at {port}")
            if not flops:
                raise ChainError("holds no flop")
        except ChainError as error:
            print(f"chain {index}  FAIL  missing or broken: {error}")
            broken += 1
            chains.append((0, False))
            continue
        for flop in flops:
            on_chains[flop] = on_chains.get(flop, 0) + 1
        chains.append((len(flops), inverted))
        print(f"chain {index}  traced  {len(flops)} flops{'  inverting' if inverted else ''}")

    # Spare flops are ECO reserve and belong on no chain. A spare that a metal-only ECO made a
    # register stays off too, since that stage cannot restitch a chain.
    everything = design.flops(top)
    spares = [name for name, _ in everything if name.rsplit(".", 1)[-1].startswith("spare_")]
    for name in spares:
        register = ECO_REGISTERS.get(top, {}).get(name)
        if register:
            print(f"ECO register {register} is {name}, off the chains: the metal-only stage cannot restitch")
    everything = [(name, scan) for name, scan in everything if name not in spares]
    off_chains = [name for name, _ in everything if name not in on_chains]
    twice = [name for name, count in on_chains.items() if count > 1]
    plain = [name for name, scan in everything if not scan]
    spares_on = [name for name in spares if name in on_chains]
    print(f"{len(everything)} flops, {len(on_chains)} on chains, {len(off_chains)} off chains, {len(plain)} without scan")
    print(f"{len(spares)} spare flops, {len(spares_on)} on a chain; {len(on_chains)} scanned registers")
    for name in (off_chains + twice + spares_on)[:10]:
        print(f"  not on exactly one chain: {name}")
    if not any(length for length, _ in chains):
        print("SHIFT FAIL")
        return 1

    # simulation
    bench = os.path.join(build, "scan_shift_tb.v")
    testbench(top, module, chains, bench)
    used_srams = sorted(os.path.join(SRAM_MODELS, f"{cell}.v") for cell in used if cell.startswith("RM_IHPSG13_"))
    if used_srams:
        used_srams.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    image = os.path.join(build, "scan_shift.vvp")
    compile_log = os.path.join(build, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image, bench] + netlists + cell_models(build) + used_srams
    with open(compile_log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"scan_shift: iverilog failed, see {compile_log}")
            print("SHIFT FAIL")
            return 1
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(build, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("chain", "SHIFT"))]
    print("\n".join(line for line in lines if not line.startswith("SHIFT")))
    print(f"run time {time.time() - start:.0f} s, {PERIOD_NS} ns clock, build folder {build}")
    passed = result.returncode == 0 and lines and lines[-1] == "SHIFT PASS"
    if not lines or not lines[-1].startswith("SHIFT"):
        print("scan_shift: the simulation ended without a verdict")
    if passed and not (broken or off_chains or twice or plain or spares_on):
        print("SHIFT PASS")
        return 0
    print("SHIFT FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

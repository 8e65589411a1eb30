#!/usr/bin/env python3
"""Scan shift simulation of a tile or top netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
import threading
import time

SHIFT_PERIOD_PS = 10000
SETTLED_CYCLES = 256
PROGRESS_CYCLES = 100
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
BLACK_BOXES = {"fakeram7_64x256": {"rd_out"}, "fakeram_32x46": {"rd_out"}}
CHAIN_PORTS = [("scan_in", "scan_out"), ("scan_tile_in", "scan_tile_out")]
CLOCK_PORTS = ("clk", "aclk")
RESET_PORTS = ("rst_n", "aresetn")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_R$")
PLAIN_FLOP = re.compile(r"DFF\w+_ASAP7_75t_R$|D[HL]Lx\d_ASAP7_75t_R$")
BUFFER = re.compile(r"(?:BUFx\w+|HB\dxp67)_ASAP7_75t_R$")
CONSTANT = re.compile(r"(\d+)'[bhdBHD][0-9a-fA-FxXzZ_]+$")


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


class Module:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.ports = {}
        self.buses = {}
        self.nets = set()
        self.declarations = []
        self.statements = []

    def port_bits(self, name):
        _, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.port_bits(name))


class Statement:
    def __init__(self, text, cell, name, pins):
        self.text = text
        self.cell = cell
        self.name = name
        self.pins = pins


def expression_bits(expression, buses):
    """Net bits of a connection, most significant first; None for a constant."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression] if expression else []
    bits = []
    for part in parts:
        part = re.sub(r"\s+", "", part)
        constant = CONSTANT.match(part)
        if constant:
            bits += [None] * int(constant.group(1))
        elif part in buses:
            msb, lsb = buses[part]
            step = -1 if msb >= lsb else 1
            bits += [f"{part}[{i}]" for i in range(msb, lsb + step, step)]
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", part):
            bits.append(part)
        else:
            raise ValueError(f"connection {part!r}")
    return bits


def parse_modules(text, path):
    """Modules of a gate-level netlist as written by OpenROAD."""
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1), f"module {match.group(1)} ({match.group(2)});")
        for raw in match.group(3).split(";"):
            statement = raw.strip()
            if not statement:
                continue

            # Keep the space that ends an escaped name
            source = raw.lstrip() + ";"
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$",
                                   statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                module.declarations.append(source)
                for name in names.split(","):
                    name = name.strip()
                    module.nets.add(name)
                    if msb is not None:
                        module.buses[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = (kind, None if msb is None else int(msb),
                                              None if lsb is None else int(lsb))
                continue
            try:
                assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assignment:
                    pins = {"Y": expression_bits(assignment.group(1), module.buses),
                            "A": expression_bits(assignment.group(2), module.buses)}
                    module.statements.append(Statement(source, "assign", None, pins))
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise ValueError("statement")
                cell, name, body = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", body):
                    pins[pin] = expression_bits(expression, module.buses)
                rest = re.sub(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", "", body)
                if rest.strip(" ,\n\t"):
                    raise ValueError(f"pins {rest.strip()[:80]!r}")
                module.statements.append(Statement(source, cell, name.strip(), pins))
            except ValueError as error:
                fail(f"{path}: cannot parse {error} in: {statement[:160]}")
        modules[module.name] = module
    return modules


def sequential_function(source, target):
    """Copy the kit's sequential models without their timing sections.

    Icarus ignores specify blocks without -gspecify, but with them the
    top and its eight tiles did not compile in 6 GB. Each delayed_ net of
    a timing check follows its pin.

    Each flop output gets a 10 ps delay instead. With every cell at zero
    delay, a clock that passes more buffers reaches its flop some delta
    cycles later and can capture the data of the same edge; the top's clock
    tree has delay chains that do exactly that."""
    with open(source) as handle:
        text = handle.read()

    def strip(match):
        body = match.group(0)
        inputs = []
        for names in re.findall(r"^\s*input\s+([^;]+);", body, re.M):
            inputs += [name.strip() for name in names.split(",")]
        body = re.sub(r"^\s*// Timing\n.*?endspecify\n", "", body, flags=re.M | re.S)
        if "specify" in body:
            fail(f"{source}: a timing section was left in {body.split()[1]}")
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs
                          if re.search(rf"\bdelayed_{name}\b", body))
        if re.match(r"S?DF", body.split()[1]):
            body, count = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", body, flags=re.M)
            if count != 1:
                fail(f"{source}: no single output buffer in {body.split()[1]}")
        return body.replace("endmodule", assigns + "endmodule")

    with open(target, "w") as handle:
        handle.write(re.sub(r"^module .*?^endmodule", strip, text, flags=re.M | re.S))


def model_outputs(files):
    """Output pins of every cell in the kit's simulation models."""
    outputs = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)endmodule",
                                     text, re.M | re.S):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(name.strip() for name in names.split(","))
            outputs[name] = pins
    return outputs


class Pruner:
    """Cells that reach a scan output, per module, bottom up.

    Only scan outputs are traced back. A scan flop's D and a clock gate's
    ENA are not followed, because with scan_en high neither reaches a flop.
    Every other net is left undriven and reads as unknown, so pruning can
    turn a pass into a failure but never a failure into a pass."""

    def __init__(self, models):
        self.models = models
        self.needed_inputs = {}
        self.outputs = {}

    def roles(self, cell):
        if cell == "assign":
            return {"Y"}, None
        if cell in self.outputs:
            return self.outputs[cell], self.needed_inputs[cell]
        if cell in BLACK_BOXES:
            return BLACK_BOXES[cell], set()
        if cell in self.models:
            if SCAN_FLOP.match(cell):
                return self.models[cell], {"SI", "SE", "CLK"}
            if cell.startswith("ICG"):
                return self.models[cell], {"SE", "CLK"}
            return self.models[cell], None
        return None, None

    def prune(self, module):
        unknown = sorted({s.cell for s in module.statements if self.roles(s.cell)[0] is None})
        if unknown:
            fail(f"{module.name}: no simulation model for {', '.join(unknown)}")

        # Map every net bit to the statement that drives it
        driver = {}
        for index, statement in enumerate(module.statements):
            outputs, _ = self.roles(statement.cell)
            if statement.cell in BLACK_BOXES:
                continue
            for pin in outputs:
                for bit in statement.pins.get(pin, []):
                    if bit is not None:
                        driver[bit] = index
        input_bits = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(name):
                    input_bits[bit] = name

        # Trace back from the scan outputs
        pending = []
        for name, (direction, _, _) in module.ports.items():
            if direction == "output" and name.startswith("scan"):
                pending += module.port_bits(name)
        seen = set()
        kept = set()
        needed = set()
        while pending:
            bit = pending.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            if bit in input_bits:
                needed.add(input_bits[bit])
            index = driver.get(bit)
            if index is None or index in kept:
                continue
            kept.add(index)
            statement = module.statements[index]
            outputs, followed = self.roles(statement.cell)
            for pin, bits in statement.pins.items():
                if pin not in outputs and (followed is None or pin in followed):
                    pending += bits

        self.outputs[module.name] = {name for name, (direction, _, _) in module.ports.items()
                                     if direction == "output"}
        self.needed_inputs[module.name] = needed
        lines = [module.header] + [" " + line for line in module.declarations]
        lines += [" " + module.statements[index].text for index in sorted(kept)]
        lines.append("endmodule")
        return "\n".join(lines) + "\n", len(kept), driver


def buffered_source(module, driver, bit):
    """Input port bit or instance output pin behind a bit, through buffers."""
    while True:
        index = driver.get(bit)
        if index is None:
            return bit
        statement = module.statements[index]
        if statement.cell == "assign":
            position = statement.pins["Y"].index(bit)
            bit = statement.pins["A"][position]
        elif BUFFER.match(statement.cell):
            bit = statement.pins["A"][0]
        else:
            for pin, bits in statement.pins.items():
                if bit in bits:
                    return (statement.name, pin, bits.index(bit))
            return None


def testbench(module, cycles, chain_ports):
    """Shift a pattern from a file into every chain with scan_en high."""
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", "  reg clk = 1'b0;", "  integer cycle;"]
    for port_in, port_out in chain_ports:
        width = module.width(port_in)
        lines += [f"  reg [{width - 1}:0] {port_in} = '0;",
                  f"  wire [{width - 1}:0] {port_out};",
                  f"  reg [{width - 1}:0] {port_in}_pattern [0:{cycles - 1}];"]
    connected = {name for pair in chain_ports for name in pair}
    connections = []
    for name, (direction, _, _) in sorted(module.ports.items()):
        if name in connected:
            connections.append(f".{name}({name})")
        elif name in CLOCK_PORTS:
            connections.append(f".{name}(clk)")
        elif name == "scan_en" or name in RESET_PORTS:
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({module.width(name)}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += [f"  always #{SHIFT_PERIOD_PS // 2} clk = ~clk;", "  initial begin"]
    lines += [f'    $readmemh("{port_in}.hex", {port_in}_pattern);' for port_in, _ in chain_ports]
    outputs = ", ".join(port_out for _, port_out in chain_ports)
    formats = " ".join("%b" for _ in chain_ports)
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        f'      $display("SHIFT %0d {formats}", cycle, {outputs});',
        f"      if (cycle % {PROGRESS_CYCLES} == 0) begin",
        '        $display("PROGRESS %0d", cycle);',
        "        $fflush;",
        "      end",
    ]
    lines += [f"      {port_in} = {port_in}_pattern[cycle];" for port_in, _ in chain_ports]
    lines += ["    end", '    $display("DONE");', "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def chain_latency(bits_in, bits_out, cycles):
    """Length of the chain whose output follows its input, or None.

    The sample taken before cycle c holds the last flop after the edge of
    cycle c-1. A chain of L flops that each invert gives
    sample[c] = pattern[c-L] ^ (L odd), so every L is tried against every
    settled sample."""
    found = []
    for length in range(1, cycles - 64):
        inversion = length & 1
        if all(bits_out[c] is not None and bits_out[c] == bits_in[c - length] ^ inversion
               for c in range(length, cycles)):
            found.append(length)
    return found[0] if len(found) == 1 else None


def run_tool(command, work, timeout):
    """Run a tool in the work folder, and stop if it fails or overruns."""
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    if result.returncode:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        fail(f"{command[0]} exited with status {result.returncode}")


def simulate(work, cycles, timeout):
    """Run vvp, report its progress and return the sampled output lines."""
    process = subprocess.Popen(["vvp", "-n", "scan_shift.vvp"], cwd=work, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    start = time.time()
    samples = {}
    done = False
    other = []
    with open(os.path.join(work, "shift.log"), "w") as transcript:
        for line in process.stdout:
            transcript.write(line)
            fields = line.split()
            if fields[:1] == ["SHIFT"]:
                samples[int(fields[1])] = fields[2:]
            elif fields[:1] == ["PROGRESS"]:
                log(f"cycle {fields[1]} of {cycles}, {time.time() - start:.0f} s")
            elif fields[:1] == ["DONE"]:
                done = True
            elif len(other) < 20:
                other.append(line.rstrip())
    status = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    for line in other:
        log(f"vvp: {line}")
    if timed_out:
        fail(f"simulation ran past {timeout} s")
    if status or not done:
        fail(f"simulation ended early with status {status}")
    log(f"simulated {cycles} cycles in {time.time() - start:.0f} s")
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of the tile or the top")
    parser.add_argument("--top", default="csl_tile", help="module to simulate")
    parser.add_argument("--tile", help="netlist of the tile, for the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="folder for the simulation files")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool")
    args = parser.parse_args()

    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="scan_shift_"))
    os.makedirs(work, exist_ok=True)
    model_paths = [os.path.join(model_dir, name) for name in MODEL_FILES]
    model_paths.append(os.path.join(work, "sequential_function.v"))
    sequential_function(os.path.join(model_dir, SEQUENTIAL_MODELS), model_paths[-1])

    # Read the netlists, every threshold flavour mapped onto the kit's RVT
    # models, which have the same function
    modules = {}
    for path in [args.tile, args.netlist] if args.tile else [args.netlist]:
        log(f"reading {path}")
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", handle.read())
        found = parse_modules(text, path)
        if not found:
            fail(f"no module in {path}")
        modules.update(found)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    top = modules[args.top]
    used = {statement.cell for statement in top.statements}
    levels = [modules[name] for name in modules if name in used] + [top]

    # Stop on a name given to both a net and an instance, which Verilog forbids
    for module in levels:
        clashes = sorted(module.nets & {s.name for s in module.statements if s.name})
        if clashes:
            fail(f"{module.name}: {len(clashes)} names are both a net and an instance: "
                 f"{', '.join(clashes[:5])}")

    # Count the flops of each level
    failures = 0
    scan_flops = {}
    for module in levels:
        scan_flops[module.name] = sum(1 for s in module.statements if SCAN_FLOP.match(s.cell))
        plain = [s.name for s in module.statements if PLAIN_FLOP.match(s.cell)]
        log(f"{module.name}: {scan_flops[module.name]} scan flops, {len(plain)} flops without scan")
        if plain:
            log(f"FAIL {module.name}: {len(plain)} flops have no scan input: {', '.join(plain[:10])}")
            failures += 1

    # Keep the cells that reach a scan output
    pruner = Pruner(model_outputs(model_paths))
    netlist = []
    drivers = {}
    for module in levels:
        text, kept, drivers[module.name] = pruner.prune(module)
        netlist.append(text)
        log(f"{module.name}: {kept} of {len(module.statements)} cells drive a scan output")
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write("".join(netlist))

    # Group the chains: the top's own, then each tile's behind the top's
    # tile ports, where tile t has bits 16t to 16t+15
    chain_ports = [(port_in, port_out) for port_in, port_out in CHAIN_PORTS
                   if port_in in top.ports and port_out in top.ports]
    if not chain_ports or chain_ports[0][0] != "scan_in":
        fail(f"{top.name} has no scan_in and scan_out ports")
    groups = [(top.name, "scan_in", "scan_out", 0, top.width("scan_in"), scan_flops[top.name])]
    if ("scan_tile_in", "scan_tile_out") in chain_ports:
        tiles = [s for s in top.statements if s.cell in modules and "scan_in" in s.pins]
        tiles.sort(key=lambda s: int(re.search(r"(\d+)$", s.name).group(1)))
        tile = modules[tiles[0].cell] if tiles else None
        per_tile = tile.width("scan_in") if tile else 0
        if not tiles or len(tiles) * per_tile != top.width("scan_tile_in"):
            fail(f"{len(tiles)} tiles of {per_tile} chains do not fill scan_tile_in")
        for number, instance in enumerate(tiles):
            groups.append((instance.name, "scan_tile_in", "scan_tile_out", number * per_tile,
                           per_tile, scan_flops[instance.cell]))

        # Check that each tile chain reaches its own top ports through buffers
        driver = drivers[top.name]
        for number, instance in enumerate(tiles):
            msb, lsb = tile.buses["scan_in"]
            for position, bit in enumerate(instance.pins["scan_in"]):
                chain = msb - position if msb >= lsb else position
                port = f"scan_tile_in[{number * per_tile + chain}]"
                source = buffered_source(top, driver, bit)
                if source != port:
                    log(f"FAIL {instance.name} scan_in[{chain}] comes from {source}, not {port}")
                    failures += 1
            msb, lsb = tile.buses["scan_out"]
            for chain in range(per_tile):
                port = f"scan_tile_out[{number * per_tile + chain}]"
                position = msb - chain if msb >= lsb else chain
                source = buffered_source(top, driver, port)
                if source != (instance.name, "scan_out", position):
                    log(f"FAIL {port} comes from {source}, not {instance.name} scan_out[{chain}]")
                    failures += 1

    # Make a random pattern long enough to fill the longest allowed chain
    # and then compare the settled cycles
    longest = max(-(-flops // count) for _, _, _, _, count, flops in groups)
    cycles = longest + SETTLED_CYCLES
    generator = random.Random(args.seed)
    patterns = {}
    for port_in, _ in chain_ports:
        width = top.width(port_in)
        patterns[port_in] = [generator.getrandbits(width) for _ in range(cycles)]
        with open(os.path.join(work, f"{port_in}.hex"), "w") as handle:
            handle.write("\n".join(f"{word:0{-(-width // 4)}x}" for word in patterns[port_in]) + "\n")
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(top, cycles, chain_ports))

    # Drop the parsed netlists, since iverilog needs the memory
    for module in modules.values():
        module.statements = []
    drivers = pruner = None

    # Compile and run
    log(f"compiling with iverilog, {cycles} shift cycles")
    run_tool(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
              "scan_shift_tb.v", "netlist.v"] + model_paths, work, args.timeout)
    log("simulating")
    samples = simulate(work, cycles, args.timeout)

    # Each chain must pass the pattern intact, and each level's chains must
    # hold its scan flops once, balanced within one flop
    passed = 0
    for group, port_in, port_out, first, count, flops in groups:
        column = [port for port, _ in chain_ports].index(port_in)
        width = top.width(port_in)
        lengths = []
        for chain in range(count):
            bit = first + chain
            bits_in = [(word >> bit) & 1 for word in patterns[port_in]]
            bits_out = []
            for cycle in range(cycles):
                value = samples.get(cycle, [])
                character = value[column][width - 1 - bit] if len(value) > column else "x"
                bits_out.append(int(character) if character in "01" else None)
            length = chain_latency(bits_in, bits_out, cycles)
            if length is None:
                log(f"FAIL {group} chain {chain}: {port_out}[{bit}] does not follow {port_in}[{bit}]")
                failures += 1
            else:
                log(f"PASS {group} chain {chain}: {length} flops")
                lengths.append(length)
                passed += 1
        if len(lengths) == count:
            if sum(lengths) != flops:
                log(f"FAIL {group}: chains hold {sum(lengths)} flops of {flops}")
                failures += 1
            if max(lengths) - min(lengths) > 1:
                log(f"FAIL {group}: chains of {min(lengths)} to {max(lengths)} flops are not balanced")
                failures += 1

    print(f"{passed} passed, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

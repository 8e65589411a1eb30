#!/usr/bin/env python3
"""Scan shift simulation of a tile netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

CHAINS = 16
SHIFT_PERIOD_PS = 10000
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def module_ports(text, top):
    """Directions and widths of the top module's ports."""
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M)
    if not start:
        sys.exit(f"scan_shift_sim: no module {top} in the netlist")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def testbench(top, ports, cycles):
    """Shift a pattern from a file into every chain with scan_en high."""
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;",
             f"  reg clk = 1'b0;",
             f"  reg [{CHAINS - 1}:0] scan_in = '0;",
             f"  wire [{CHAINS - 1}:0] scan_out;",
             f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        f"  always #{SHIFT_PERIOD_PS // 2} clk = ~clk;",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        '      $display("SHIFT %0d %h", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def chain_latency(pattern, samples, chain, cycles):
    """Length of the chain whose output follows its input, or None.

    The sample taken before cycle c holds the last flop after the edge of
    cycle c-1. A chain of L flops that each invert gives
    sample[c] = pattern[c-L] ^ (L odd), so every L is tried against every
    settled sample."""
    bits_in = [(word >> chain) & 1 for word in pattern]
    bits_out = [None if word is None else (word >> chain) & 1 for word in samples]
    found = []
    for length in range(1, cycles - 64):
        inversion = length & 1
        if all(bits_out[c] is not None and bits_out[c] == bits_in[c - length] ^ inversion
               for c in range(length, cycles)):
            found.append(length)
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of the tile")
    parser.add_argument("--top", default="csl_tile")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", help="folder for the simulation files")
    args = parser.parse_args()

    models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    work = args.work or tempfile.mkdtemp(prefix="scan_shift_")
    os.makedirs(work, exist_ok=True)
    log(f"reading {args.netlist}")
    with open(args.netlist) as handle:
        text = handle.read()

    # Simulate every threshold flavour with the kit's RVT models, which
    # have the same function
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write(text)
    flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_R\s", text, re.M))
    plain = len(re.findall(r"^\s*DFF\w+_ASAP7_75t_R\s", text, re.M))
    log(f"{flops} scan flops, {plain} flops without scan")

    # Make a random pattern long enough to fill the longest allowed chain
    # and then compare 256 settled cycles
    ports = module_ports(text, args.top)
    longest = -(-flops // CHAINS)
    cycles = longest + 256
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in pattern) + "\n")
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(args.top, ports, cycles))

    # Compile and run
    log(f"compiling with iverilog, {cycles} shift cycles")
    sources = [os.path.join(models, name) for name in MODEL_FILES]
    subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                    "scan_shift_tb.v", "netlist.v"] + sources,
                   cwd=work, check=True)
    log("simulating")
    run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, check=True,
                         capture_output=True, text=True)
    samples = [None] * cycles
    for cycle, value in re.findall(r"^SHIFT (\d+) (\S+)$", run.stdout, re.M):
        samples[int(cycle)] = None if re.search(r"[xz]", value, re.I) else int(value, 16)

    # Each chain must pass the pattern intact, and the chains must hold
    # every scan flop once, balanced within one flop
    failures = 0
    lengths = []
    for chain in range(CHAINS):
        length = chain_latency(pattern, samples, chain, cycles)
        if length is None:
            log(f"FAIL chain {chain}: scan_out[{chain}] does not follow scan_in[{chain}]")
            failures += 1
        else:
            log(f"PASS chain {chain}: {length} flops")
            lengths.append(length)
    if not failures:
        if sum(lengths) != flops:
            log(f"FAIL chains hold {sum(lengths)} flops of {flops}")
            failures += 1
        if max(lengths) - min(lengths) > 1:
            log(f"FAIL chains of {min(lengths)} to {max(lengths)} flops are not balanced")
            failures += 1
    if plain:
        log(f"FAIL {plain} flops have no scan input")
        failures += 1

    print(f"{len(lengths)} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

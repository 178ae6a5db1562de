#!/usr/bin/env python3

import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
LIBRARIES = [f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}"
             for flavour in ("LVT", "RVT", "SLVT")
             for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                 ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))]
MACRO_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv"]
PATTERN = [0, 0, 1, 1, 0, 1, 0, 1] + [1] + [0] * 15   # 0011 0101, then a walking one
SHIFT_HALF_PERIOD_PS = 2500


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name -> (direction, msb, lsb)
        self.order = []
        self.instances = []        # (cell, name, {pin: [nets, msb first]})
        self.loads = {}            # net -> [(instance index or None, pin or alias target)]


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


# NETLIST
def parse(path):
    modules = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        module.order = [net_name(port) for port in body.group(2).split(",")]
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
                for name in match.group(4).split(","):
                    msb = int(match.group(2)) if match.group(2) else None
                    lsb = int(match.group(3)) if match.group(3) else None
                    module.ports[net_name(name)] = (match.group(1), msb, lsb)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                for left, right in zip(expand(module, target), expand(module, source)):
                    module.loads.setdefault(right, []).append((None, left))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"scan: cannot read statement in {path}: {statement[:80]}")
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                    pins[pin.group(1)] = [net_name(bit) for bit in split_bits(pin.group(2))] if pin.group(2).strip() else []
                index = len(module.instances)
                module.instances.append((match.group(1), match.group(2).strip(), pins))
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        module.loads.setdefault(net, []).append((index, (pin, len(nets) - 1 - position)))
        modules[module.name] = module
    return modules


def expand(module, text):
    bits = []
    for part in split_bits(text):
        name = net_name(part)
        if name in module.ports and module.ports[name][1] is not None:
            direction, msb, lsb = module.ports[name]
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits.append(name)
    return bits


# CHAINS
# From a net, the buffers and inverters below it lead to the next stage: a scan flop's SI, a block's
# scan input or a scan output port. The parity counts the inversions on the way.
def next_stages(module, net, blocks):
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, parity, depth = stack.pop()
        if current in seen or depth > 64:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            found.append(("port", int(match.group(1)), parity))
        for index, target in module.loads.get(current, []):
            if index is None:
                stack.append((target, parity, depth + 1))
                continue
            cell, name, pins = module.instances[index]
            pin, bit = target
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", index, parity))
            elif re.match(r"(BUF|HB)", cell) and pin == "A":
                stack.append((pins["Y"][0], parity, depth + 1))
            elif cell.startswith("INV") and pin == "A":
                stack.append((pins["Y"][0], parity ^ 1, depth + 1))
            elif cell in blocks and pin == "scan_in":
                found.append(("block", (index, bit), parity))
    return found


def trace(module, blocks):
    direction, msb, lsb = module.ports["scan_in"]
    chains = {}
    problems = []
    on_chain = set()
    for chain in range(lsb, msb + 1):
        net, length, parity, flops = f"scan_in[{chain}]", 0, 0, 0
        while True:
            found = next_stages(module, net, blocks)
            if len(found) != 1:
                problems.append(f"chain {chain}: net {net} leads to {len(found)} stages after {length} flops")
                break
            kind, where, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                if where != chain:
                    problems.append(f"chain {chain} ends at scan_out[{where}]")
                chains[chain] = (length, parity, flops)
                break
            if kind == "flop":
                if where in on_chain:
                    problems.append(f"chain {chain}: {module.instances[where][1]} is reached twice")
                    break
                on_chain.add(where)
                length += 1
                flops += 1
                parity ^= 1
                net = module.instances[where][2]["QN"][0]
            else:
                index, bit = where
                block_length, block_parity, block_flops = blocks[module.instances[index][0]][bit]
                length += block_length
                parity ^= block_parity
                pins = module.instances[index][2]["scan_out"]
                net = pins[len(pins) - 1 - bit]
    loose = [instance[1] for index, instance in enumerate(module.instances)
             if instance[0].startswith("SDFH") and index not in on_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return chains, problems


# MODELS
# Cells come from the kit's Liberty at run time. read_liberty leaves out the clock gates, so their model
# is written here, and cells without pins (taps) get empty modules.
def cell_models(out, cells):
    models = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {KIT}/{library}\n" for library in LIBRARIES)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(out, "cells.ys"), "w") as handle:
        handle.write(script)
    subprocess.run(["yosys", "-q", "-s", os.path.join(out, "cells.ys")], check=True,
                   stdout=open(os.path.join(out, "cells.log"), "w"), stderr=subprocess.STDOUT)
    known = set(re.findall(r"^module\s+(\S+)\(", open(models).read(), re.M))
    extra = []
    for cell, pins in sorted(cells.items()):
        if cell in known:
            continue
        if cell.startswith("ICG"):
            extra.append(f"module {cell}(output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n")
        elif not pins:
            extra.append(f"module {cell}();\nendmodule\n")
    extra_path = os.path.join(out, "extra_cells.v")
    with open(extra_path, "w") as handle:
        handle.write("".join(extra))
    return [models, extra_path]


# BENCH
def bench(module, chains, out):
    width = max(chains) + 1
    longest = max(length for length, parity, flops in chains.values())
    cycles = longest + len(PATTERN) + 8
    stimulus, expected, mask = [], [], []
    for cycle in range(cycles):
        stimulus.append([PATTERN[cycle] if cycle < len(PATTERN) else 0 for chain in range(width)])
        expected.append([0] * width)
        mask.append([0] * width)
        for chain, (length, parity, flops) in chains.items():
            if cycle >= length:
                source = cycle - length
                expected[cycle][chain] = (PATTERN[source] if source < len(PATTERN) else 0) ^ parity
                mask[cycle][chain] = 1
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        with open(os.path.join(out, f"{name}.mem"), "w") as handle:
            for row in rows:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port.endswith("_clk"):
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("_rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    text = f"""module scan_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  logic [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];
  logic [{width - 1}:0] expected [{cycles}];
  logic [{width - 1}:0] mask [{cycles}];
  logic [{width - 1}:0] wrong = '0;
  int errors = 0;

  {module.name} dut (
{",".join(chr(10) + line for line in connections).lstrip(chr(10))}
  );

  initial begin
    $readmemb("{out}/stimulus.mem", stimulus);
    $readmemb("{out}/expected.mem", expected);
    $readmemb("{out}/mask.mem", mask);
    scan_in = stimulus[0];
    #{SHIFT_HALF_PERIOD_PS};
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      if (((scan_out ^ expected[cycle]) & mask[cycle]) != 0) begin
        if (errors < 20) $display("SCAN cycle %0d: out %b expected %b mask %b", cycle, scan_out, expected[cycle], mask[cycle]);
        errors++;
        wrong = wrong | ((scan_out ^ expected[cycle]) & mask[cycle]);
      end
      clock = 1'b1;
      #{SHIFT_HALF_PERIOD_PS};
      clock = 1'b0;
      if (cycle + 1 < {cycles}) scan_in = stimulus[cycle + 1];
      #{SHIFT_HALF_PERIOD_PS};
    end
    $display("SCAN %0d cycles, %0d mismatches, chains wrong %b", {cycles}, errors, wrong);
    if (errors == 0) $display("SCAN SIMULATION PASS");
    else $display("SCAN SIMULATION FAIL");
    $finish;
  end
endmodule
"""
    path = os.path.join(out, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Run as: scan_flush.py LEVEL OUT NETLIST [NETLIST ...]
# The first netlist holds LEVEL, and the others the hardened blocks that it instantiates.
def main():
    level, out, netlists = sys.argv[1], os.path.abspath(sys.argv[2]), sys.argv[3:]
    os.makedirs(out, exist_ok=True)
    modules = {}
    for path in netlists:
        modules.update(parse(path))
    if level not in modules:
        raise SystemExit(f"scan: {level} is not in {netlists[0]}")

    # Blocks first, so that the level sees each block's chains as single stages
    blocks = {}
    failed = False
    for name, module in modules.items():
        if name == level or "scan_in" not in module.ports:
            continue
        chains, problems = trace(module, blocks)
        for problem in problems:
            print(f"scan: {name}: {problem}")
        failed |= bool(problems)
        blocks[name] = chains
    chains, problems = trace(modules[level], blocks)
    for problem in problems:
        print(f"scan: {level}: {problem}")
    failed |= bool(problems)

    print(f"{'chain':>5} {'length':>7} {'own flops':>9} {'inverts':>7}")
    for chain, (length, parity, flops) in sorted(chains.items()):
        print(f"{chain:>5} {length:>7} {flops:>9} {'yes' if parity else 'no':>7}")
    direction, msb, lsb = modules[level].ports["scan_in"]
    print(f"scan: {level} has {len(chains)} complete chains of {abs(msb - lsb) + 1} scan inputs")
    if failed or not chains:
        print("SCAN TRACE FAIL")
        return 1

    cells = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules:
                cells[cell] = pins
    sources = cell_models(out, cells) + MACRO_MODELS + netlists + [bench(modules[level], chains, out)]
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-O1", "-j", os.environ.get("THREADS", "2"),
                            "--top-module", "scan_tb", "--Mdir", os.path.join(out, "obj"), "-o", "scan_tb"] + sources,
                           stdout=open(os.path.join(out, "verilator.log"), "w"), stderr=subprocess.STDOUT)
    if build.returncode:
        print(f"scan: Verilator failed, see {out}/verilator.log")
        print("SCAN SIMULATION FAIL")
        return 1
    run = subprocess.run([os.path.join(out, "obj", "scan_tb"), "+verilator+rand+reset+2"], capture_output=True,
                         text=True)
    print(run.stdout.strip())
    return 0 if run.returncode == 0 and "SCAN SIMULATION PASS" in run.stdout.splitlines() else 1


if __name__ == "__main__":
    sys.exit(main())

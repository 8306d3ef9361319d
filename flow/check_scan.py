import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--top", default="ote")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--protocol")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

with open(arguments.chains) as file:
    chains = json.load(file)["chains"]
clocks = sorted({chain["clock"] for chain in chains})

# SHIFT PROTOCOL
# Both clocks shift at 100 MHz. The flow times the paths from scan_en over ten core periods,
# so both clocks are held for ten shift periods after scan_en rises, and
# tb/scan/ote_scan_enable_check.sv fails any edge that comes sooner. A protocol file can
# change both figures.
protocol = {"shift_period_ns": 10, "enable_settle_cycles": 10}
if arguments.protocol:
    with open(arguments.protocol) as file:
        protocol.update(json.load(file))
period = protocol["shift_period_ns"]


def plain(name):
    return name.replace("\\", "")


# CELL MODELS
# Yosys writes a model of every library cell that has a function. The clock gates have none,
# so their latch is written here.
libraries = os.environ["FLOW_LIBS_SS"].split()
cells = os.path.join(arguments.work, "cells.v")
subprocess.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
               check=True)
with open(arguments.netlist) as file:
    netlist = file.read()
gates = sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist, re.MULTILINE)))
with open(cells, "a") as file:
    for gate in gates:
        file.write(f"""
module {gate}(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
macros = sorted(glob.glob("tb/macros/*.v"))

# CHAIN MEMBERSHIP
# Every scan flop of the netlist is on exactly one chain, and only scan flops are. A
# synchronizer's first stage (meta) is followed in its chain by its own second stage (q), so
# no chain ends on it. These faults do not show in a shift, so they are read from the record.
registers = {}
for cell, name in re.findall(r"^\s*((?:SDF|DFF)\w+)\s+(\\\S+|\w+)\s*\(", netlist, re.MULTILINE):
    registers[plain(name)] = cell
faults = []
owner = {}
for index, chain in enumerate(chains):
    flops = [plain(name) for name in chain["flops"]]
    for position, name in enumerate(flops):
        if name in owner:
            faults.append(f"FAIL chain {index}: {name} is also on chain {owner[name]}")
        owner[name] = index
        if not registers.get(name, "").startswith("SDF"):
            faults.append(f"FAIL chain {index}: {name} is not a scan flop of the netlist")
        first_stage = re.match(r"^(.*)\.meta\$", name)
        if first_stage:
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following is None or not following.startswith(first_stage.group(1) + ".q$"):
                faults.append(f"FAIL chain {index}: synchronizer stage {name} is followed by {following}")
unchained = [name for name, cell in registers.items() if cell.startswith("SDF") and name not in owner]
if unchained:
    faults.append(f"FAIL chains: {len(unchained)} scan flops on no chain, first {unchained[0]}")
print("\n".join(faults))

# STIMULUS
# Each chain shifts a random word one clock at a time, with the other clock held. Every
# flop of an SDFH chain inverts, so after cycle c the flop at position i holds the bit
# shifted in at cycle c - i, inverted i + 1 times, and scan_out shows the last flop's QN.
# The flops are compared after each of the last four cycles, so two swapped flops pass
# only by chance in all four.
generator = random.Random(arguments.seed)
SNAPSHOTS = 4
lines = []
for clock in clocks:
    members = [(index, chain) for index, chain in enumerate(chains) if chain["clock"] == clock]
    cycles = max(len(chain["flops"]) for _, chain in members) + 8
    words = {index: [generator.randint(0, 1) for _ in range(cycles)] for index, _ in members}
    lines.append(f"    // {clock}")
    for cycle in range(cycles):
        for index, chain in members:
            lines.append(f"    {chain['scan_in']} = 1'b{words[index][cycle]};")
        lines.append(f"    #{period / 2} {clock} = 1'b1; #{period / 2} {clock} = 1'b0;")
        for index, chain in members:
            length = len(chain["flops"])
            if cycle >= length - 1:
                expected = words[index][cycle - length + 1] ^ (length & 1)
                lines.append(f"    expect_out({index}, {chain['scan_out']}, 1'b{expected}, {cycle});")
            if cycle >= cycles - SNAPSHOTS:
                for position, name in enumerate(chain["flops"]):
                    expected = words[index][cycle - position] ^ ((position + 1) & 1)
                    lines.append(f"    expect_flop({index}, {position}, dut.\\{plain(name)} .QN, 1'b{expected});")

ports = re.search(r"module\s+" + arguments.top + r"\s*\((.*?)\);", netlist, re.DOTALL).group(1)
inputs = re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", netlist, re.MULTILINE)
outputs = re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", netlist, re.MULTILINE)
declarations = "".join(f"  reg {width or ''}{name} = 0;\n" for width, name in inputs)
declarations += "".join(f"  wire {width or ''}{name};\n" for width, name in outputs)
connections = ", ".join(f".{name}({name})" for _, name in inputs + outputs)

bench = os.path.join(arguments.work, "scan_tb.v")
with open(bench, "w") as file:
    file.write(f"""`timescale 1ns/1ps
module scan_tb;
{declarations}
  integer failures = 0;
  integer out_errors [0:{len(chains) - 1}];
  integer flop_errors [0:{len(chains) - 1}];
  integer first_flop [0:{len(chains) - 1}];
  integer chain;

  {arguments.top} dut ({connections});

  ote_scan_enable_check #(.PERIOD_NS({period})) enable_check (
    .scan_en(scan_en), .core_clk(core_clk), .fab_clk(fab_clk));

  task expect_out(input integer index, input value, input expected, input integer cycle);
    if (value !== expected) begin
      if (out_errors[index] == 0)
        $display("chain %0d: scan_out is %b after cycle %0d, expected %b", index, value, cycle, expected);
      out_errors[index] = out_errors[index] + 1;
    end
  endtask

  task expect_flop(input integer index, input integer position, input value, input expected);
    if (value !== expected) begin
      if (flop_errors[index] == 0)
        first_flop[index] = position;
      flop_errors[index] = flop_errors[index] + 1;
    end
  endtask

  initial begin
    for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin
      out_errors[chain] = 0;
      flop_errors[chain] = 0;
    end
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #{period} scan_en = 1'b1;
    #{protocol["enable_settle_cycles"] * period};
{chr(10).join(lines)}
    for (chain = 0; chain < {len(chains)}; chain = chain + 1) begin
      if (out_errors[chain] || flop_errors[chain]) begin
        $display("FAIL chain %0d: %0d scan_out mismatches, %0d flop mismatches, first at position %0d",
                 chain, out_errors[chain], flop_errors[chain], flop_errors[chain] ? first_flop[chain] : -1);
        failures = failures + 1;
      end else
        $display("PASS chain %0d", chain);
    end
    $display("SCAN ENABLE %0d clock edges too soon after a change", enable_check.early);
    $display("SCAN %0d of {len(chains)} chains failed", failures);
    $finish;
  end
endmodule
""")

# SIMULATION
simulation = os.path.join(arguments.work, "scan.vvp")
compiled = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_tb",
                           bench, arguments.netlist, cells, "tb/scan/ote_scan_enable_check.sv"] + macros,
                          capture_output=True, text=True)
if compiled.returncode:
    print(compiled.stdout + compiled.stderr)
    sys.exit("FAIL the netlist does not compile for simulation")
run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
print(run.stdout, end="")
summary = re.search(r"^SCAN (\d+) of (\d+) chains failed$", run.stdout, re.MULTILINE)
early = re.search(r"^SCAN ENABLE (\d+) clock edges", run.stdout, re.MULTILINE)
if run.returncode or summary is None or early is None:
    print(run.stderr)
    sys.exit("FAIL the simulation did not finish")
total = sum(len(chain["flops"]) for chain in chains)
print(f"{len(chains)} chains, {total} flops shifted, {len(faults)} faults in the chain record")
sys.exit(1 if int(summary.group(1)) or int(early.group(1)) or faults else 0)

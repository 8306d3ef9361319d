import argparse
import hashlib
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--rerouted", required=True, help="nets whose wires the stage destroyed, one a line, name first")
parser.add_argument("--clock-nets", help="nets that must keep their wires whatever the rerouted list says, one a "
                    "line, name first; by default clock_nets.txt beside the rerouted list")
parser.add_argument("--report", help="per-net figures of the rerouted nets")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"wire check: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("wire check: PASS")
    sys.exit(0)


# DATABASES
# A DEF is read against the kit's LEF files (FLOW_LEFS), for the committed bad case.
def load(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
        return None
    tech = Tech()
    design = Design(tech)
    try:
        if path.endswith(".def"):
            lefs = os.environ.get("FLOW_LEFS", "").split()
            if not lefs:
                fail(f"cannot read {path}: FLOW_LEFS is empty")
                return None
            for lef in lefs:
                tech.readLef(lef)
            design.readDef(path)
        else:
            design.readDb(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
        return None
    block = design.getBlock()
    if block is None:
        fail(f"cannot read {path}: no block")
        return None
    keep.append((tech, design))
    return block


keep = []


# WIRE FIGURES
# Segments, vias and patch rectangles of a net's routed wire, and a digest of every decoded
# shape, so that a wire of the same size but another course still counts as changed.
def wire_figures(net):
    segments = 0
    vias = 0
    patches = 0
    digest = hashlib.sha1()
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        last = None
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
                digest.update(f"P{opcode}{layer}".encode())
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint_ext() if opcode == odb.dbWireDecoder.POINT_EXT else decoder.getPoint()
                point = tuple(point[:2])
                if last is not None and point != last:
                    segments += 1
                last = point
                digest.update(f"p{layer}{point}".encode())
            elif opcode == odb.dbWireDecoder.VIA:
                vias += 1
                layer = decoder.getLayer().getName()
                digest.update(f"v{decoder.getVia().getName()}{last}".encode())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                vias += 1
                layer = decoder.getLayer().getName()
                digest.update(f"t{decoder.getTechVia().getName()}{last}".encode())
            elif opcode == odb.dbWireDecoder.RECT:
                patches += 1
        # The Python decoder cannot return a patch's rectangle (getRect wants four references),
        # so the wire's raw entries go into the digest as well.
        for index in range(wire.length()):
            digest.update(f"{wire.getOpcode(index)},{wire.getData(index)};".encode())
    special = 0
    for swire in net.getSWires():
        for box in swire.getWires():
            special += 1
            digest.update(f"s{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}".encode())
    return segments, vias, patches, special, digest.hexdigest()


def census(block):
    return {net.getName(): wire_figures(net) for net in block.getNets()}


before_block = load(args.before)
after_block = load(args.after)
if before_block is None or after_block is None:
    finish()


# NET LISTS
# Each line holds a name and a reason, as the stage writes them.
def read_nets(path, what):
    nets = {}
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    nets[fields[0]] = fields[1] if len(fields) > 1 else ""
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error}")
        finish()
    return nets


rerouted = read_nets(args.rerouted, "rerouted list")
clock_path = args.clock_nets or os.path.join(os.path.dirname(args.rerouted), "clock_nets.txt")
clocks = read_nets(clock_path, "clock net list")
if not clocks:
    fail(f"the clock net list {clock_path} names no net")
    finish()

before = census(before_block)
after = census(after_block)


def changes(old, new):
    return (f"segments {old[0]} -> {new[0]}, vias {old[1]} -> {new[1]}, patches {old[2]} -> {new[2]}, "
            f"special {old[3]} -> {new[3]}")


# CLOCK NETS
# The tree is frozen with its wires, so a clock net must be exactly as before, listed as
# rerouted or not.
clocks_kept = 0
clocks_changed = 0
for name in sorted(clocks):
    listed = f"listed as rerouted ({rerouted[name]})" if name in rerouted else "not listed as rerouted"
    if name not in before:
        fail(f"clock net {name} is not in {args.before}")
    elif name not in after:
        fail(f"clock net {name} is gone, {listed}")
        clocks_changed += 1
    elif after[name] != before[name]:
        fail(f"clock net {name} changed, {listed}: {changes(before[name], after[name])}")
        clocks_changed += 1
    else:
        clocks_kept += 1

# UNTOUCHED NETS
kept = 0
changed = 0
for name, figures in before.items():
    if name in rerouted or name in clocks:
        continue
    if name not in after:
        fail(f"net {name} is gone, and the stage did not reroute it")
        changed += 1
    elif after[name] != figures:
        fail(f"net {name} changed without being rerouted: {changes(figures, after[name])}")
        changed += 1
    else:
        kept += 1

# NEW NETS
# A net that only the stage's database holds was made by the stage, so it must be listed.
for name in after:
    if name not in before and name not in rerouted:
        fail(f"net {name} is new but not in the rerouted list")

# REROUTED NETS
listed_unrouted = 0
totals = [0, 0, 0, 0, 0, 0]
lines = []
for name in sorted(rerouted):
    old = before.get(name)
    new = after.get(name)
    if new is None:
        lines.append(f"{name}\tremoved")
        continue
    if new[0] + new[1] == 0 and len(after_block.findNet(name).getITerms()) + len(after_block.findNet(name).getBTerms()) > 1:
        listed_unrouted += 1
        fail(f"rerouted net {name} has no wire")
    if old is not None:
        totals[0] += old[0]
        totals[1] += old[1]
        totals[2] += old[2]
    totals[3] += new[0]
    totals[4] += new[1]
    totals[5] += new[2]
    lines.append(f"{name}\t{old[:3] if old else 'new'}\t{new[:3]}")
if args.report:
    with open(args.report, "w") as file:
        file.write("# net, segments vias patches before, after\n")
        file.write("\n".join(lines) + "\n")

print(f"nets before {len(before)}, after {len(after)}, rerouted {len(rerouted)}")
print(f"clock nets kept exactly {clocks_kept}, changed {clocks_changed}")
print(f"untouched nets kept exactly {kept}, changed {changed}")
print(f"rerouted nets: segments {totals[0]} -> {totals[3]}, vias {totals[1]} -> {totals[4]}, "
      f"patches {totals[2]} -> {totals[5]}")
finish()

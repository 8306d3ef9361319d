import collections
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

# TARGET
# The specification's bar for C0, in percent of the standard-cell area.
HOLD_AREA_LIMIT = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The resizer names every buffer that its hold repair inserts holdN, whatever the cell. The
# delay cells are dont-use outside the hold repairs, so each one placed is a hold cell.
HOLD_NAME = re.compile(r"^hold\d+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


hold_patterns = os.environ.get("FLOW_HOLD_CELLS", "").split()
if not hold_patterns:
    fail("hold buffer area: FLOW_HOLD_CELLS names no cell")

# DESIGN
path = os.environ.get("FLOW_IN", "")
if not os.path.isfile(path):
    fail(f"cannot read {path or 'FLOW_IN'}: no such file")
tech = Tech()
design = Design(tech)
try:
    if path.endswith(".def"):
        for lef in os.environ["FLOW_LEFS"].split():
            tech.readLef(lef)
        design.readDef(path)
    else:
        design.readDb(path)
except Exception as error:
    fail(f"cannot read {path}: {error}")
block = design.getBlock()
if block is None:
    fail(f"cannot read {path}: no block")
dbu = block.getDbUnitsPerMicron()

# AREAS
# Macros, taps, fill and decap are left out of the standard-cell area.
cell_area = 0.0
cell_count = 0
hold_area = 0.0
hold_masters = collections.Counter()
hold_by_master = 0
hold_by_name = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or PHYSICAL.match(name):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    cell_count += 1
    by_master = any(fnmatch.fnmatchcase(name, pattern) for pattern in hold_patterns)
    by_name = HOLD_NAME.match(inst.getName()) is not None
    if by_master or by_name:
        hold_area += area
        hold_masters[name] += 1
        hold_by_master += by_master
        hold_by_name += by_name and not by_master

if cell_count == 0 or cell_area <= 0.0:
    fail(f"hold buffer area: {path} holds no standard cell")

# REPORT
print(f"database {path}")
print(f"standard cells: {cell_count}, {cell_area:.3f} um2 (macros, taps, fill and decap left out)")
print(f"hold cells by master: {hold_by_master}; other buffers of the hold repairs: {hold_by_name}")
for name, count in hold_masters.most_common():
    print(f"  {name} {count}")
share = 100.0 * hold_area / cell_area
verdict = "PASS" if share < HOLD_AREA_LIMIT else "FAIL"
print(f"{verdict} hold buffer area: {sum(hold_masters.values())} cells, {hold_area:.3f} um2, "
      f"{share:.2f}% of the standard-cell area, which must stay under {HOLD_AREA_LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)

# ===========================================================================
# eco_hold_held.py
# Held copy of a layout for routing the changed nets
# ===========================================================================
# Run in openroad -python. Every routed net but the changed ones becomes a special net whose wires and vias
# are special shapes, so that the router treats them as fixed and touches none of them. The copy serves
# that one routing session; only the changed nets' new wiring leaves it.

import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()

# The DEF reader keeps the escapes of bus brackets in names, which the list does not have.
changed = set(line.strip() for line in open(args.nets) if line.strip())
names = set(net.getName().replace("\\", "") for net in block.getNets())
missing = sorted(changed - names)
if missing:
    sys.exit(f"eco_hold_held: no net {missing[0]}")

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
held = 0
shapes = 0
for net in block.getNets():
    if net.getName().replace("\\", "") in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    # A net with a non-default rule keeps its wider spacing from the changed nets: its wires are held
    # wider by one spacing, which the router cannot see in special wiring otherwise.
    bloat = 140 if net.getNonDefaultRule() is not None else 0
    special = odb.dbSWire_create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin() - bloat, shape.yMin() - bloat,
                                  shape.xMax() + bloat, shape.yMax() + bloat, "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.setWireOrdered(False)
    held += 1

print(f"eco_hold_held: {held} nets held with {shapes} shapes, {len(changed)} nets left to route")
odb.write_def(block, args.out)

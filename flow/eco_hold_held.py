# ===========================================================================
# eco_hold_held.py
# Held copy of a layout for routing the changed nets
# ===========================================================================
# Run in openroad -python. Every routed net but the changed ones becomes a special net whose wires and vias
# are special shapes, so that the router treats them as fixed and touches none of them. The copy serves
# that one routing session; only the changed nets' new wiring leaves it.

import argparse
import re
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

# The wire iterator passes over the patches that a routed DEF writes as RECT after a point; they are read
# from the DEF's text, each with its layer and the point it stands on, so that they are held too. Left out,
# a changed net was routed at less than the met3 spacing from a held net's patch.
patches = {}
text = open(args.def_file).read()
body = text[text.index("\nNETS "):text.index("\nEND NETS")]
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
    found = re.findall(r"(\w+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)",
                       match.group(2))
    if found:
        patches[match.group(1).replace("\\", "")] = found

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
held = 0
shapes = 0
rects = 0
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
    for layer, x, y, left, bottom, right, top in patches.get(net.getName().replace("\\", ""), []):
        x, y = int(x), int(y)
        if tech.getTech().findLayer(layer) is None:
            sys.exit(f"eco_hold_held: patch of {net.getName()} on {layer}, which is no layer")
        odb.dbSBox_create(special, tech.getTech().findLayer(layer), x + int(left) - bloat,
                          y + int(bottom) - bloat, x + int(right) + bloat, y + int(top) + bloat, "NONE")
        shapes += 1
        rects += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.setWireOrdered(False)
    held += 1

print(f"eco_hold_held: {held} nets held with {shapes} shapes ({rects} patches), {len(changed)} nets left to route")
odb.write_def(block, args.out)

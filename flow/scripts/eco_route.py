import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ROUTE_IN"])
block = design.getBlock()

with open(os.environ["ROUTE_NETS"]) as handle:
    routed = {line.rstrip("\n") for line in handle if line.strip()}
missing = sorted(name for name in routed if block.findNet(name) is None)
if missing:
    print(f"ROUTE FAIL nets to route not in the database: {' '.join(missing)}")
    sys.exit(1)

# HELD NETS
# Every other net with a shape in the router's window becomes special, with
# its wire's shapes as special wires, so that the router treats them as
# fixed metal. It rips up and moves the wires of regular nets that it was
# not asked to route, whatever their wire type or dont_touch.
die = block.getDieArea()
margin = block.getDbUnitsPerMicron()
low_x, low_y = die.xMin() - margin, die.yMin() - margin
high_x, high_y = die.xMax() + margin, die.yMax() + margin

held = 0
boxes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.xMax() < low_x or shape.xMin() > high_x or shape.yMax() < low_y or shape.yMin() > high_y:
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((via, path_shape.point.x(), path_shape.point.y()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if not shapes:
        continue
    special_wire = odb.dbSWire_create(net, "ROUTED")
    for item in shapes:
        odb.dbSBox_create(special_wire, *item, "NONE")
    net.setSpecial()
    held += 1
    boxes += len(shapes)
print(f"HELD: {held} nets with {boxes} shapes in the window made special, {len(routed)} nets to route")

# KEEP-OUTS
# The router keeps no corner or end-of-line spacing to special wires, so a
# fault that the main session's check finds between a net routed here and a
# held wire comes back as an obstruction on its layer for the next route.
# Each line of ROUTE_KEEPOUTS: layer x1 y1 x2 y2, in database units.
keepouts = 0
if os.environ.get("ROUTE_KEEPOUTS"):
    tech_db = block.getDataBase().getTech()
    with open(os.environ["ROUTE_KEEPOUTS"]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                print(f"ROUTE FAIL keep-out line not understood: {line.rstrip()}")
                sys.exit(1)
            layer = tech_db.findLayer(fields[0])
            if layer is None:
                print(f"ROUTE FAIL keep-out on layer {fields[0]}, which the technology lacks")
                sys.exit(1)
            odb.dbObstruction_create(block, layer, *(int(value) for value in fields[1:]))
            keepouts += 1
print(f"KEEP-OUTS: {keepouts} obstructions from the faults of earlier rounds")
sys.stdout.flush()

# DETAILED ROUTE
design.evalTclString(f"set_thread_count {os.environ['ROUTE_THREADS']}")
design.evalTclString(f"utl::teeFileBegin {os.environ['ROUTE_LOG']}")
failed = False
try:
    design.evalTclString(
        "detailed_route -no_pin_access -droute_end_iter 20 -or_seed 42 -verbose 1 "
        f"-output_drc {os.environ['ROUTE_DRC']} -drc_report_iter_step 4"
    )
except Exception as error:
    print(f"ROUTE FAIL detailed_route stopped: {error}")
    failed = True
design.evalTclString("utl::teeFileEnd")
if failed:
    sys.exit(1)

design.writeDb(os.environ["ROUTE_OUT"])
print(f"ROUTE: written {os.environ['ROUTE_OUT']}")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extraction_window.py   Cut-down ECO route with and without an extraction
# ----------------------------------------------------------------------------

# Run as: openroad -python -no_init -no_splash -exit
#         tests/cases/eco_round/extraction_window.py
# with the WINDOW_* settings of eco/route_window.py and CASE_EXTRACT (0 or
# 1). It rebuilds the state that the r10 ECO stage gave its router, on a
# window of the block: the nets near the patch keep their routed wires as
# regular nets, every other net is made special without wires, and the
# patch's nets are routed. With CASE_EXTRACT=1 the extraction runs first, as
# it did in the r10 stage. The router's counts go to CASE_LOG.

import os
import sys

import odb
from openroad import Design, Tech


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"extraction_window: {name} is not set")
    return value


tech = Tech()
for lef in setting("WINDOW_LEFS").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(setting("WINDOW_DEF"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"read_guides {setting('WINDOW_GUIDES')}")

with open(setting("WINDOW_NETS")) as handle:
    route_names = {line.strip() for line in handle if line.strip()}
margin = int(float(setting("WINDOW_MARGIN_UM")) * dbu)
windows = []
for name in route_names:
    boxes = [guide.getBox() for guide in block.findNet(name).getGuides()]
    windows.append((min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                    max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin))

if setting("CASE_EXTRACT") == "1":
    rules = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "rcx_patterns.rules")
    design.evalTclString(f"extract_parasitics -ext_model_file {rules}")


def touches_window(wire):
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = odb.dbWirePathItr()
    shapes.begin(wire)
    while shapes.getNextPath(path):
        while shapes.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x0, y0 = shape.getViaXY()
                x1, y1 = x0, y0
            else:
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            if any(x0 <= wx1 and wx0 <= x1 and y0 <= wy1 and wy0 <= y1 for wx0, wy0, wx1, wy1 in windows):
                return True
    return False


kept = 0
for net in block.getNets():
    if net.getName() in route_names or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None and touches_window(wire):
        kept += 1
        continue
    if wire is not None:
        odb.dbWire_destroy(wire)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    net.setSpecial()
print(f"case: extraction {setting('CASE_EXTRACT')}, {kept} nets keep their wires near the patch", flush=True)

design.evalTclString(f"set_thread_count {setting('THREADS')}")
design.evalTclString(f"set_routing_layers -signal {setting('WINDOW_SIGNAL_LAYERS')} "
                     f"-clock {setting('WINDOW_CLOCK_LAYERS')}")
design.evalTclString(f"tee -file {setting('CASE_LOG')} {{detailed_route "
                     f"-droute_end_iter {setting('DROUTE_END_ITER')} -verbose 1}}")

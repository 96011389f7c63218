#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_window.py   Detailed route of an ECO's nets around held wiring
# ----------------------------------------------------------------------------

# Run as: openroad -python -no_init -no_splash -exit eco/route_window.py
# with the WINDOW_* settings that eco/eco_round.tcl passes.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"route_window: {name} is not set")
    return value


def step_done(step, start):
    print(f"[INFO FLW-0197] {step:<28} {time.time() - start:6.0f} s", flush=True)


# ============================================================================
# Scratch session from the patched DEF
# ============================================================================

start = time.time()
tech = Tech()
for lef in setting("WINDOW_LEFS").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(setting("WINDOW_DEF"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

with open(setting("WINDOW_NETS")) as handle:
    route_names = {line.strip() for line in handle if line.strip()}
route_nets = [block.findNet(name) for name in sorted(route_names)]
if not route_nets or None in route_nets:
    sys.exit("route_window: the net list is empty or names a net that is not in the DEF")
for net in route_nets:
    if net.getWire() is not None:
        sys.exit(f"route_window: {net.getName()} still carries a wire")

design.evalTclString(f"read_guides {setting('WINDOW_GUIDES')}")

# Window: the guides of the nets to route, widened by the margin; nets
# wholly inside the guides widened by the smaller core margin stay regular
def guide_windows(margin_um):
    margin = int(margin_um * dbu)
    windows = []
    for net in route_nets:
        boxes = [guide.getBox() for guide in net.getGuides()]
        if not boxes:
            sys.exit(f"route_window: {net.getName()} has no guides")
        windows.append((min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                        max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin))
    return windows


windows = guide_windows(float(setting("WINDOW_MARGIN_UM")))
core_windows = guide_windows(float(setting("WINDOW_CORE_MARGIN_UM")))


def in_window(x0, y0, x1, y1):
    return any(x0 <= wx1 and wx0 <= x1 and y0 <= wy1 and wy0 <= y1 for wx0, wy0, wx1, wy1 in windows)


step_done("scratch session", start)

# ============================================================================
# Held nets
# ============================================================================

# A net whose wiring lies wholly inside the core of the window keeps its
# wire as a regular net, so that the router checks every rule against it and may move
# it. Any other net with wiring in the window keeps only its shapes inside as
# special wires, which the router treats as fixed. Every other net becomes
# special without wires. The trial showed why: with all nets near the patch
# held as special wires, one corner spacing marker to a short neighbour was
# left to sign-off (the router does not check that rule against special
# wires), and with all of them regular (12,585 nets, many of them long) each
# iteration swept half the die at 17 GB. With the nets wholly inside the
# 10 um window regular (8,501), pin access alone ran for over six minutes.
start = time.time()


def window_shapes(wire):
    inside = []
    outside = False
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = odb.dbWirePathItr()
    shapes.begin(wire)
    while shapes.getNextPath(path):
        while shapes.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                box = via.getBBox()
                bounds = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                item = ("via", via, x, y)
            else:
                bounds = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                item = ("rect", shape.getTechLayer(), *bounds)
            if in_window(*bounds):
                inside.append(item)
            if not within_window(*bounds):
                outside = True
    return inside, outside


def within_window(x0, y0, x1, y1):
    return any(wx0 <= x0 and x1 <= wx1 and wy0 <= y0 and y1 <= wy1 for wx0, wy0, wx1, wy1 in core_windows)


kept_nets = {}
special_nets = 0
special_shapes = 0
dropped_nets = 0
for net in block.getNets():
    if net.getName() in route_names or net.isSpecial():
        continue
    wire = net.getWire()
    inside, outside = window_shapes(wire) if wire is not None else ([], True)
    if inside and not outside:
        kept_nets[net.getName()] = (wire.length(), wire.count())
        continue
    if wire is not None:
        odb.dbWire_destroy(wire)
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    net.setSpecial()
    if not inside:
        dropped_nets += 1
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in inside:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, *item[1:], "NONE")
    special_nets += 1
    special_shapes += len(inside)
print(f"[INFO FLW-0198] near the patch {len(kept_nets)} nets keep their wires and {special_nets} "
      f"are held by {special_shapes} special shapes; {dropped_nets} nets are left out", flush=True)
step_done("held nets", start)

# ============================================================================
# Detailed route, as the main route stage runs it
# ============================================================================

start = time.time()
report_dir = setting("WINDOW_REPORTS")
log = os.path.join(report_dir, "eco_route_window.log")
design.evalTclString(f"set_thread_count {setting('THREADS')}")
design.evalTclString(f"set_routing_layers -signal {setting('WINDOW_SIGNAL_LAYERS')} "
                     f"-clock {setting('WINDOW_CLOCK_LAYERS')}")
route_command = (f"detailed_route -output_drc {report_dir}/eco_route_drc.rpt "
                 f"-droute_end_iter {setting('DROUTE_END_ITER')} -verbose 1")

# A pin that the router finds without access (DRT-1231) stops the route on
# a held net that it rips up. Such a net loses its wire and is routed
# afresh in one more run, as its guides allow.
try:
    design.evalTclString(f"tee -file {log} {{{route_command}}}")
except Exception:
    with open(log) as handle:
        pins = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", handle.read())
    access_nets = {}
    for pin in pins:
        instance_name, _, terminal = pin.rpartition("/")
        instance = block.findInst(instance_name) or block.findInst(instance_name.replace("\\", ""))
        iterm = instance.findITerm(terminal) if instance is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() not in kept_nets:
            sys.exit(f"route_window: the route stopped, and {pin} is not on a held net that can be routed again")
        access_nets[iterm.getNet().getName()] = iterm.getNet()
    if not access_nets:
        sys.exit("route_window: the detailed route stopped")
    for net in access_nets.values():
        odb.dbWire_destroy(net.getWire())
    print(f"[WARNING FLW-0201] pins without access on {len(access_nets)} held nets "
          f"({' '.join(sorted(access_nets))}); their wires are routed again", flush=True)
    os.rename(log, log.replace(".log", "_first.log"))
    design.evalTclString(f"tee -file {log} {{{route_command}}}")
step_done("detailed route", start)

for net in route_nets:
    if net.getWire() is None:
        sys.exit(f"route_window: {net.getName()} has no wire after the detailed route")

# ============================================================================
# Routed nets copied into the patched database
# ============================================================================

start = time.time()
target_db = odb.dbDatabase.create()
odb.read_db(target_db, setting("WINDOW_TARGET"))
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


# A patch is stored as four operands from its opcode on, relative to the
# last point. The decoder's own accessors for patches and extensions take
# output arguments, which the Python binding cannot pass.
def patch_deltas(wire, index):
    if [wire.getOpcode(index + offset) for offset in range(1, 4)] != [11, 11, 11]:
        sys.exit(f"route_window: unexpected patch encoding at {index} in {wire.getNet().getName()}")
    return [wire.getData(index + offset) for offset in range(4)]


# The extension of a point follows it as one operand
def point_extension(wire, index):
    if wire.getOpcode(index + 1) != 11:
        sys.exit(f"route_window: unexpected point extension at {index} in {wire.getNet().getName()}")
    return wire.getData(index + 1)


def copy_wire(source_net, target_net):
    source_wire = source_net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint()[:2]
            extension = point_extension(source_wire, decoder.getJunctionId())
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"route_window: block via {decoder.getVia().getName()} is not in the target")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*patch_deltas(source_wire, decoder.getJunctionId()))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = target.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"route_window: {source_net.getName()} has wiring that the copy does not handle ({opcode})")
        opcode = decoder.next()
    encoder.end()


# The nets routed, and the held nets that the router changed
moved_nets = []
for name, before in kept_nets.items():
    wire = block.findNet(name).getWire()
    if wire is None or (wire.length(), wire.count()) != before:
        moved_nets.append(block.findNet(name))
with open(os.path.join(report_dir, "eco_nets_moved.txt"), "w") as handle:
    handle.write("".join(f"{net.getName()}\n" for net in moved_nets))
print(f"[INFO FLW-0200] the router changed {len(moved_nets)} of the {len(kept_nets)} held nets", flush=True)

for net in route_nets + moved_nets:
    target_net = target.findNet(net.getName())
    if target_net is None or net.getWire() is None:
        sys.exit(f"route_window: {net.getName()} is missing from the target or has no wire")
    if net.getName() in route_names and target_net.getWire() is not None:
        sys.exit(f"route_window: {net.getName()} already has a wire in the target")
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    copy_wire(net, target_net)
    source, copy = net.getWire(), target_net.getWire()
    if (source.length(), source.count()) != (copy.length(), copy.count()):
        sys.exit(f"route_window: the copy of {net.getName()} differs from its route")
odb.write_db(target_db, setting("WINDOW_OUTPUT"))
print(f"[INFO FLW-0199] {len(route_nets) + len(moved_nets)} nets copied into {setting('WINDOW_OUTPUT')}",
      flush=True)
step_done("copy", start)

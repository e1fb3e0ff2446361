# ==============================================================================
# r12_route.py
# Release 1.2 routing below M6, spliced into the patched database
# ==============================================================================

# The router moves the wires of neighbouring nets, whatever their wire type
# or dont_touch, so the changed nets are routed in a scratch copy of the
# area around them in which every other net is special and fixed. Their new
# wires are then copied into the patched database, where tapped nets keep
# their old wires and gain the new ones.

import os
import sys
import time
import faulthandler

faulthandler.enable()

import odb

build_dir = os.environ.get("BUILD_DIR", "build/umon")
threads = int(os.environ.get("ROUTE_THREADS", os.environ.get("NUM_THREADS", "4")))
reports = os.path.join(build_dir, "reports")
start = time.time()


def fail(message):
    print(f"r12 route: ERROR {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

plan = {}
with open(os.path.join(build_dir, "r12_route_plan.txt")) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"unparsed plan line: {line.strip()}")
        name, mode, tap, pins, upper = fields
        plan[name] = {"mode": mode, "tap": tap, "pins": pins.split(), "upper": upper.split()}
print(f"r12 route: {len(plan)} nets in the plan")

step = sys.argv[1] if len(sys.argv) > 1 else ""
if step not in ("prepare", "check", "splice"):
    fail("give the step: prepare, check or splice")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

# Raw encoding of a wire: each patch rectangle is an opcode followed by
# three operands, its corners relative to the last point. The decoder hands
# no patch offsets to Python, so they are read from there.
RAW_RECT = 14


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RAW_RECT:
            offsets.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return offsets


# Every shape of a wire as (layer or via, via x, via y, box): segments and
# vias from the path iterator, which copies them out at once since it reuses
# its storage, and patch rectangles from the encoding.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    fail(f"block via on {wire.getNet().getName()}")
                x, y = item.getViaXY()
                shapes.append((via, x, y, item.xMin(), item.yMin(), item.xMax(), item.yMax()))
            else:
                shapes.append((item.getTechLayer(), None, None, item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    offsets = patch_offsets(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = (0, 0)
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x0, y0, x1, y1 = offsets[patches]
            patches += 1
            shapes.append((layer, None, None, point[0] + min(x0, x1), point[1] + min(y0, y1),
                           point[0] + max(x0, x1), point[1] + max(y0, y1)))
    if patches != len(offsets):
        fail(f"{wire.getNet().getName()}: {patches} patches decoded, {len(offsets)} encoded")
    return shapes


def copy_wire(source, target_net, append, patched, tech):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(target_net.getWire())
    else:
        encoder.begin(odb.dbWire.create(target_net))
    junctions = {}
    offsets = patch_offsets(source)
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*offsets[patches])
            patches += 1
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = patched.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            fail(f"port on the new wire of {target_net.getName()}")
        else:
            fail(f"opcode {opcode} on the new wire of {target_net.getName()}")
    encoder.end()


# ------------------------------------------------------------------------------
# Corner spacing against the held wires
# ------------------------------------------------------------------------------

# The router holds the special wiring to the width and end rules but not to
# the convex corner spacing of M2 and M3 (20 nm) and M4 and M5 (40 nm), so
# the new wires are checked against it here. Each miss becomes a keep-out
# box over the held corner for the next route.
CORNER_SPACING = {"M2": 20, "M3": 20, "M4": 40, "M5": 40}


# Metal boxes of a shape on the checked layers, via enclosures included
def metal_boxes(item):
    if item[1] is None:
        name = item[0].getName()
        return [(name, tuple(item[3:7]))] if name in CORNER_SPACING else []
    via, x, y = item[0], item[1], item[2]
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in CORNER_SPACING:
            boxes.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


def corner_misses(block):
    new = {}
    held = {}
    for net in block.getNets():
        name = net.getName()
        owner = name[:-len("_kept")] if name.endswith("_kept") and name[:-len("_kept")] in plan else name
        if name in plan:
            for item in wire_shapes(net.getWire()):
                for layer, box in metal_boxes(item):
                    new.setdefault(layer, []).append((owner, box))
        elif net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        x, y = box.getViaXY()
                        via = box.getTechVia()
                        item = (via if via is not None else box.getBlockVia(), x, y)
                    else:
                        item = (box.getTechLayer(), None, None, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for layer, rect in metal_boxes(item):
                        held.setdefault(layer, []).append((owner, rect))
    dbu_nm = block.getDefUnits() / 1000.0
    cell = int(1000 * dbu_nm)

    # Shapes by layer in buckets of 1 um, for the neighbours of a box
    buckets = {}
    for layer in CORNER_SPACING:
        grid = {}
        for entry in held.get(layer, []) + new.get(layer, []):
            x0, y0, x1, y1 = entry[1]
            for gx in range(x0 // cell, x1 // cell + 1):
                for gy in range(y0 // cell, y1 // cell + 1):
                    grid.setdefault((gx, gy), []).append(entry)
        buckets[layer] = grid

    def near(layer, box, reach):
        x0, y0, x1, y1 = box
        found = {}
        for gx in range((x0 - reach) // cell, (x1 + reach) // cell + 1):
            for gy in range((y0 - reach) // cell, (y1 + reach) // cell + 1):
                for entry in buckets[layer].get((gx, gy), []):
                    found[id(entry)] = entry
        return found.values()

    # A corner is convex when no shape of its own net covers the points
    # just outside it.
    def convex(layer, point, signs, owner):
        x, y = point
        sx, sy = signs
        probes = ((x + sx, y), (x, y + sy), (x + sx, y + sy))
        for other, (x0, y0, x1, y1) in near(layer, (x, y, x, y), 1):
            if other != owner:
                continue
            if any(x0 <= px <= x1 and y0 <= py <= y1 for px, py in probes):
                return False
        return True

    misses = []
    for layer, shapes in new.items():
        limit = CORNER_SPACING[layer] * dbu_nm
        reach = int(limit) + 1
        for owner, box in shapes:
            ax0, ay0, ax1, ay1 = box
            for other, (bx0, by0, bx1, by1) in near(layer, box, reach):
                if other == owner:
                    continue
                dx = max(bx0 - ax1, ax0 - bx1)
                dy = max(by0 - ay1, ay0 - by1)
                if dx < 0 or dy < 0 or (dx == 0 and dy == 0) or dx * dx + dy * dy >= limit * limit:
                    continue
                sx = 1 if bx0 >= ax1 else -1
                sy = 1 if by0 >= ay1 else -1
                corner_a = (ax1 if sx > 0 else ax0, ay1 if sy > 0 else ay0)
                corner_b = (bx0 if sx > 0 else bx1, by0 if sy > 0 else by1)
                if not convex(layer, corner_a, (sx, sy), owner) or not convex(layer, corner_b, (-sx, -sy), other):
                    continue
                misses.append((layer, owner, other, corner_b))
    return misses


if step == "check":
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, f"{build_dir}/r12_scratch_routed.odb")
    routed = routed_db.getChip().getBlock()
    misses = corner_misses(routed)
    dbu = routed.getDefUnits()
    keepouts = f"{build_dir}/r12_keepouts.txt"
    with open(keepouts, "a") as handle:
        for layer, owner, other, (x, y) in misses:
            half = CORNER_SPACING[layer] * dbu // 1000
            print(f"r12 route: corner spacing on {layer}: {owner} and {other} at {x / dbu:.3f} {y / dbu:.3f} um")
            handle.write(f"{layer} {x - half} {y - half} {x + half} {y + half}\n")
    print(f"r12 route: {len(misses)} corner spacing misses against held wires")
    sys.exit(3 if misses else 0)

if step == "splice":
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, f"{build_dir}/r12_scratch_routed.odb")
    routed = routed_db.getChip().getBlock()
    patched_db = odb.dbDatabase.create()
    odb.read_db(patched_db, f"{build_dir}/8_patch.odb")
    patched = patched_db.getChip().getBlock()
    tech = patched_db.getTech()
    for name, entry in plan.items():
        source = routed.findNet(name)
        target = patched.findNet(name)
        if source is None or source.getWire() is None:
            fail(f"{name} was not routed")
        if target is None:
            fail(f"net {name} not in the patched database")
        append = entry["mode"] == "tap"
        if append and target.getWire() is None:
            fail(f"tapped net {name} has no wire to keep")
        if not append and target.getWire() is not None:
            fail(f"net {name} to be routed still has a wire")
        old_shapes = wire_shapes(target.getWire()) if append else []
        copy_wire(source.getWire(), target, append, patched, tech)

        # The copy must give exactly the old shapes and the routed ones.
        def names(shapes):
            return sorted((item[0].getName(),) + item[1:] for item in shapes)
        if names(wire_shapes(target.getWire())) != names(old_shapes + wire_shapes(source.getWire())):
            fail(f"the spliced wire of {name} differs from its route")
    odb.write_db(patched_db, f"{build_dir}/8_route.odb")
    print(f"r12 route: {len(plan)} nets spliced into {build_dir}/8_route.odb")
    print(f"stage r12_splice finished in {time.time() - start:.0f} s")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Scratch copy
# ------------------------------------------------------------------------------

scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, f"{build_dir}/8_patch.odb")
scratch = scratch_db.getChip().getBlock()

# dont_touch only guards repair, and the scratch copy is thrown away.
for net in scratch.getNets():
    net.setDoNotTouch(False)
for inst in scratch.getInsts():
    inst.setDoNotTouch(False)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"



# The window holds every pin of the planned nets, with room for detours.
margin = int(15 * scratch.getDefUnits())
xs, ys = [], []
for name, entry in plan.items():
    net = scratch.findNet(name)
    if net is None:
        fail(f"net {name} not in the scratch copy")
    wanted = set(entry["pins"]) | {entry["tap"]}
    for iterm in net.getITerms():
        if entry["mode"] == "tap" and pin_name(iterm) not in wanted:
            continue
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
window = odb.Rect(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
dbu = scratch.getDefUnits()
print(f"r12 route: window {window.xMin() / dbu:.1f} {window.yMin() / dbu:.1f} "
      f"{window.xMax() / dbu:.1f} {window.yMax() / dbu:.1f} um")


def in_window(x0, y0, x1, y1):
    return x0 <= window.xMax() and x1 >= window.xMin() and y0 <= window.yMax() and y1 >= window.yMin()


def box_in_window(box):
    return in_window(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def make_special(net, shapes):
    swire = odb.dbSWire.create(net, "FIXED")
    for owner, x, y, x0, y0, x1, y1 in shapes:
        if x is not None:
            odb.dbSBox.create(swire, owner, x, y, "NONE")
        else:
            odb.dbSBox.create(swire, owner, x0, y0, x1, y1, "NONE")


# Nets outside the window are dropped, and nets inside it become fixed
# special wiring, patches included. A tapped net keeps only its new pins and
# the old pin that it joins at, and its old wire becomes the special wiring
# of a net of its own, so that every new wire keeps its distance from it.
dropped = kept = 0
for net in list(scratch.getNets()):
    if net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if name in plan:
        entry = plan[name]
        if entry["mode"] == "route":
            if wire is not None:
                fail(f"{name} still has a wire")
            continue
        if wire is None:
            fail(f"tapped net {name} has no wire")
        shapes = wire_shapes(wire)
        odb.dbWire.destroy(wire)
        kept_net = odb.dbNet.create(scratch, f"{name}_kept")
        make_special(kept_net, shapes)
        kept_net.setSpecial()
        keep_pins = set(entry["pins"]) | {entry["tap"]}
        for iterm in list(net.getITerms()):
            if pin_name(iterm) not in keep_pins:
                iterm.disconnect()
        for bterm in net.getBTerms():
            fail(f"tapped net {name} has a port")
        continue
    shapes = wire_shapes(wire) if wire is not None else []
    inside = any(in_window(*item[3:]) for item in shapes)
    if not inside:
        for iterm in net.getITerms():
            if box_in_window(iterm.getBBox()):
                inside = True
                break
    if not inside:
        odb.dbNet.destroy(net)
        dropped += 1
        continue
    if wire is not None:
        odb.dbWire.destroy(wire)
    make_special(net, shapes)
    net.setSpecial()
    kept += 1

removed = 0
for inst in list(scratch.getInsts()):
    if not box_in_window(inst.getBBox()):
        odb.dbInst.destroy(inst)
        removed += 1
print(f"r12 route: {kept} nets fixed as special wiring, {dropped} nets and {removed} cells outside the window dropped")

odb.write_def(scratch, f"{build_dir}/r12_scratch.def")
print(f"r12 route: scratch copy written to {build_dir}/r12_scratch.def")
print(f"stage r12_prepare finished in {time.time() - start:.0f} s")

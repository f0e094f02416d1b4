# Detailed routing of the touched nets

import os
import time

import odb
from openroad import Design, Tech

design_dir = os.environ["DESIGN_DIR"]
reports = f"{design_dir}/reports"
start = time.time()


def progress(message):
    print(f"eco: {message} ({time.time() - start:.0f} s into the step)", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(f"{design_dir}/eco_2_shift.odb")
block = design.getBlock()
touched = set(open(f"{design_dir}/touched_nets.txt").read().split())
added = set(open(f"{design_dir}/added_cells.txt").read().split())
progress(f"eco_2_shift.odb read, {len(touched)} touched nets")

# Route again every net whose wires cross a new cell on M1 to M2
# Such a wire was routed over fillers, and the new cell's pins and their
# access vias now lie under it.
blocked = []
for name in added:
    box = block.findInst(name).getBBox()
    blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
crossing = set()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial() or net.getName() in touched:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layers = [shape.getTechVia().getBottomLayer().getName()] if shape.isVia() else [shape.getTechLayer().getName()]
            if layers[0] not in ("M1", "M2", "V1"):
                continue
            if any(shape.xMin() < x2 and x1 < shape.xMax() and shape.yMin() < y2 and y1 < shape.yMax()
                   for x1, y1, x2, y2 in blocked):
                crossing.add(net.getName())
progress(f"{len(crossing)} more nets cross a new cell on M1 to M2: {sorted(crossing)}")
touched |= crossing

# Hold every other signal net with its wires copied as special wires
# The detailed router on the whole routed database stopped with a
# segmentation fault at 28 GB (run eco1, as in run pass4b). A special net is
# a fixed obstacle to the router and is never routed, so the router sees the
# signed-off wires as shapes and routes the touched nets alone. The router
# also deletes the regular wires of special nets when it writes its result,
# so each held net's own wire is detached for the run. Its pins are made
# special too and lose their stored access points, because the router's
# update of the access points stopped with a segmentation fault on them.
held = []
held_wires = {}
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if net.getName() in touched:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise SystemExit(f"eco: {net.getName()} has a block via, which is not handled")
                odb.dbSBox_create(special, via, path_shape.point.getX(), path_shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    wire.detach()
    held_wires[net.getName()] = wire
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.clearPrefAccessPoints()
        iterm.setSpecial()
    held.append(net)
progress(f"{len(held)} nets held with {shapes} shapes")

# Keep the held nets' global route guides aside
# The router reads the guides of special nets too, and stops with DRT-0218
# because their pins are no longer its to connect.
guides = {}
for net in held:
    kept = []
    for guide in net.getGuides():
        box = guide.getBox()
        kept.append((guide.getLayer(), guide.getViaLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                     guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
    guides[net.getName()] = kept
    net.clearGuides()
progress(f"{sum(len(kept) for kept in guides.values())} guides of the held nets kept aside")

# Route the touched nets
threads = os.environ.get("NUM_CORES", "8")
design.evalTclString(f"set_thread_count {threads}")
# Stop on a router error, which evalTclString does not raise
status = design.evalTclString(f"catch {{detailed_route -output_drc {reports}/eco_functional_route_drc.rpt "
                              "-droute_end_iter 64 -verbose 1}")
if status != "0":
    raise SystemExit("eco: detailed_route stopped with an error")
progress("detailed_route")

# Take the held nets' wires from the start database
# The earlier steps' extractions left every wire reordered and without the
# router's patches (the frozen flow's ECO stage notes the DRC misses that
# this gives), so each held net takes its wire again from release 1.1's
# database. Both databases share the technology, so the wire's data is
# copied as it is.
start_db = odb.dbDatabase.create()
odb.read_db(start_db, os.environ["ECO_START"])
start_block = start_db.getChip().getBlock()


def copy_wire(net):
    source = start_block.findNet(net.getName()).getWire()
    wire = odb.dbWire_create(net)
    wire.append(source, False)
    if wire.count() != source.count() or wire.length() != source.length():
        raise SystemExit(f"eco: {net.getName()}: the copied wire differs from release 1.1's")


# Give the held nets back their own wires and guides
restored = 0
for net in held:
    net.destroySWires()
    net.clearSpecial()
    if net.getWire() is not None:
        raise SystemExit(f"eco: held net {net.getName()} was given a wire by the router")
    odb.dbWire_destroy(held_wires[net.getName()])
    copy_wire(net)
    for iterm in net.getITerms():
        iterm.clearSpecial()
    for layer, via_layer, x_min, y_min, x_max, y_max, congested, jumper, to_term in guides[net.getName()]:
        guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(x_min, y_min, x_max, y_max), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
        restored += 1
progress(f"{len(held)} held nets and {restored} guides restored")
wired = sum(1 for net in block.getNets() if net.getWire() is not None)
progress(f"{wired} nets with wires after the restore")
unrouted = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
        unrouted.append(name)
if unrouted:
    raise SystemExit(f"eco: {len(unrouted)} touched nets without wires: {unrouted[:10]}")
design.evalTclString(f"write_db {design_dir}/eco_3_route.odb")
with open(f"{design_dir}/rerouted_nets.txt", "w") as listing:
    listing.write("\n".join(sorted(touched)) + "\n")
progress(f"eco_3_route.odb written, {len(touched)} nets routed")

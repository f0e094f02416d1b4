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
progress(f"eco_2_shift.odb read, {len(touched)} touched nets")

# Take every held net's wire from the start database
# The earlier steps' extractions left every wire reordered and without the
# router's patches (the frozen flow's ECO stage notes the DRC misses that
# this gives), so each held net takes its wire again from release 1.1's
# database before routing. Both databases share the technology, so the
# wire's data is copied as it is.
start_db = odb.dbDatabase.create()
odb.read_db(start_db, os.environ["ECO_START"])
start_block = start_db.getChip().getBlock()


def copy_wire(net):
    source = start_block.findNet(net.getName()).getWire()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    wire.append(source, False)
    if wire.count() != source.count() or wire.length() != source.length():
        raise SystemExit(f"eco: {net.getName()}: the copied wire differs from release 1.1's")


def shapes(wire):
    found = []
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechVia().getName() if shape.isVia() else shape.getTechLayer().getName()
            found.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


# Hold every other signal net as a routed net that the router keeps
# The detailed router on the whole routed database stopped with a
# segmentation fault at 28 GB (run eco1, as in run pass4b). A net marked
# dont_touch keeps its wires, which the router checks every rule against,
# and the router routes the touched nets alone. Held nets as special wires
# (run eco1) were only obstacles to the router, which then left 37 corner
# spacing and end-of-line faults against them. The router also needs guides
# only for the nets that it routes, so the held nets' guides are kept aside.
held = []
guides = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in touched:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    source = start_block.findNet(net.getName())
    if source is None or source.getWire() is None:
        if net.getWire() is not None:
            raise SystemExit(f"eco: {net.getName()} is wired but was not in release 1.1")
        continue
    copy_wire(net)
    kept = []
    for guide in net.getGuides():
        box = guide.getBox()
        kept.append((guide.getLayer(), guide.getViaLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                     guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
    guides[net.getName()] = kept
    net.clearGuides()
    net.setDoNotTouch(True)
    held.append(net)
progress(f"{len(held)} nets held with release 1.1's wires, "
         f"{sum(len(kept) for kept in guides.values())} of their guides kept aside")

# Route the touched nets
threads = os.environ.get("NUM_CORES", "8")
design.evalTclString(f"set_thread_count {threads}")
# Stop on a router error, which evalTclString does not raise
status = design.evalTclString(f"catch {{detailed_route -output_drc {reports}/eco_functional_route_drc.rpt "
                              "-droute_end_iter 64 -verbose 1}")
if status != "0":
    raise SystemExit("eco: detailed_route stopped with an error")
progress(f"detailed_route, {design.evalTclString('detailed_route_num_drvs')} violations left")

# Give the held nets back their wires and guides, and list those the router changed
# The router writes every net's wire again and drops the taper marks of the
# clock nets' pin segments (run eco2: 40 clock nets differed from release
# 1.1's in the DEF), so each held net that it left in place takes its wire
# from release 1.1's database once more.
# The router may still rip up a held net where it cannot clear a violation
# otherwise (run eco2: the two nets whose M2 wires cross the pins of one new
# cell), and such a net counts as routed again.
changed = []
restored = 0
for net in held:
    net.setDoNotTouch(False)
    if shapes(net.getWire()) != shapes(start_block.findNet(net.getName()).getWire()):
        changed.append(net.getName())
    else:
        copy_wire(net)
    for layer, via_layer, x_min, y_min, x_max, y_max, congested, jumper, to_term in guides[net.getName()]:
        guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(x_min, y_min, x_max, y_max), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
        restored += 1
progress(f"{len(held) - len(changed)} held nets unchanged, {restored} guides restored")
progress(f"the router routed {len(changed)} held nets again: {changed}")
touched |= set(changed)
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

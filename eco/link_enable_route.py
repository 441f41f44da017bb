# Route of the link-enable ECO's changed nets in a scratch session
# The detailed router cannot route the whole block again on this machine, and on a routed block it moves
# wires of nets that were never touched. This session reads the patched block from its DEF, turns every
# net that keeps its wire into special wiring with the same shapes, so that the router sees it only as
# fixed metal, and routes the nets that lost their wires. Their wiring is written as a DEF of those nets
# alone, which link_enable_splice.tcl reads back into the patched database.
#
# The router checks a new wire against held special wiring for shorts and plain spacing but not for the
# corner and end-of-line rules, so each round is checked again once spliced (link_enable_check.tcl). The
# held nets named in a violation, of the router or of that check, are routed again in the next round.
# A round ends after twelve iterations of the detailed router: on the trial, the last violations beside
# held wires stayed from the fifth iteration on.
#
# Environment: ECO_DEF (patched block), ECO_NETS (changed nets, one a line, without wires in the DEF),
# ECO_CELLS (new cells), ECO_FREE (held nets to route again, or empty), ECO_OUT_DIR, ECO_THREADS, and
# ECO_VARS, the flow's variables of release 1.0 (LEFs and routing layers).

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()
flow_vars = {}
for line in open(os.environ["ECO_VARS"]):
    match = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
    if match:
        flow_vars[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])

tech = Tech()
for lef in [flow_vars["TECH_LEF"], flow_vars["SC_LEF"]] + flow_vars["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["ECO_DEF"])
block = design.getBlock()
out_dir = os.environ["ECO_OUT_DIR"]
threads = int(os.environ["ECO_THREADS"])


def log(text):
    print(f"ECO route: {text} ({time.time() - start:.0f} s)", flush=True)


def read_names(path):
    return [line.strip() for line in open(path) if line.strip()] if path else []


changed = read_names(os.environ["ECO_NETS"])
freed = read_names(os.environ.get("ECO_FREE", ""))
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ECO route: changed net {name} is not in the DEF")
    if net.getWire() is not None:
        sys.exit(f"ECO route: changed net {name} still has a wire")
for name in freed:
    net = block.findNet(name)
    if net is None or net.isSpecial():
        sys.exit(f"ECO route: net {name} to route again is not a plain net of the DEF")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
changed = sorted(set(changed) | set(freed))
changed_set = set(changed)

# Held nets with metal over a new cell that has pins or obstructions on M2 (the scan flops): fill cells
# stood there, held M2 wires may cross the place, and the router does not check a held wire against a
# cell, so such nets are routed again.
def uses_m2(master):
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    return any(box.getTechLayer() is not None and box.getTechLayer().getName() == "M2" for box in boxes)


cells = [line.split()[0] for line in open(os.environ["ECO_CELLS"]) if line.strip()]
cell_boxes = []
for name in cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"ECO route: new cell {name} is not in the DEF")
    if not uses_m2(inst.getMaster()):
        continue
    box = inst.getBBox()
    cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
log(f"{len(cell_boxes)} new cells with M2 shapes")
low_layers = {"M1", "M2"}
over_cells = set()
for net in block.getNets():
    if net.getName() in changed_set or net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(net.getWire())
    found = False
    while not found and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if not via.getName().startswith(("VIA12", "VIA23")):
                    continue
            elif shape.getTechLayer().getName() not in low_layers:
                continue
            for x1, y1, x2, y2 in cell_boxes:
                if shape.xMin() < x2 and shape.xMax() > x1 and shape.yMin() < y2 and shape.yMax() > y1:
                    found = True
                    break
            if found:
                break
    if found:
        over_cells.add(net.getName())
for name in sorted(over_cells):
    odb.dbWire.destroy(block.findNet(name).getWire())
changed = sorted(changed_set | over_cells)
changed_set = set(changed)
log(f"{len(over_cells)} held nets with metal over the new cells routed again")

# Held nets: every wire becomes special wiring of the same net, shape by shape
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed_set or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "FIXED")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
log(f"{held} nets held as special wiring with {shapes} shapes, {len(changed)} nets to route")

# Route the rest
min_layer = flow_vars["MIN_ROUTING_LAYER"]
max_layer = flow_vars["MAX_ROUTING_LAYER"]
design.evalTclString(f"set_routing_layers -signal {min_layer}-{max_layer}")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("global_route -verbose")
log("global route done")
iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "12")
design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -droute_end_iter {iterations} -verbose 1")
log("detailed route done")

# Held nets that the router names in a violation it left, for the next round
violations = 0
named = set()
with open(f"{out_dir}/route_drc.rpt") as report:
    for line in report:
        if line.startswith("violation type"):
            violations += 1
        match = re.match(r"\s*srcs: (.*)", line)
        if match:
            for source in match.group(1).split():
                if source.startswith("net:"):
                    name = source[4:]
                    net = block.findNet(name)
                    if name not in changed_set and net is not None and net.getSigType() not in ("POWER", "GROUND"):
                        named.add(name)
with open(f"{out_dir}/free_next.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(named)))
with open(f"{out_dir}/rerouted_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in changed))
log(f"{violations} violations, {len(named)} held nets named in them")

# The routed nets as a DEF of their own: every other net is special now, so the DEF's NETS section
# holds exactly the changed nets.
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ECO route: {len(unrouted)} nets have no wire, first {unrouted[0]}")
design.evalTclString(f"write_def {out_dir}/scratch_routed.def")
log("routed DEF written")

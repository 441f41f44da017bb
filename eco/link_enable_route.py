# Route of the link-enable ECO's changed nets in a scratch session
# The detailed router cannot route the whole block again on this machine, and on a routed block it moves
# wires of nets that were never touched. This session reads the patched block from its DEF, turns every
# net that keeps its wire into special wiring with the same shapes, so that the router sees it only as
# fixed metal, and routes the nets that lost their wires. Their wiring is written as a DEF of those nets
# alone, which link_enable_splice.tcl reads back into the patched database.
#
# Where the router leaves violations, the held nets with metal near them are listed in free_next.txt,
# and the next round (make runs up to three) routes them again with the changed nets. A round ends after
# twelve iterations of the detailed router: on the trial, the last violations beside held wires stayed
# from the fifth iteration on.
#
# Environment: ECO_DEF (patched block), ECO_NETS (changed nets, one a line, without wires in the DEF),
# ECO_FREE (held nets to route again, or empty), ECO_OUT_DIR, ECO_THREADS, and ECO_VARS, the flow's
# variables of release 1.0 (LEFs and routing layers).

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
    if net is None or net.getWire() is None or net.isSpecial():
        sys.exit(f"ECO route: net {name} to route again has no wire of its own")
    odb.dbWire.destroy(net.getWire())
changed = sorted(set(changed) | set(freed))
changed_set = set(changed)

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

# Violations left by the router, and the held nets with metal within a micron of each
violations = []
with open(f"{out_dir}/route_drc.rpt") as report:
    for line in report:
        match = re.match(r"\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", line)
        if match:
            violations.append([float(value) for value in match.groups()[:4]])
units = block.getDbUnitsPerMicron()
near = set()
if violations:
    for net in block.getNets():
        if net.getName() in changed_set or net.getSigType() in ("POWER", "GROUND") or not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                for x1, y1, x2, y2 in violations:
                    if (box.xMin() <= (x2 + 1) * units and box.xMax() >= (x1 - 1) * units
                            and box.yMin() <= (y2 + 1) * units and box.yMax() >= (y1 - 1) * units):
                        near.add(net.getName())
with open(f"{out_dir}/free_next.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(near | set(freed))))
with open(f"{out_dir}/rerouted_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in changed))
log(f"{len(violations)} violations, {len(near)} held nets near them")

# The routed nets as a DEF of their own: every other net is special now, so the DEF's NETS section
# holds exactly the changed nets.
unrouted = [name for name in changed if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"ECO route: {len(unrouted)} nets have no wire, first {unrouted[0]}")
design.evalTclString(f"write_def {out_dir}/scratch_routed.def")
log("routed DEF written")

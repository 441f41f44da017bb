# Route of the link-enable ECO's changed nets in a scratch session
#
# The detailed router cannot route the whole block again on this machine, and on a routed block it moves
# wires of nets that were never touched. This stage reads the patched block from its DEF and routes only
# the nets that lost their wires; every other net keeps its wire, in one of two forms:
#
# - Held nets with metal near the changed nets' global-route guides stay plain nets, with their wiring
#   marked FIXED. The router checks every rule against such wiring and never rips it up.
# - Every other held net becomes special wiring with the same shapes. That costs the router little
#   memory, but it checks a new wire against special wiring only for shorts and plain spacing, not for
#   corner spacing or the end-of-line rules (run 19's probe: drt::check_drc found a corner-spacing
#   violation between a new and a held wire with the held net plain, and none with it special). New
#   wires stay inside their guides or close to them, so only far-off wiring is held this way.
#
# Held nets with metal on M1 or M2 over a new cell are routed again with the changed nets: fill cells
# stood there, held M2 wires cross the new cells' pins, and with such wiring FIXED or special the
# router can reach a pin below it only through a short (eight M2 shorts on run 19's first try, where
# only the cells with M2 shapes, the scan flops, had their nets freed).
#
# Two sessions (ECO_STEP):
# - build: reads the patched DEF and holds every unchanged net as special wiring while the global
#   router builds the guides (it counts special wiring as blockage and skips nets that have plain
#   wires), writes the guides, picks the near nets and writes the scratch DEF. The database's Python interface cannot set a wire's type,
#   so the near nets' wiring turns FIXED in the DEF text.
# - route: reads the scratch DEF and the guides, runs the detailed router, checks that no FIXED net
#   changed and writes the routed nets' wiring as a DEF of those nets alone, which
#   link_enable_splice.tcl reads back into the patched database.
#
# Environment: ECO_STEP, ECO_DEF (patched block), ECO_NETS (changed nets, one a line, without wires in
# the DEF), ECO_CELLS (new cells), ECO_FREE (held nets to route again, optional), ECO_NEAR (um around
# a guide within which a held net stays plain), ECO_OUT_DIR, ECO_THREADS, ECO_VARS (the flow's variables
# of release 1.0: LEFs and routing layers), ECO_ROUTE_ITERATIONS (the detailed router's last iteration).

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()
step = os.environ["ECO_STEP"]
out_dir = os.environ["ECO_OUT_DIR"]
threads = int(os.environ["ECO_THREADS"])


def log(text):
    print(f"ECO route: {text} ({time.time() - start:.0f} s)", flush=True)


def read_names(path):
    return [line.split()[0] for line in open(path) if line.strip()]


def wire_shapes(wire):
    """Every shape of a wire as (layer names, x1, y1, x2, y2); a via names both metal layers."""
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName(), via.getName())
            else:
                layers = (shape.getTechLayer().getName(),)
            shapes.append((layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


flow_vars = {}
for line in open(os.environ["ECO_VARS"]):
    match = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
    if match:
        flow_vars[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])

tech = Tech()
for lef in [flow_vars["TECH_LEF"], flow_vars["SC_LEF"]] + flow_vars["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.evalTclString(f"set_thread_count {threads}")
routing_names = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]


def set_layers():
    # After the DEF is read: set before, the routers took M8 and M9 too (run 19, a net on M8).
    design.evalTclString(f"set_routing_layers -signal {flow_vars['MIN_ROUTING_LAYER']}-{flow_vars['MAX_ROUTING_LAYER']}")


if step == "build":
    design.readDef(os.environ["ECO_DEF"])
    set_layers()
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    changed = read_names(os.environ["ECO_NETS"])
    for name in changed:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"ECO route: changed net {name} is not in the DEF")
        if net.getWire() is not None:
            sys.exit(f"ECO route: changed net {name} still has a wire")

    # Held nets with metal on M1 or M2 over a new cell
    cell_boxes = []
    for name in read_names(os.environ["ECO_CELLS"]):
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"ECO route: new cell {name} is not in the DEF")
        box = inst.getBBox()
        cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    changed_set = set(changed)
    over_cells = set()
    for net in block.getNets():
        if net.getName() in changed_set or net.isSpecial() or net.getWire() is None:
            continue
        for layers, x1, y1, x2, y2 in wire_shapes(net.getWire()):
            if not {"M1", "M2"} & set(layers[:2]):
                continue
            if any(x1 < b2 and x2 > b1 and y1 < c2 and y2 > c1 for b1, c1, b2, c2 in cell_boxes):
                over_cells.add(net.getName())
                break
    for name in over_cells:
        odb.dbWire.destroy(block.findNet(name).getWire())
    # Held nets that a violation of an earlier pass named, routed again in this one
    freed = set(read_names(os.environ["ECO_FREE"])) if os.environ.get("ECO_FREE") else set()
    for name in sorted(freed - over_cells - changed_set):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getWire() is None:
            sys.exit(f"ECO route: net {name} to route again is not a plain net with a wire in the DEF")
        odb.dbWire.destroy(net.getWire())
    if freed:
        log(f"{len(freed)} held nets named in the last pass's violations routed again")
    routed = sorted(changed_set | over_cells | freed)
    routed_set = set(routed)
    log(f"{len(over_cells)} held nets with M1 or M2 metal over the {len(cell_boxes)} new cells routed again")

    # Every held net as special wiring too, for the global router; the plain wire stays for now
    held = []
    for net in block.getNets():
        if net.getName() in routed_set or net.isSpecial() or net.getWire() is None:
            continue
        swire = odb.dbSWire.create(net, "FIXED")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    odb.dbSBox.create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
        net.setSpecial()
        held.append(net)
    log(f"{len(held)} held nets, {len(routed)} nets to route")
    design.evalTclString("global_route -verbose")
    design.evalTclString(f"write_guides {out_dir}/guides.txt")
    log("guides written")

    # Held nets with metal within the near distance of a guide on the same layer or the one above or below
    # stay plain and FIXED: the router leaves a guide's layer for pin access and at the guide's ends.
    near_dbu = round(float(os.environ["ECO_NEAR"]) * units)
    routing_layers = routing_names
    bucket = 5 * units
    grid = {}
    guides = 0
    for name in routed:
        for guide in block.findNet(name).getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            bloated = (box.xMin() - near_dbu, box.yMin() - near_dbu, box.xMax() + near_dbu, box.yMax() + near_dbu)
            guides += 1
            index = routing_layers.index(layer)
            for neighbour in routing_layers[max(0, index - 1):index + 2]:
                for bx in range(bloated[0] // bucket, bloated[2] // bucket + 1):
                    for by in range(bloated[1] // bucket, bloated[3] // bucket + 1):
                        grid.setdefault((neighbour, bx, by), []).append(bloated)
    if guides == 0:
        sys.exit("ECO route: the global router wrote no guides")
    unguided = [name for name in routed if not list(block.findNet(name).getGuides())]
    if unguided:
        sys.exit(f"ECO route: {len(unguided)} nets to route have no guide, first {unguided[0]}")

    def near(shapes):
        for layers, x1, y1, x2, y2 in shapes:
            for layer in layers[:2]:
                for bx in range(x1 // bucket, x2 // bucket + 1):
                    for by in range(y1 // bucket, y2 // bucket + 1):
                        for a1, b1, a2, b2 in grid.get((layer, bx, by), ()):
                            if x1 <= a2 and x2 >= a1 and y1 <= b2 and y2 >= b1:
                                return True
        return False

    fixed = []
    for net in held:
        if near(wire_shapes(net.getWire())):
            for swire in list(net.getSWires()):
                odb.dbSWire.destroy(swire)
            net.clearSpecial()
            fixed.append(net.getName())
        else:
            odb.dbWire.destroy(net.getWire())
    log(f"{len(fixed)} held nets within {os.environ['ECO_NEAR']} um of a guide on their layer or the next stay plain "
        f"with FIXED wiring, "
        f"{len(held) - len(fixed)} stay special wiring")
    with open(f"{out_dir}/fixed_nets.txt", "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(fixed)))
    with open(f"{out_dir}/rerouted_nets.txt", "w") as stream:
        stream.write("".join(f"{name}\n" for name in routed))
    design.evalTclString(f"write_def {out_dir}/scratch_plain.def")

    # The near nets' wiring turns FIXED in the DEF's NETS section
    fixed_set = set(fixed)
    turned = 0
    current = None
    in_nets = False
    with open(f"{out_dir}/scratch_plain.def") as source, open(f"{out_dir}/scratch.def", "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                if "+ ROUTED" in line:
                    if current in fixed_set:
                        line = line.replace("+ ROUTED", "+ FIXED", 1)
                        turned += 1
                    elif current in routed_set:
                        sys.exit(f"ECO route: net {current} to route has wiring in the scratch DEF")
            target.write(line)
    os.remove(f"{out_dir}/scratch_plain.def")
    if turned != len(fixed):
        sys.exit(f"ECO route: {turned} wiring statements turned FIXED for {len(fixed)} nets")
    log("scratch DEF written")

elif step == "route":
    design.readDef(f"{out_dir}/scratch.def")
    set_layers()
    block = design.getBlock()
    routed = read_names(f"{out_dir}/rerouted_nets.txt")
    fixed = read_names(f"{out_dir}/fixed_nets.txt")
    before = {}
    for name in fixed:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"ECO route: FIXED net {name} has no wire in the scratch DEF")
        before[name] = sorted(wire_shapes(net.getWire()))
    design.evalTclString(f"read_guides {out_dir}/guides.txt")
    unguided = [name for name in routed if not list(block.findNet(name).getGuides())]
    if unguided:
        sys.exit(f"ECO route: {len(unguided)} nets to route have no guide after read_guides, first {unguided[0]}")
    log(f"{len(routed)} nets to route, {len(fixed)} FIXED nets")
    iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "12")
    design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -droute_end_iter {iterations} -verbose 1")
    log("detailed route done")

    unrouted = [name for name in routed if block.findNet(name).getWire() is None]
    if unrouted:
        sys.exit(f"ECO route: {len(unrouted)} nets have no wire, first {unrouted[0]}")
    allowed = routing_names[routing_names.index(flow_vars["MIN_ROUTING_LAYER"]) - 1:
                            routing_names.index(flow_vars["MAX_ROUTING_LAYER"]) + 1]
    outside = [name for name in routed
               if any(not set(layers[:2]) <= set(allowed) for layers, *_ in wire_shapes(block.findNet(name).getWire()))]
    if outside:
        sys.exit(f"ECO route: {len(outside)} nets have metal outside {allowed[0]} to {allowed[-1]}, first {outside[0]}")
    moved = [name for name in fixed if sorted(wire_shapes(block.findNet(name).getWire())) != before[name]]
    violations = sum(1 for line in open(f"{out_dir}/route_drc.rpt") if line.startswith("violation type"))
    log(f"{violations} violations left by the router, {len(moved)} FIXED nets changed")
    if moved:
        sys.exit(f"ECO route: the router changed {len(moved)} FIXED nets, first {moved[0]}")
    # Only the routed nets keep plain wires, so that the DEF's NETS section holds their wiring alone.
    routed_set = set(routed)
    for net in block.getNets():
        if net.getName() not in routed_set and not net.isSpecial() and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    design.evalTclString(f"write_def {out_dir}/scratch_routed.def")
    log("routed DEF written")
else:
    sys.exit(f"ECO route: unknown step {step}")

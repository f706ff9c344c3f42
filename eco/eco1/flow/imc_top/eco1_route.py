# ---------------------------------------------------------------------------
# eco1_route.py
# Routes the changed nets with every other wire held
# ---------------------------------------------------------------------------
# The router moves neighbouring wires and clock trunks when it is given a
# routed database, whatever their wire type. In a scratch design read from
# the edited DEF every other net is therefore made special, with its wires
# as special wires, so that the router sees them as fixed metal. The new
# wires of the changed nets are then copied into the edited database, which
# keeps everything else of release 1.1 as it was.
import os
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
threads = int(os.environ["NUM_CORES"])
with open(os.path.join(results, "eco1_nets.txt")) as handle:
    changed = set(handle.read().split())

# Neighbours that an earlier round left too close to a changed net are
# routed again with them
neighbours = set()
neighbour_file = os.path.join(results, "eco1_neighbours.txt")
if os.path.exists(neighbour_file):
    with open(neighbour_file) as handle:
        neighbours = set(handle.read().split())
round_number = int(os.environ.get("ECO1_ROUND", "1"))


def fail(text):
    print(f"eco1_route.py: {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Scratch design from the DEF
# ---------------------------------------------------------------------------
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
scratch = Design(tech)
scratch.readDef(os.path.join(results, "6_0_eco1_edit.def"))
block = scratch.getBlock()

# ---------------------------------------------------------------------------
# Neighbours that can move
# ---------------------------------------------------------------------------
# Only a neighbour with every pin and wire on the ECO's layers is routed
# again, so that the layers above stay release 1.1's. A marker against any
# other neighbour is left to the next round's seed.
top_layer = os.environ["ECO1_ROUTING_LAYERS"].split("-")[1]
top_level = block.getDataBase().getTech().findLayer(top_layer).getRoutingLevel()


def low_enough(layer):
    return layer is None or layer.getRoutingLevel() <= top_level


def movable(net):
    for term in net.getITerms():
        shapes = [box for pin in term.getMTerm().getMPins() for box in pin.getGeometry()]
        if not any(low_enough(box.getTechLayer()) and box.getTechLayer() is not None for box in shapes):
            return False
    for term in net.getBTerms():
        shapes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not any(low_enough(box.getTechLayer()) for box in shapes):
            return False
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    layer = (shape.getTechVia() or shape.getVia()).getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if not low_enough(layer):
                    return False
    return True


for name in sorted(neighbours):
    net = block.findNet(name)
    if net is None or not movable(net):
        print(f"eco1_route.py: neighbour {name} has pins or wires above the ECO's layers and stays held")
        neighbours.discard(name)
rerouted = changed | neighbours

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in rerouted or net.isSpecial():
        if net.getName() in neighbours and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco1_route.py: {held} nets held as special wiring, {shapes} shapes")

missing = sorted(name for name in rerouted if block.findNet(name) is None)
if missing:
    fail(f"changed nets missing from the DEF: {', '.join(missing)}")

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
layers = os.environ["ECO1_ROUTING_LAYERS"]
scratch.evalTclString(f"set_thread_count {threads}")
scratch.evalTclString(f"set_routing_layers -signal {layers}")
scratch.evalTclString("global_route -verbose")
scratch.evalTclString(
    f"detailed_route -output_drc {reports}/eco1_route_drc.rpt -droute_end_iter 64 -or_seed {round_number} -verbose 1")

unrouted = sorted(name for name in rerouted if block.findNet(name).getWire() is None)
if unrouted:
    fail(f"changed nets left unrouted: {', '.join(unrouted)}")
with open(f"{reports}/eco1_route_drc.rpt") as handle:
    violations = handle.read().count("violation type")
if violations:
    fail(f"{violations} routing violations, see {reports}/eco1_route_drc.rpt")

scratch.evalTclString(f"write_db {results}/6_0_eco1_scratch.odb")

# ---------------------------------------------------------------------------
# Copy into the edited database
# ---------------------------------------------------------------------------
target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.path.join(results, "6_0_eco1_edit.odb"))
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def target_iterm(iterm):
    inst = target.findInst(iterm.getInst().getName())
    return inst.findITerm(iterm.getMTerm().getName())


# The decoder gives a patch's corners only by reference, which the Python
# binding cannot return, so they are read from the wire's own opcodes
# (RECT, then its four offsets)
WIRE_RECT = 14
WIRE_OPCODE_MASK = 0x1F


def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def copy_wire(source, net):
    rects = wire_rects(source)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, decoder.getWireType())
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            encoder.newPath(layer, decoder.getWireType(), target_tech.findNonDefaultRule(rule.getName()))
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                target_tech.findVia(decoder.getTechVia().getName()))
            layer = None
        elif opcode == odb.dbWireDecoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"via {decoder.getVia().getName()} of {net.getName()} is not in the database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"{net.getName()} has more patches than its opcodes hold")
            encoder.addRect(*rects.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(target_iterm(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.COLOR:
            encoder.setColor(decoder.getColor())
        elif opcode == odb.dbWireDecoder.VIACOLOR:
            encoder.setViaColor(*decoder.getViaColor())
        else:
            fail(f"wire opcode {opcode} of {net.getName()} not handled")
    if rects:
        fail(f"{net.getName()} has {len(rects)} patches that the decoder did not give")
    encoder.end()


for name in sorted(rerouted):
    net = target.findNet(name)
    if net is None:
        fail(f"{name} is not in the edited database")
    if net.getWire() is not None:
        if name not in neighbours:
            fail(f"{name} still has a wire in the edited database")
        odb.dbWire_destroy(net.getWire())
    copy_wire(block.findNet(name).getWire(), net)
    kind = "neighbour" if name in neighbours else "changed net"
    print(f"eco1_route.py: {kind} {name} routed, {block.findNet(name).getWire().getLength() / 1000:.2f} um")

odb.write_db(target_db, os.path.join(results, "6_1_fill.odb"))
print("eco1_route.py: 6_1_fill.odb written")

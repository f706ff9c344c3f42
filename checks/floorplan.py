# ---------------------------------------------------------------------------
# floorplan.py
# Floorplan, Vt mix and scan targets of one level
# ---------------------------------------------------------------------------
# openroad -python -exit checks/floorplan.py --level LEVEL [--placed]
#     [--odb FILE] [--def FILE --lef FILE ...] [--config FILE] [--floorplan FILE]
# The database defaults to the level's final one, or with --placed to its
# placement, whose routed items are then listed as not run. A DEF is read
# with the kit's LEFs and any --lef given. The last line is FLOORPLAN PASS
# or FLOORPLAN FAIL, and the exit status is 0 only on PASS.
import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ---------------------------------------------------------------------------
# The specification's targets
# ---------------------------------------------------------------------------
TARGETS = {
    "imc_lane": {"utilization": 54.0, "top_layer": "M6", "chains": 2},
    "imc_top":  {"utilization": 52.0, "top_layer": "M7", "chains": 3, "channel_um": 12.0},
}
SLVT_MAX_PCT = 35.0
PARTITIONS = 8
COEF_SRAM = "fakeram_256x128"
BLOCK_SRAM = "fakeram_256x64"

# The routed figure must round to the target at most and lie within one
# point below it. A database without a clock tree is projected by the
# flow's own allowance for the tree, repair and hold buffers.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 0.5

# Coefficient SRAMs sit against the north edge, within one halo of it.
NORTH_EDGE_UM = 2.2

LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]

rows = []
failed = False
not_run = []


def record(item, measured, limit, passed):
    global failed
    rows.append((item, measured, limit, "ok" if passed else "FAIL"))
    if not passed:
        failed = True


def skip(item, limit):
    rows.append((item, "not run at placement", limit, "not run"))
    not_run.append(item)


def finish():
    width = max(len(row[0]) for row in rows) if rows else 10
    print(f"{'Item':<{width}}  {'Measured':<34}  {'Target':<26}  Result")
    print("-" * (width + 72))
    for item, measured, limit, result in rows:
        print(f"{item:<{width}}  {measured:<34}  {limit:<26}  {result}")
    if not_run:
        print(f"not run at placement: {', '.join(not_run)}")
    print("FLOORPLAN FAIL" if failed or not rows else "FLOORPLAN PASS")
    sys.stdout.flush()
    os._exit(1 if failed or not rows else 0)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def microns(value, dbu):
    return value / dbu


def side_of(box, die):
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def placed_box(inst):
    import odb
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def depth_inside(shape, box):
    """How far a shape reaches into a box from its nearest edge, in dbu."""
    x0, x1 = max(shape.xMin(), box.xMin()), min(shape.xMax(), box.xMax())
    y0, y1 = max(shape.yMin(), box.yMin()), min(shape.yMax(), box.yMax())
    if x0 >= x1 or y0 >= y1:
        return 0
    return min(x1 - box.xMin(), box.xMax() - x0, y1 - box.yMin(), box.yMax() - y0)


def pin_depth(master):
    """The deepest signal pin shape of a master, from its outline's nearest edge."""
    import odb
    outline = odb.Rect(0, 0, master.getWidth(), master.getHeight())
    deepest = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                deepest = max(deepest, depth_inside(geometry, outline))
    return deepest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--floorplan")
    arguments = parser.parse_args()
    level = arguments.level
    target = TARGETS[level]
    config = arguments.config or os.path.join(ROOT, "flow", level, "config.mk")
    floorplan = arguments.floorplan or os.path.join(ROOT, "flow", level, "floorplan.tcl")

    import odb

    # ---------------------------------------------------------------------------
    # Database
    # ---------------------------------------------------------------------------
    db = odb.dbDatabase.create()
    if arguments.def_file:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        for lef in [os.path.join(platform, name) for name in LEF_FILES] + arguments.lef:
            if not os.path.isfile(lef):
                record("database", f"no LEF {lef}", "readable", False)
                finish()
            odb.read_lef(db, lef)
        source = arguments.def_file
        if not os.path.isfile(source):
            record("database", f"no DEF {source}", "readable", False)
            finish()
        odb.read_def(db.getTech(), source)
    else:
        stage = "3_place" if arguments.placed else "6_final"
        source = arguments.odb or os.path.join(
            ROOT, "build", "flow", level, "results", "asap7", level, "base", f"{stage}.odb")
        if not os.path.isfile(source):
            record("database", f"no file {os.path.relpath(source, ROOT)}", "readable", False)
            finish()
        odb.read_db(db, source)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != level:
        record("database", f"block {block.getName() if block else 'none'}", level, False)
        finish()
    print(f"floorplan.py: {level} from {source}")

    for path in (config, floorplan):
        if not os.path.isfile(path):
            record("settings", f"no file {path}", "readable", False)
            finish()
    settings = read_settings(config)
    floorplan_text = open(floorplan).read()

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = microns(core.dx(), dbu) * microns(core.dy(), dbu)
    if core_area <= 0:
        record("core area", "none", "a core", False)
        finish()

    # ---------------------------------------------------------------------------
    # Instances by kind
    # ---------------------------------------------------------------------------
    macros = []
    logic_cells = []
    taps = []
    filler = 0
    clock_tree = False
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        kind = master.getType()
        if master.isBlock():
            macros.append(inst)
        elif kind == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            filler += 1
        elif kind == "CORE_WELLTAP":
            taps.append(inst)
            cell_area += area
        else:
            logic_cells.append(inst)
            cell_area += area
            if inst.getName().startswith(("clkbuf_", "clkload")):
                clock_tree = True
    macro_area = sum(microns(m.getMaster().getWidth(), dbu) * microns(m.getMaster().getHeight(), dbu)
                     for m in macros)

    # ---------------------------------------------------------------------------
    # Utilization
    # ---------------------------------------------------------------------------
    measured = 100.0 * (cell_area + macro_area) / core_area
    goal = target["utilization"]
    limit = f"{goal - UTILIZATION_BELOW:.1f} to <{goal + UTILIZATION_ABOVE:.1f} %"
    try:
        growth = float(settings["CORE_GROWTH"])
    except (KeyError, ValueError):
        record("CORE_GROWTH", "missing", "a number", False)
        growth = None
    text = f"{measured:.2f} % of {core_area:,.0f} um2"
    if clock_tree:
        record("utilization", text, limit, goal - UTILIZATION_BELOW <= measured < goal + UTILIZATION_ABOVE)
    elif growth is not None:
        # Only the standard cells grow; macros and partitions do not.
        projected = 100.0 * (cell_area * growth + macro_area) / core_area
        record("utilization, placed", text, "no clock tree yet", True)
        record(f"utilization x {growth:.2f} growth", f"{projected:.2f} %", limit,
               goal - UTILIZATION_BELOW <= projected < goal + UTILIZATION_ABOVE)
    record("CORE_UTIL_PCT", settings.get("CORE_UTIL_PCT", "missing"), f"{goal:g}",
           settings.get("CORE_UTIL_PCT") == f"{goal:g}")

    # ---------------------------------------------------------------------------
    # Vt mix
    # ---------------------------------------------------------------------------
    counts = {"SL": 0, "L": 0, "R": 0}
    unknown = []
    for inst in logic_cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.append(inst.getMaster().getName())
    total = sum(counts.values())
    if unknown or total == 0:
        record("Vt of cells", f"{len(unknown)} cells of no Vt ({', '.join(sorted(set(unknown))[:3])})",
               "every cell _SL, _L or _R", False)
    else:
        share = 100.0 * counts["SL"] / total
        record("SLVT share", f"{share:.1f} % ({counts['SL']:,} of {total:,})", f"<= {SLVT_MAX_PCT:g} %",
               share <= SLVT_MAX_PCT)
    print(f"cells: {total:,} logic ({counts['L']:,} LVT, {counts['R']:,} RVT, {counts['SL']:,} SLVT), "
          f"{len(taps):,} taps, {filler:,} fill, {len(macros)} macros")

    # ---------------------------------------------------------------------------
    # Partitions and SRAMs
    # ---------------------------------------------------------------------------
    partitions = {}
    coef_srams = {}
    block_srams = []
    for inst in macros:
        name = inst.getMaster().getName()
        if name == "imc_lane":
            match = re.search(r"u_lane(\d+)$", inst.getName())
            if not match:
                record("partition name", inst.getName(), "u_lane<n>", False)
                continue
            partitions[int(match.group(1))] = inst
        elif name == COEF_SRAM:
            match = re.search(r"g_phase\\?\[(\d)\\?\]", inst.getName())
            if not match:
                record("SRAM name", inst.getName(), "g_phase[p]", False)
                continue
            coef_srams[int(match.group(1))] = inst
        elif name == BLOCK_SRAM:
            block_srams.append(inst)
        else:
            record("macro", f"{inst.getName()} ({name})", "partition or SRAM", False)

    def box_um(box):
        return f"{microns(box.xMin(), dbu):.2f},{microns(box.yMin(), dbu):.2f}"

    if level == "imc_lane":
        record("macros", f"{len(macros)}", "0", not macros)
    else:
        record("partitions", f"{len(partitions)}", f"{PARTITIONS}", sorted(partitions) == list(range(PARTITIONS)))
        record("coefficient SRAMs", f"{len(coef_srams)}", f"{PARTITIONS}", sorted(coef_srams) == list(range(PARTITIONS)))
        record("block SRAMs", f"{len(block_srams)}", "2", len(block_srams) == 2)

    # Every macro fixed, inside the core and clear of the others
    for inst in macros:
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED", "COVER"):
            record(f"{inst.getName()} status", status, "FIRM or LOCKED", False)
        box = placed_box(inst)
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            record(f"{inst.getName()} in core", f"at {box_um(box)} um", "inside the core", False)
        for other in macros:
            if other.getId() > inst.getId() and overlaps(box, placed_box(other)):
                record(f"{inst.getName()} overlap", other.getName(), "no overlap", False)
    if macros:
        fixed = sum(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in macros)
        record("macros fixed", f"{fixed} of {len(macros)}", "all", fixed == len(macros))

    # ---------------------------------------------------------------------------
    # Channels between partitions
    # ---------------------------------------------------------------------------
    die_centre = (die.xMin() + die.xMax()) / 2
    if level == "imc_top" and sorted(partitions) == list(range(PARTITIONS)):
        boxes = [placed_box(partitions[lane]) for lane in range(PARTITIONS)]
        orients = {partitions[lane].getOrient() for lane in range(PARTITIONS)}
        record("partition orientation", ",".join(sorted(orients)), "R0", orients == {"R0"})
        bottoms = {box.yMin() for box in boxes}
        south = max(bottoms) - core.yMin()
        record("partition row", f"{len(bottoms)} row(s), {microns(south, dbu):.2f} um off the south edge",
               "one row on the south edge", len(bottoms) == 1 and microns(south, dbu) <= 0.54)
        gaps = [microns(boxes[lane + 1].xMin() - boxes[lane].xMax(), dbu) for lane in range(PARTITIONS - 1)]
        record("partition order", "lane 0 west" if min(gaps) >= 0 else "overlapping or out of order",
               "lane 0 west, in order", min(gaps) >= 0)
        record("channels", f"{min(gaps):.3f} to {max(gaps):.3f} um", f"<= {target['channel_um']:g} um",
               max(gaps) <= target["channel_um"] and min(gaps) >= 0)
        try:
            channel_setting = float(settings["PARTITION_CHANNEL_UM"])
        except (KeyError, ValueError):
            channel_setting = math.inf
        record("PARTITION_CHANNEL_UM", settings.get("PARTITION_CHANNEL_UM", "missing"),
               f"<= {target['channel_um']:g}", channel_setting <= target["channel_um"])
    elif level == "imc_top":
        record("channels", "partitions missing", f"<= {target['channel_um']:g} um", False)

    # ---------------------------------------------------------------------------
    # SRAM orientation and place
    # ---------------------------------------------------------------------------
    # The pins of an SRAM lie on one long edge, and must face the logic in
    # the middle of the die: the coefficient SRAM's loader column and the
    # estimator between the two block SRAMs.
    def pins_face_centre(inst):
        box = placed_box(inst)
        centre = (box.xMin() + box.xMax()) / 2
        xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2
              for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        if not xs:
            return None
        pin_x = sum(xs) / len(xs)
        return (pin_x - centre) * (die_centre - centre) > 0

    def sram_placement_faults(inst, label):
        faults = []
        if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
            faults.append(f"{inst.getName()} turned {inst.getOrient()}")
        if pins_face_centre(inst) is not True:
            faults.append(f"{label} pins face out")
        if microns(core.yMax() - placed_box(inst).yMax(), dbu) > NORTH_EDGE_UM:
            faults.append(f"{label} off the north edge")
        return faults

    sram_faults = []
    for phase, inst in sorted(coef_srams.items()):
        sram_faults += sram_placement_faults(inst, f"SRAM {phase}")
        lane = partitions.get(phase)
        if lane is not None:
            box = placed_box(inst)
            lane_box = placed_box(lane)
            if not (lane_box.xMin() <= box.xMin() and box.xMax() <= lane_box.xMax()):
                sram_faults.append(f"SRAM {phase} not above partition {phase}")
    for inst in block_srams:
        sram_faults += sram_placement_faults(inst, inst.getName())
    if level == "imc_top":
        orient_list = ",".join(sorted({inst.getOrient() for inst in list(coef_srams.values()) + block_srams}))
        record("SRAM orientation", orient_list or "none", "upright, pins to centre", not sram_faults)
        for fault in sram_faults[:8]:
            print(f"  {fault}")

    # ---------------------------------------------------------------------------
    # Pin sides
    # ---------------------------------------------------------------------------
    def column(lane):
        inst = partitions.get(lane)
        if inst is None:
            return None
        box = placed_box(inst)
        return box.xMin(), box.xMax()

    def expected_side(name):
        # Returns the edge and an x range along it, or None for no rule.
        if level == "imc_lane":
            if re.match(r"(rx_|scan_|test_mode$)", name):
                return "south", None
            return "north", None
        match = re.match(r"rx(\d)_", name)
        if match:
            return "south", column(int(match.group(1)))
        match = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if match:
            bit = int(match.group(2))
            if bit < 2 * PARTITIONS:
                return "south", column(bit // 2)
            return "west", None
        if name in ("scan_en", "test_mode", "irq") or name.startswith("h"):
            return "west", None
        match = re.match(r"acq_data\[(\d+)\]$", name)
        if match:
            return "north", column(int(match.group(1)) // 16)
        match = re.match(r"acq_overrange\[(\d)\]$", name)
        if match:
            return "north", column(int(match.group(1)))
        if name in ("core_clk", "core_rst_n", "acq_valid", "acq_record_active"):
            if len(block_srams) == 2:
                boxes = [placed_box(inst) for inst in block_srams]
                return "north", (min(b.xMin() for b in boxes), max(b.xMax() for b in boxes))
            return "north", None
        return None

    max_level = None
    tech = db.getTech()
    top_layer = tech.findLayer(target["top_layer"])
    if top_layer is not None:
        max_level = top_layer.getRoutingLevel()
    pin_faults = []
    pin_count = 0
    high_pins = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_count += 1
        status = bterm.getFirstPinPlacementStatus()
        pins = list(bterm.getBPins())
        if not pins or status in ("NONE", "UNPLACED"):
            pin_faults.append(f"{name} unplaced")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if max_level is not None and layer.getRoutingLevel() > max_level:
                    high_pins.append(f"{name} on {layer.getName()}")
        box = bterm.getBBox()
        side = side_of(box, die)
        rule = expected_side(name)
        if rule is None:
            pin_faults.append(f"{name} has no side in the specification")
            continue
        edge, span = rule
        if side != edge:
            pin_faults.append(f"{name} on {side}, not {edge}")
        elif span is not None:
            x = (box.xMin() + box.xMax()) / 2
            if not span[0] <= x <= span[1]:
                pin_faults.append(f"{name} at x {microns(x, dbu):.2f} um, outside "
                                  f"{microns(span[0], dbu):.2f} to {microns(span[1], dbu):.2f}")
    record("pin sides", f"{pin_count - len(pin_faults)} of {pin_count} right", "every pin",
           pin_count > 0 and not pin_faults)
    for fault in pin_faults[:10]:
        print(f"  {fault}")

    # ---------------------------------------------------------------------------
    # Keep-outs
    # ---------------------------------------------------------------------------
    # The flow cuts the rows around every macro by MACRO_ROWS_HALO_X/Y, so
    # no row and no cell may enter that halo.
    if re.search(r"set_macro_halo|create_blockage|placement_blockage|-halo", floorplan_text):
        record("keep-outs in floorplan.tcl", "a command this check does not read", "none", False)
    halo_x = settings.get("MACRO_ROWS_HALO_X")
    halo_y = settings.get("MACRO_ROWS_HALO_Y")
    blockages = len(list(block.getBlockages()))
    if macros and (halo_x is None or halo_y is None):
        record("macro halo", "not set", "MACRO_ROWS_HALO_X/Y", False)
    elif macros:
        grow_x = int(round(float(halo_x) * dbu))
        grow_y = int(round(float(halo_y) * dbu))
        intruders = 0
        row_hits = 0
        halos = []
        for inst in macros:
            box = placed_box(inst)
            halos.append(odb.Rect(box.xMin() - grow_x, box.yMin() - grow_y, box.xMax() + grow_x, box.yMax() + grow_y))
        for inst in logic_cells + taps:
            box = placed_box(inst)
            intruders += any(overlaps(box, halo) for halo in halos)
        for row in block.getRows():
            box = row.getBBox()
            row_hits += any(overlaps(box, halo) for halo in halos)
        record("macro halo", f"{halo_x} x {halo_y} um: {intruders} cells, {row_hits} rows inside",
               "no cell or row inside", intruders == 0 and row_hits == 0)
    else:
        record("macro halo", "no macros, none set", "none", halo_x is None and halo_y is None)
    print(f"placement blockages: {blockages}")

    # ---------------------------------------------------------------------------
    # Routing layers
    # ---------------------------------------------------------------------------
    def routing_level(name):
        layer = tech.findLayer(name) if name else None
        return layer.getRoutingLevel() if layer is not None else None

    minimum = routing_level(settings.get("MIN_ROUTING_LAYER"))
    maximum = routing_level(settings.get("MAX_ROUTING_LAYER"))
    record("MIN/MAX_ROUTING_LAYER",
           f"{settings.get('MIN_ROUTING_LAYER', 'missing')} to {settings.get('MAX_ROUTING_LAYER', 'missing')}",
           f"M1 to {target['top_layer']}",
           max_level is not None and minimum is not None and maximum is not None
           and 1 <= minimum <= maximum <= max_level)
    record("pin layers", f"{len(high_pins)} above {target['top_layer']}", f"<= {target['top_layer']}",
           max_level is not None and not high_pins)
    for fault in high_pins[:5]:
        print(f"  {fault}")

    grid_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                grid_layers.add(box.getTechLayer().getRoutingLevel())
    if grid_layers:
        record("power grid layers", f"M{min(grid_layers)} to M{max(grid_layers)}", f"<= {target['top_layer']}",
               max_level is not None and max(grid_layers) <= max_level)
    else:
        record("power grid layers", "no grid", f"<= {target['top_layer']}", False)

    # Routed wires, where the database has them. Over a partition the top
    # routes only on its top layer. A wire that enters a partition's edge no
    # deeper than its pins only reaches a pin.
    signal_layers = set()
    over_partitions = 0
    partition_boxes = [placed_box(inst) for inst in partitions.values()]
    pin_reach = max([pin_depth(inst.getMaster()) for inst in partitions.values()] or [0])
    deepest_over = 0
    routed_nets = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        routed_nets += 1
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                geometry = shape.shape
                if geometry.isVia():
                    continue
                level_number = geometry.getTechLayer().getRoutingLevel()
                signal_layers.add(level_number)
                if max_level is not None and level_number < max_level:
                    box = odb.Rect(geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                    depth = max((depth_inside(box, part) for part in partition_boxes), default=0)
                    if depth > pin_reach:
                        over_partitions += 1
                        deepest_over = max(deepest_over, depth)
    if routed_nets:
        record("signal wire layers", f"M{min(signal_layers)} to M{max(signal_layers)}",
               f"<= {target['top_layer']}", max_level is not None and max(signal_layers) <= max_level)
        if level == "imc_top":
            record("wires over partitions", f"{over_partitions} below {target['top_layer']}, "
                   f"up to {deepest_over / dbu:.2f} um in, pins {pin_reach / dbu:.2f} um",
                   f"only {target['top_layer']}", over_partitions == 0)
    elif arguments.placed:
        skip("signal wire layers", f"<= {target['top_layer']}")
        if level == "imc_top":
            skip("wires over partitions", f"only {target['top_layer']}")
    else:
        record("signal wire layers", "no routed wires", f"<= {target['top_layer']}", False)
        if level == "imc_top":
            record("wires over partitions", "no routed wires", f"only {target['top_layer']}", False)

    # ---------------------------------------------------------------------------
    # Scan chains
    # ---------------------------------------------------------------------------
    scan_flops = [inst for inst in logic_cells if inst.getMaster().getName().startswith("SDFH")]
    undriven = []
    for inst in scan_flops:
        si = inst.findITerm("SI")
        net = si.getNet() if si else None
        driven = net is not None and (any(iterm.isOutputSignal() for iterm in net.getITerms())
                                      or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()))
        if not driven:
            undriven.append(inst.getName())
    record("scan flops", f"{len(scan_flops):,}, {len(undriven)} with SI undriven", "every SI driven",
           bool(scan_flops) and not undriven)
    for name in undriven[:5]:
        print(f"  SI undriven: {name}")

    def is_repeater(inst):
        master = inst.getMaster()
        inputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "INPUT"]
        outputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", master.getName())

    def next_stops(net):
        # Scan inputs, scan-out ports and partition scan pins behind
        # repeaters on this net.
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    stops.append(("port", bterm.getName()))
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if inst.getMaster().getName().startswith("SDFH") and pin == "SI":
                    stops.append(("flop", inst))
                elif inst.getMaster().getName() == "imc_lane" and pin.startswith("scan_in"):
                    stops.append(("partition", (inst, pin)))
                elif is_repeater(inst):
                    for out in inst.getITerms():
                        if out.isOutputSignal():
                            pending.append(out.getNet())
        return stops

    chains = re.findall(r"\{\s*(\S+)\s+(\S+)\s+(\S+)\s*\}", settings.get("SCAN_CHAINS", ""))
    record("SCAN_CHAINS", f"{len(chains)} chains", f"{target['chains']}", len(chains) == target["chains"])
    on_chain = set()
    chain_faults = []
    for clock, scan_in, scan_out in chains:
        bterm = block.findBTerm(scan_in)
        if bterm is None or bterm.getNet() is None:
            chain_faults.append(f"{scan_in} missing")
            continue
        stops = next_stops(bterm.getNet())
        length = 0
        end = None
        while True:
            if len(stops) != 1:
                chain_faults.append(f"{scan_in}: {len(stops)} next stops after {length} flops")
                break
            kind, item = stops[0]
            if kind == "port":
                end = item
                break
            if kind != "flop" or item.getId() in on_chain:
                chain_faults.append(f"{scan_in}: loops or leaves the level after {length} flops")
                break
            on_chain.add(item.getId())
            length += 1
            outputs = [iterm for iterm in item.getITerms() if iterm.isOutputSignal()]
            stops = next_stops(outputs[0].getNet()) if outputs else []
        if end is not None and end != scan_out:
            chain_faults.append(f"{scan_in} ends at {end}, not {scan_out}")
        print(f"chain {scan_in} ({clock}): {length} flops to {end}")
    off_chain = len(scan_flops) - len(on_chain)
    record("scan chains", f"{len(chains)} traced, {off_chain} flops off them", "every scan flop on a chain",
           not chain_faults and off_chain == 0 and bool(chains))
    for fault in chain_faults[:5]:
        print(f"  {fault}")

    # The partitions' chains run straight between their ports and the top's
    if level == "imc_top":
        through = 0
        for lane, inst in sorted(partitions.items()):
            for chain in range(2):
                port_in = block.findBTerm(f"scan_in[{2 * lane + chain}]")
                stops = next_stops(port_in.getNet()) if port_in and port_in.getNet() else []
                pin_in = stops == [("partition", (inst, f"scan_in[{chain}]"))]
                out_iterm = inst.findITerm(f"scan_out[{chain}]")
                ends = next_stops(out_iterm.getNet()) if out_iterm and out_iterm.getNet() else []
                pin_out = ends == [("port", f"scan_out[{2 * lane + chain}]")]
                through += pin_in and pin_out
        record("partition chains", f"{through} of {2 * PARTITIONS} wired through", f"{2 * PARTITIONS}",
               through == 2 * PARTITIONS)

    finish()


if __name__ == "__main__":
    try:
        main()
    except BaseException as error:
        import traceback
        traceback.print_exc()
        record("check", f"stopped: {type(error).__name__}: {error}"[:60], "runs to the end", False)
        finish()

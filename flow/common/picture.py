# ---------------------------------------------------------------------------
# picture.py
# Layout picture of a routed level from its GDS
# ---------------------------------------------------------------------------
# Run with the Python that carries the klayout module:
#     $PYTHON_EXE flow/common/picture.py LEVEL OUT.png [--variant VARIANT]
# The GDS gives the die, the macros, the cells, the wires and the pins. The
# flow's DEF of the same run gives only names: of the macros, and of the
# flops, which keep their unit's name after flattening.
import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

GENERATOR = "flow/common/picture.py"

# ---------------------------------------------------------------------------
# Colours and layers
# ---------------------------------------------------------------------------
# Layer numbers of the kit's GDS
DIE = (235, 5)
METALS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
PIN_DATATYPE = 251

# Overlay layers drawn into the view only, never written to a file
OVERLAY = 1000

PIN_GROUPS = [
    ("lane", re.compile(r"^rx\d+_"), 0x1f9e3f),
    ("lane", re.compile(r"^rx_(clk|rst_n|data|marker|valid)"), 0x1f9e3f),
    ("acquisition", re.compile(r"^acq_"), 0xd62728),
    ("core clock and reset", re.compile(r"^core_(clk|rst_n)"), 0x000000),
    ("AHB-Lite and irq", re.compile(r"^(h[a-z]+|irq)"), 0x8c2bb5),
    ("scan and test", re.compile(r"^(scan_|test_mode)"), 0x00a0c0),
    ("broadcast, start and re-arm", re.compile(r"^(bcast_|eb_)"), 0xd62728),
    ("coefficients and swap", re.compile(r"^(coef_|record_active)"), 0xe07000),
    ("lane index, static", re.compile(r"^lane_index"), 0x808080),
    ("lane status and sample", re.compile(r"^lane_"), 0x8c2bb5),
    ("filter output", re.compile(r"^out_"), 0x1f5fbf),
]

LANE_UNITS = [
    ("elastic buffer", "u_buffer.", 0x2ca02c),
    ("tap window", "u_window.", 0xe07000),
    ("filter", "u_fir.", 0x1f5fbf),
    ("coefficient bank", "u_coef.", 0xc02090),
    ("lane receiver", "u_rx.", 0x000000),
]

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def layer_node(source, color, dither, width=1, transparent=False, frame=None):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    node.transparent = transparent
    return node


# ---------------------------------------------------------------------------
# Names from the DEF
# ---------------------------------------------------------------------------
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    return 1000


def def_sections(path, sections):
    """Each line of the named sections with its section."""
    section = None
    with open(path) as handle:
        for line in handle:
            if line[:1].isalpha():
                word = line.split(None, 1)[0]
                section = word if word in sections else None
            elif section:
                yield section, line


# A pin shape carries its net's name as a GDS property, which differs from
# the port's name where a buffer drives the port (scan_out[16] is net2).
def read_def(path, macro_masters, want_flops):
    macros = []
    flops = []
    pin_of_net = {}
    if not os.path.exists(path):
        return macros, flops, pin_of_net, 1000
    pin = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
    for section, line in def_sections(path, ("COMPONENTS", "PINS")):
        if section == "PINS":
            match = pin.match(line)
            if match:
                pin_of_net[unescape(match.group(2))] = unescape(match.group(1))
        else:
            match = DEF_COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = unescape(name)
            if master in macro_masters:
                macros.append((name, master, int(x), int(y), orient))
            elif want_flops and (master.startswith("SDF") or master.startswith("DFF")):
                flops.append((name, master, int(x), int(y)))
    return macros, flops, pin_of_net, def_units(path)


# ---------------------------------------------------------------------------
# Lettering, from the kit-free stick font of KLayout
# ---------------------------------------------------------------------------
def lettering(layout, text, height_um, x_um, y_um, rotate=False, centre=True):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height_um / generator.dheight())
    if rotate:
        region = region.transformed(db.Trans(1, False, 0, 0))
    box = region.bbox()
    if centre:
        shift = db.Vector(round(x_um / layout.dbu) - box.center().x, round(y_um / layout.dbu) - box.center().y)
    else:
        shift = db.Vector(round(x_um / layout.dbu) - box.left, round(y_um / layout.dbu) - box.bottom)
    return region.moved(shift)


# ---------------------------------------------------------------------------
# PNG text chunks
# ---------------------------------------------------------------------------
def add_png_text(path, entries):
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.rfind(b"IEND") - 4
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunk = b"tEXt" + body
        chunks += struct.pack(">I", len(body)) + chunk + struct.pack(">I", zlib.crc32(chunk) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunks + data[end:])


def save_picture(view, nodes, frame, arguments, entries):
    """Draws the layers in order and writes the PNG with its text chunks."""
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    width = arguments.width
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(arguments.out, width, height, 0, 1, 0, frame, False)
    add_png_text(arguments.out, entries[:1] + [("Software", f"{GENERATOR}, generated, do not edit")] + entries[1:])
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["imc_top", "imc_lane"])
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--variant", default="base", help="results folder of the database (base, eco)")
    arguments = parser.parse_args()

    level = arguments.level
    results = f"{arguments.build}/{level}/results/asap7/{level}/{arguments.variant}"
    gds = f"{results}/6_final.gds"
    if not os.path.exists(gds):
        sys.exit(f"picture.py: {gds} is missing")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow_home}/platforms/asap7/lef"

    view = lay.LayoutView()
    view.load_layout(gds, False)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    dbu = layout.dbu

    def overlay(index):
        return layout.layer(OVERLAY + index, 0)

    # Die
    die_layer = layout.find_layer(*DIE)
    die = top.shapes(die_layer).bbox() if die_layer is not None else top.bbox()
    die_um = die.to_dtype(dbu)

    # ---------------------------------------------------------------------------
    # Macros: the partitions and the SRAMs
    # ---------------------------------------------------------------------------
    # The SRAMs are abstract in the kit and empty in the GDS, so their
    # outlines come from the kit's LEF size and the instance's placement.
    sram_sizes = {}
    for master in ("fakeram_256x128", "fakeram_256x64"):
        with open(f"{lef_dir}/{master}.lef") as handle:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        sram_sizes[master] = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

    macros = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master in sram_sizes:
            box = sram_sizes[master].transformed(instance.dcplx_trans)
        elif master == "imc_lane":
            box = instance.dbbox()
        else:
            continue
        macros.append([master, box, master])
    names, flops, pin_of_net, def_units = read_def(f"{results}/6_final.def", set(sram_sizes) | {"imc_lane"}, level == "imc_lane")
    for name, master, x, y, orient in names:
        corner = db.DPoint(x / def_units, y / def_units)
        for macro in macros:
            if macro[2] == master and macro[1].p1.distance(corner) < 0.01:
                macro[0] = name

    partitions = sorted([macro for macro in macros if macro[2] == "imc_lane"], key=lambda macro: macro[1].left)
    srams = [macro for macro in macros if macro[2] != "imc_lane"]

    for name, box, master in partitions:
        top.shapes(overlay(1)).insert(box)
        top.shapes(overlay(9)).insert(lettering(layout, name, 6.0, box.center().x, box.center().y))
    for name, box, master in srams:
        top.shapes(overlay(2)).insert(box)
        phase = re.search(r"g_phase\[(\d)\]", name)
        block = re.search(r"g_block\[(\d)\]", name)
        label = f"COEF SRAM {phase.group(1)}" if phase else f"BLOCK SRAM {block.group(1)}" if block else name
        top.shapes(overlay(9)).insert(lettering(layout, label, 4.5, box.center().x, box.center().y, rotate=True))

    # Channels between neighbouring partitions
    channel_widths = []
    for left, right in zip(partitions, partitions[1:]):
        gap = db.DBox(left[1].right, left[1].bottom, right[1].left, left[1].top)
        if gap.width() > 0:
            top.shapes(overlay(3)).insert(gap)
            channel_widths.append(gap.width())

    # ---------------------------------------------------------------------------
    # Standard cells of this level and, for the partition, flops by unit
    # ---------------------------------------------------------------------------
    cells = db.Region()
    for instance in top.each_inst():
        master = instance.cell.name
        if "_ASAP7_75t_" in master and not PHYSICAL_ONLY.match(master):
            cells.insert(instance.bbox())
    top.shapes(overlay(4)).insert(cells.merged())

    unit_regions = [db.Region() for unit in LANE_UNITS]
    flop_box = {}
    for name, master, x, y in flops:
        if master not in flop_box:
            flop_box[master] = layout.cell(layout.cell_by_name(master)).bbox()
        for index, (title, prefix, color) in enumerate(LANE_UNITS):
            if name.startswith(prefix):
                unit_regions[index].insert(flop_box[master].moved(db.Vector(round(x / def_units / dbu), round(y / def_units / dbu))))
    for index, region in enumerate(unit_regions):
        top.shapes(overlay(20 + index)).insert(region.merged())

    # ---------------------------------------------------------------------------
    # Pins, widened so that each can be seen, coloured by interface
    # ---------------------------------------------------------------------------
    group_titles = []
    for title, pattern, color in PIN_GROUPS:
        if title not in group_titles:
            group_titles.append(title)
    mark_um = 0.012 * die_um.width() if die_um.width() >= die_um.height() else 0.03 * die_um.width()
    group_pins = {title: 0 for title in group_titles}
    for metal, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        for shape in top.shapes(pin_layer).each():
            name = str(shape.property(1) or "")
            name = pin_of_net.get(name, name)
            group = next((title for title, pattern, color in PIN_GROUPS if pattern.match(name)), None)
            if group is None:
                continue
            box = shape.dbbox()
            centre = box.center()
            thin = mark_um / 5
            if min(abs(centre.x - die_um.left), abs(centre.x - die_um.right)) < min(abs(centre.y - die_um.bottom), abs(centre.y - die_um.top)):
                inward = 1 if abs(centre.x - die_um.left) < abs(centre.x - die_um.right) else -1
                marker = db.DBox(centre.x, centre.y - thin / 2, centre.x + inward * mark_um, centre.y + thin / 2)
            else:
                inward = 1 if abs(centre.y - die_um.bottom) < abs(centre.y - die_um.top) else -1
                marker = db.DBox(centre.x - thin / 2, centre.y, centre.x + thin / 2, centre.y + inward * mark_um)
            top.shapes(overlay(40 + group_titles.index(group))).insert(marker)
            group_pins[group] += 1

    # ---------------------------------------------------------------------------
    # Title and legend below the die
    # ---------------------------------------------------------------------------
    legend = [("die outline", None, 0x000000)]
    if partitions:
        legend.append((f"partition imc_lane x {len(partitions)}", 1, 0x1f5fbf))
    if srams:
        legend.append((f"SRAM x {len(srams)}", 2, 0xe07000))
    if channel_widths:
        legend.append((f"channel {min(channel_widths):.2f} um", 3, 0xc8a000))
    legend.append(("standard cells of this level", 4, 0xa0a0a0))
    for index, (title, prefix, color) in enumerate(LANE_UNITS):
        if not unit_regions[index].is_empty():
            legend.append((f"flops of {title}", 20 + index, color))
    for index, title in enumerate(group_titles):
        if group_pins[title]:
            color = next(color for group, pattern, color in PIN_GROUPS if group == title)
            legend.append((f"pins: {title} ({group_pins[title]})", 40 + index, color))
    legend.append(("M6 and M7, faint" if level == "imc_top" else "M5 and M6, faint", None, 0xb0b0e0))

    # A wide die takes its legend below, a tall one beside it
    wide = die_um.width() >= die_um.height()
    if wide:
        columns = 3
        text_um = 0.013 * die_um.width()
    else:
        columns = 1
        text_um = 0.032 * die_um.width()
    row_um = 1.7 * text_um
    rows = (len(legend) + columns - 1) // columns
    longest = max(len(title) for title, layer_index, color in legend)
    column_um = 2.4 * text_um + 0.8 * longest * 0.75 * text_um + 2 * text_um
    if wide:
        legend_left = die_um.left
        legend_top = die_um.bottom - 1.5 * text_um
        legend_box = db.DBox(die_um.left, legend_top - rows * row_um, die_um.right, die_um.bottom)
    else:
        legend_left = die_um.right + 2 * text_um
        legend_top = die_um.top - text_um
        legend_box = db.DBox(die_um.right, die_um.bottom, legend_left + column_um, die_um.top)
    for index, (title, layer_index, color) in enumerate(legend):
        column = index // rows
        row = index % rows
        x = legend_left + column * column_um
        y = legend_top - row * row_um
        swatch = db.DBox(x, y - text_um, x + 1.6 * text_um, y)
        swatch_layer = overlay(60 + index)
        top.shapes(swatch_layer).insert(swatch)
        legend[index] = (title, swatch_layer, color, layer_index)
        top.shapes(overlay(9)).insert(lettering(layout, title.upper(), 0.8 * text_um, x + 2.4 * text_um, y - 0.9 * text_um, centre=False))

    name = level.upper() if arguments.variant == "base" else f"{level.upper()} {arguments.variant.upper()}"
    heading = f"{name}  {die_um.width():.1f} X {die_um.height():.1f} UM, ROUTED"
    heading_um = 1.3 * text_um
    top.shapes(overlay(9)).insert(lettering(layout, heading, heading_um, die_um.left, die_um.top + 0.6 * heading_um, centre=False))
    top.shapes(overlay(8)).insert(die_um)

    # ---------------------------------------------------------------------------
    # Drawing order and styles
    # ---------------------------------------------------------------------------
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.clear_layers()
    faint = 0xdcdcf0
    strap_color = 0xb0b0e0
    nodes = []
    nodes.append(layer_node(f"{OVERLAY + 4}/0@1", 0xa0a0a0, 2))
    for index, (title, prefix, color) in enumerate(LANE_UNITS):
        nodes.append(layer_node(f"{OVERLAY + 20 + index}/0@1", color, 0))
    if level == "imc_top":
        nodes.append(layer_node(f"{METALS['M6']}/0@1", faint, 1, transparent=True))
        nodes.append(layer_node(f"{METALS['M7']}/0@1", strap_color, 1, transparent=True))
    else:
        nodes.append(layer_node(f"{METALS['M5']}/0@1", faint, 1, transparent=True))
        nodes.append(layer_node(f"{METALS['M6']}/0@1", strap_color, 1, transparent=True))
    nodes.append(layer_node(f"{OVERLAY + 3}/0@1", 0xc8a000, 9, width=1))
    nodes.append(layer_node(f"{OVERLAY + 1}/0@1", 0x1f5fbf, 5, width=3))
    nodes.append(layer_node(f"{OVERLAY + 2}/0@1", 0xe07000, 6, width=3))
    nodes.append(layer_node(f"{OVERLAY + 8}/0@1", 0x000000, 1, width=2, transparent=True))
    for index, title in enumerate(group_titles):
        color = next(color for group, pattern, color in PIN_GROUPS if group == title)
        nodes.append(layer_node(f"{OVERLAY + 40 + index}/0@1", color, 0))
    for title, swatch_layer, color, layer_index in legend:
        info = layout.get_info(swatch_layer)
        dither = {1: 5, 2: 6, 3: 9, 4: 2}.get(layer_index, 0)
        if layer_index is None and title == "die outline":
            dither = 1
        nodes.append(layer_node(f"{info.layer}/0@1", color, dither, width=2 if dither == 1 else 1))
    nodes.append(layer_node(f"{OVERLAY + 9}/0@1", 0x000000, 0))
    margin = text_um
    frame = (die_um + legend_box).enlarged(margin, margin)
    frame = db.DBox(frame.left, frame.bottom, frame.right, die_um.top + 2.2 * heading_um)
    width, height = save_picture(view, nodes, frame, arguments, [
        ("Title", f"{level} routed layout" if arguments.variant == "base" else f"{level} {arguments.variant} routed layout"),
        ("Source", gds),
    ])
    print(f"picture.py: {arguments.out}, {width} x {height} px, {os.path.getsize(arguments.out)} bytes")


if __name__ == "__main__":
    main()

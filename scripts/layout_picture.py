#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Placed cells of the top and its partitions
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell classes in drawing order, each with its layer and colour
CLASSES = [
    ("logic",    "other logic",        1, 0x9c9c9c),
    ("register", "registers",          2, 0x2f6fd0),
    ("port",     "port buffers",       3, 0x1e9e3a),
    ("hold",     "hold buffers",       4, 0xf08c00),
    ("clock",    "clock buffers",      5, 0xe0001a),
    ("sram",     "SRAMs",              6, 0x7a4a20),
    ("spare",    "spare cells",        7, 0xd000d0),
]
TAKEN_CLASS = ("taken", "spare cells taken", 8, 0x00b8d0)

# Spare cells of the top that a metal-only change has taken, drawn apart;
# the partition's spares of the same names are not taken
TAKEN = set()
TAKING = {"top": False}
OUTLINE_LAYER    = 10
LEGEND_LAYER     = 11
OUTLINE_COLOR    = 0x000000
BACKGROUND_COLOR = 0xffffff

# Instance names and masters
PHYSICAL_NAME   = re.compile(r"^(FILLER_|TAP_|PHY_)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DLL|ICG)")
CLOCK_NAME      = re.compile(r"^(clkbuf_|clock_pin_buffer)")
HOLD_NAME       = re.compile(r"^hold")
SPARE_NAME      = re.compile(r"^spare_g\d+_")
PORT_NAME       = re.compile(r"^port_buffer")

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {
    "N":  db.Trans.R0,
    "W":  db.Trans.R90,
    "S":  db.Trans.R180,
    "E":  db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    """Width, height and block class of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            block = re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M) is not None
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_def(path):
    """Design name, units, die area and placed components of a DEF."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise PictureError(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise PictureError(f"cannot read DEF {path}: not a text file")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    end = re.search(r"^END\s+DESIGN\s*$", text[-200:], re.M)
    for found, what in ((design, "DESIGN"), (units, "UNITS DISTANCE MICRONS"), (die, "rectangular DIEAREA"),
                        (section, "COMPONENTS section with its END"), (end, "END DESIGN at its end")):
        if not found:
            raise PictureError(f"{path}: no {what}")

    components = []
    unplaced = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise PictureError(f"{path}: unreadable component '{' '.join(words[:6])}'")
        placement = PLACEMENT.search(statement)
        if placement:
            components.append((words[1], words[2], int(placement.group(2)), int(placement.group(3)),
                               placement.group(4)))
        else:
            unplaced += 1
    declared = int(section.group(1))
    if declared != len(components) + unplaced:
        raise PictureError(f"{path}: COMPONENTS declares {declared}, {len(components) + unplaced} read")

    return {
        "path":       path,
        "design":     design.group(1),
        "units":      int(units.group(1)),
        "die":        tuple(int(value) for value in die.groups()),
        "components": components,
        "unplaced":   unplaced,
    }


# ----------------------------------------------------------------------------
# Cell boxes
# ----------------------------------------------------------------------------

def cell_class(name, master):
    if PHYSICAL_NAME.match(name) or PHYSICAL_MASTER.match(master):
        return None
    if SPARE_NAME.match(name):
        return "taken" if TAKING["top"] and name in TAKEN else "spare"
    if REGISTER_MASTER.match(master):
        return "register"
    if CLOCK_NAME.match(name):
        return "clock"
    if HOLD_NAME.match(name):
        return "hold"
    if PORT_NAME.match(name):
        return "port"
    return "logic"


def oriented_box(x, y, width, height, orientation):
    """Box of a placed instance: its placement point is the lower left of the oriented outline."""
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def fill_level(cell, level, sizes, layers, blocks):
    """Boxes of one level's cells; block instances are returned, not drawn."""
    counts = {key: 0 for key, _, _, _ in CLASSES}
    placed_blocks = []
    dbu_per_um = level["units"]
    x0, y0 = level["die"][0], level["die"][1]
    shapes = {key: cell.shapes(layers[key]) for key in layers}
    for name, master, x, y, orientation in level["components"]:
        if master in blocks:
            placed_blocks.append((name, master, x - x0, y - y0, orientation))
            continue
        key = cell_class(name, master)
        if key is None:
            continue
        if master not in sizes:
            raise PictureError(f"{level['path']}: master {master} of {name} is in no LEF")
        if sizes[master][2]:
            key = "sram"
        width = round(sizes[master][0] * dbu_per_um)
        height = round(sizes[master][1] * dbu_per_um)
        shapes[key].insert(oriented_box(x - x0, y - y0, width, height, orientation))
        counts[key] += 1
    return counts, placed_blocks


def block_transform(x, y, width, height, orientation):
    """Transformation that places a block outline of width by height at a DEF placement."""
    rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
    moved = db.Box(0, 0, width, height).transformed(rotation)
    return db.Trans(ORIENTATIONS[orientation], x - moved.left, y - moved.bottom)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def add_legend(top, layers, die, dbu_per_um):
    """Colour keys with labels in a row under the die."""
    swatch = round(4.0 * dbu_per_um)
    per_row = len(CLASSES) if len(CLASSES) <= 7 else (len(CLASSES) + 1) // 2
    step = (die.width() - 62 * dbu_per_um) // (per_row - 1 if per_row == len(CLASSES) else per_row)
    y = die.bottom - round(9.0 * dbu_per_um)
    x = die.left
    for number, (key, label, _, _) in enumerate(CLASSES):
        if number and number % per_row == 0:
            x = die.left
            y -= round(7.0 * dbu_per_um)
        if key in ("clock", "spare", "taken"):
            label += ", enlarged"
        top.shapes(layers[key]).insert(db.Box(x, y, x + 2 * swatch, y + swatch))
        text = db.Text(label, db.Trans(x + 2 * swatch + round(2.0 * dbu_per_um), y + swatch // 2))
        text.valign = db.VAlign.VAlignCenter
        text.halign = db.HAlign.HAlignLeft
        top.shapes(layers["legend"]).insert(text)
        x += step
    return db.Box(die.left, y, die.right, die.top)


def layer_node(source, fill, frame, width):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = frame if fill is None else fill
    node.dither_pattern = 1 if fill is None else 0
    node.width = width
    return node


def save_picture(layout, top, layers, area, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND_COLOR:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "2.6")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("bitmap-oversampling", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    # Clock-tree buffers and spare cells get a border, since at their true size they hardly show
    for key, _, layer, color in CLASSES:
        line = {"clock": 2, "spare": 4, "taken": 6}.get(key, 0)
        view.insert_layer(view.end_layers(), layer_node(f"{layer}/0@1", color, color, line))
    view.insert_layer(view.end_layers(), layer_node(f"{OUTLINE_LAYER}/0@1", None, OUTLINE_COLOR, 2))

    # Legend frame in the background colour, which hides the dot at each text origin
    view.insert_layer(view.end_layers(), layer_node(f"{LEGEND_LAYER}/0@1", None, BACKGROUND_COLOR, 1))
    view.select_cell(top.cell_index(), 0)
    view.max_hier()

    margin = round(2.0 / layout.dbu)
    target = area.enlarged(margin, margin).to_dtype(layout.dbu)
    height = round(width * target.height() / target.width())
    view.zoom_box(target)
    try:
        view.save_image_with_options(png, width, height, 0, 1, 0, target, False)
    except RuntimeError as error:
        raise PictureError(f"cannot write {png}: {error}")
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        raise PictureError(f"cannot write {png}")
    return height


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the placed cells of the top and its partitions")
    parser.add_argument("top_def", help="routed DEF of the top")
    parser.add_argument("block_def", help="routed DEF of the partition")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell, macro or partition LEF, repeated")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--taken", help="connection table of a metal-only change; its spare cells are drawn apart")
    arguments = parser.parse_args()

    try:
        if arguments.taken:
            try:
                with open(arguments.taken) as table:
                    TAKEN.update(line.split(",")[0] for line in table if SPARE_NAME.match(line.split(",")[0]))
            except OSError as error:
                raise PictureError(f"cannot read {arguments.taken}: {error}")
            if not TAKEN:
                raise PictureError(f"{arguments.taken} takes no spare cell")
            CLASSES.append(TAKEN_CLASS)
        sizes = read_lef_sizes(arguments.lef)
        top_level = read_def(arguments.top_def)
        block_level = read_def(arguments.block_def)
        if top_level["units"] != block_level["units"]:
            raise PictureError("the two DEFs have different units")
        dbu_per_um = top_level["units"]
        block_name = block_level["design"]
        if block_name not in sizes:
            raise PictureError(f"partition {block_name} is in no LEF")
        block_width = round(sizes[block_name][0] * dbu_per_um)
        block_height = round(sizes[block_name][1] * dbu_per_um)
        block_die = block_level["die"]
        if (block_width, block_height) != (block_die[2] - block_die[0], block_die[3] - block_die[1]):
            raise PictureError(f"partition LEF size {sizes[block_name][0]} x {sizes[block_name][1]} um "
                               f"differs from the die area of {arguments.block_def}")

        layout = db.Layout()
        layout.dbu = 1.0 / dbu_per_um
        layers = {key: layout.layer(layer, 0) for key, _, layer, _ in CLASSES}
        layers["outline"] = layout.layer(OUTLINE_LAYER, 0)
        layers["legend"] = layout.layer(LEGEND_LAYER, 0)

        # Partition
        block = layout.create_cell(block_name)
        block_counts, _ = fill_level(block, block_level, sizes, layers, set())
        block.shapes(layers["outline"]).insert(db.Box(0, 0, block_width, block_height))

        # Top and the partition placements
        top = layout.create_cell(top_level["design"])
        TAKING["top"] = True
        top_counts, placements = fill_level(top, top_level, sizes, layers, {block_name})
        TAKING["top"] = False
        if not placements:
            raise PictureError(f"{arguments.top_def}: no instance of {block_name}")
        for name, master, x, y, orientation in placements:
            transform = block_transform(x, y, block_width, block_height, orientation)
            top.insert(db.CellInstArray(block.cell_index(), transform))
        die = db.Box(0, 0, top_level["die"][2] - top_level["die"][0], top_level["die"][3] - top_level["die"][1])
        top.shapes(layers["outline"]).insert(die)

        area = add_legend(top, layers, die, dbu_per_um)
        height = save_picture(layout, top, layers, area, arguments.png, arguments.width)
    except PictureError as error:
        print(f"layout picture: {error}", file=sys.stderr)
        return 1

    # Colour key and counts
    copies = len(placements)
    print(f"{arguments.png}: {arguments.width} x {height} px, "
          f"{top_level['design']} with {copies} placements of {block_name}")
    print("Placements: " + ", ".join(f"{name} {orientation}" for name, _, _, _, orientation in placements))
    for level in (top_level, block_level):
        if level["unplaced"]:
            print(f"{level['design']}: {level['unplaced']} unplaced components not drawn")
    print(f"{'Class':<20} {'Colour':<8} {top_level['design']:>10} {block_name + ' (each)':>16} {'All':>8}")
    for key, label, _, color in CLASSES:
        total = top_counts[key] + copies * block_counts[key]
        print(f"{label:<20} #{color:06x}  {top_counts[key]:>10} {block_counts[key]:>16} {total:>8}")
    print("Clock-tree buffers are drawn one pixel and spare cells two pixels (taken ones three) larger on each side "
          "than their size.")
    print("Filler, tap and decap cells are not drawn.")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# vt_picture.py  Picture of a layout's cells by threshold
# =============================================================================
"""Usage: vt_picture.py [options] BEFORE_DEF AFTER_DEF PICTURE LEF..."""

import argparse
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("vt_picture.py: needs KLayout's Python module (klayout.db and klayout.lay)")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Layer, colour and legend of each kind of cell
KINDS = [
    ("R", 1, 0x2f6fb0, "RVT"),
    ("L", 2, 0x2ca02c, "LVT"),
    ("SL", 3, 0xd62728, "SLVT"),
    ("physical", 4, 0xdcdcdc, "filler, tap, decap"),
]
OUTLINE_LAYER = 5
TEXT_LAYER = 6
OUTLINE_COLOUR = 0x606060
TEXT_COLOUR = 0x000000

ROTATED = ("E", "W", "FE", "FW")
LISTED_MASTERS = 10

# Sizes in pixels
MARGIN = 10
TEXT_PIXELS = 14
LINE_PIXELS = 25
GAP_PIXELS = 8


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_sizes(paths):
    """Width and height in microns of each macro of the LEF files."""
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error.strerror))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(2), re.M)
            if not size:
                raise InputError("%s: macro %s has no SIZE" % (path, macro.group(1)))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no macros in %s" % " ".join(paths))
    return sizes


def read_def(path):
    """Units per micron, die area and placed components of a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    if not die:
        raise InputError("%s: no rectangular DIEAREA" % path)
    if not section:
        raise InputError("%s: no COMPONENTS section" % path)

    statements = [part for part in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if part.strip()]
    if len(statements) != int(section.group(1)):
        raise InputError("%s: %s components declared, %d read" % (path, section.group(1), len(statements)))
    components = []
    for statement in statements:
        words = statement.split()
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if len(words) < 2 or not placed:
            raise InputError("%s: component not placed: %s" % (path, " ".join(words)[:80]))
        components.append((words[1], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    return int(units.group(1)), tuple(int(value) for value in die.groups()), components


def kind(master):
    match = STANDARD_CELL.search(master)
    if match and PHYSICAL_ONLY.match(master):
        return "physical"
    return match.group(1) if match else None


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def add_text(layout, cell, string, x, y, height):
    """Text as polygons, since the view draws no fonts without a display."""
    generator = db.TextGenerator.default_generator()
    magnification = height * layout.dbu / (generator.height() * generator.dbu())
    region = generator.text(string, layout.dbu, magnification)
    cell.shapes(layout.layer(TEXT_LAYER, 0)).insert(region.moved(x, y))
    return region.bbox().width()


def draw_layout(layout, cell, path, units, die, components, sizes, offset_y):
    """One layout's cells, with the die's lower left moved to (0, offset_y)."""
    layers = {name: layout.layer(number, 0) for name, number, colour, legend in KINDS}
    counts = dict.fromkeys(layers, 0)
    unknown = set()
    for master, x, y, orient in components:
        group = kind(master)
        if group is None:
            raise InputError("%s: %s is not a standard cell of the kit" % (path, master))
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        left = x - die[0]
        bottom = y - die[1] + offset_y
        cell.shapes(layers[group]).insert(db.Box(left, bottom, left + round(width * units),
                                                 bottom + round(height * units)))
        counts[group] += 1
    if unknown:
        listed = sorted(unknown)
        raise InputError("%s: not in the LEF files (%d %s): %s%s"
                         % (path, len(listed), "master" if len(listed) == 1 else "masters",
                            " ".join(listed[:LISTED_MASTERS]), " and more" if len(listed) > LISTED_MASTERS else ""))
    outline = db.Box(0, offset_y, die[2] - die[0], die[3] - die[1] + offset_y)
    cell.shapes(layout.layer(OUTLINE_LAYER, 0)).insert(db.Path([outline.p1, db.Point(outline.left, outline.top),
                                                                outline.p2, db.Point(outline.right, outline.bottom),
                                                                outline.p1], units // 10))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Picture of two layouts of a level, one above the "
                                     "other, with each standard cell coloured by its threshold.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("picture")
    parser.add_argument("lefs", nargs="+", metavar="lef", help="LEF files with the cells' SIZE")
    parser.add_argument("--level", default="", help="level name for the title")
    parser.add_argument("--run", default="", help="run that made the layouts, for the title")
    parser.add_argument("--labels", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"),
                        help="labels of the two layouts")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lefs)
        before = read_def(options.before)
        after = read_def(options.after)
        if before[0] != after[0]:
            raise InputError("the layouts have %d and %d units per micron" % (before[0], after[0]))
        units = before[0]

        # The picture is laid out from the bottom (legend, after, before,
        # title) in whole pixels. Each layout then starts on a pixel edge, so
        # that both are sampled alike, and the same layout twice gives the
        # same image twice.
        layout = db.Layout()
        layout.dbu = 1.0 / units
        top = layout.create_cell("PICTURE")
        die_width = max(before[1][2] - before[1][0], after[1][2] - after[1][0])
        pixel = -(-die_width // (options.width - 2 * MARGIN))
        text_height = TEXT_PIXELS * pixel
        line = LINE_PIXELS * pixel
        offset = 0

        left = 0
        for name, number, colour, legend in KINDS:
            top.shapes(layout.layer(number, 0)).insert(db.Box(left, offset, left + text_height, offset + text_height))
            left += round(text_height * 1.5)
            left += add_text(layout, top, legend, left, offset, text_height) + 3 * text_height
        offset += line

        counts = {}
        for side, path, (_, die, components) in (("after", options.after, after),
                                                 ("before", options.before, before)):
            counts[side] = draw_layout(layout, top, path, units, die, components, sizes, offset)
            offset += -(-(die[3] - die[1]) // pixel) * pixel + GAP_PIXELS * pixel
            label = options.labels[0] if side == "before" else options.labels[1]
            shown = counts[side]
            cells = shown["R"] + shown["L"] + shown["SL"]
            add_text(layout, top, "%s   RVT %.1f %%  LVT %.1f %%  SLVT %.1f %%  of %d cells"
                     % (label, 100.0 * shown["R"] / cells, 100.0 * shown["L"] / cells,
                        100.0 * shown["SL"] / cells, cells) if cells else label, 0, offset, text_height)
            offset += line

        title = " ".join(part for part in (options.level, "cells by threshold",
                                          "(run %s)" % options.run if options.run else "") if part)
        add_text(layout, top, title, 0, offset, round(text_height * 1.2))
        offset += line
    except InputError as error:
        sys.exit("vt_picture.py: %s" % error)

    # Solid fills, and frames of the same colour so that the cells of a row
    # join without lines between them.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = [(number, colour) for name, number, colour, legend in KINDS]
    styles += [(OUTLINE_LAYER, OUTLINE_COLOUR), (TEXT_LAYER, TEXT_COLOUR)]
    for number, colour in styles:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = offset // pixel + 2 * MARGIN
    box = db.DBox(-MARGIN * pixel * layout.dbu, -MARGIN * pixel * layout.dbu,
                  (options.width - MARGIN) * pixel * layout.dbu, (height - MARGIN) * pixel * layout.dbu)
    try:
        view.save_image_with_options(options.picture, options.width, height, 0, 2, 0, box, False)
    except RuntimeError as error:
        sys.exit("vt_picture.py: cannot write %s: %s" % (options.picture, error))
    for side in ("before", "after"):
        shown = counts[side]
        print("%-6s  RVT %d  LVT %d  SLVT %d  filler, tap and decap %d  %s"
              % (side, shown["R"], shown["L"], shown["SL"], shown["physical"],
                 options.before if side == "before" else options.after))
    print("written %s (%d x %d)" % (options.picture, options.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Picture of a routed level"""

import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

from layout_image import UNIT_COLOURS, die_outline, macro_sizes

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP).*")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)[^;]*;")
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}

OTHER_COLOUR = 0xA0A0A0
TILE_COLOUR = 0xE6EAF1
MACRO_COLOUR = 0xC3CAD6
LINE_COLOUR = 0x1E1E1E

# Font 2 of the view is its sans serif stroke font, which advances about 0.9 of the text size per character.
FONT = 2
ADVANCE = 0.9
TEXT_PIXELS = 18


def components(def_file, sizes):
    """Name, master and placement of every instance but fillers and taps."""
    content = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", content, re.S | re.M)
    found = COMPONENT.findall(section.group(2))
    if len(found) != int(section.group(1)):
        raise SystemExit(f"routed_image: error: {def_file} lists {section.group(1)} components, "
                         f"{len(found)} of them placed")
    result = []
    for name, master, x, y, orientation in found:
        if PHYSICAL.fullmatch(master):
            continue
        if master not in sizes:
            raise SystemExit(f"routed_image: error: no LEF gives the size of {master} ({name})")
        rotation = db.DCplxTrans(ORIENTATIONS[orientation])
        corner = db.DBox(0, 0, *sizes[master]).transformed(rotation).p1
        shift = db.DCplxTrans(db.DVector(int(x) / units - corner.x, int(y) / units - corner.y))
        result.append((name.replace("\\", ""), master, shift * rotation))
    return result


def synthesized_units(level_dir):
    report = os.path.join(level_dir, "reports", "synth_units.txt")
    units = re.findall(r"^(\S+)\s+\d+\s+[\d.]+\s+\d+$", open(report).read(), re.M)
    units = [unit for unit in units if unit not in ("(own)", "total")]
    if not units:
        raise SystemExit(f"routed_image: error: no units in {report}")
    return set(units)


def text(shapes, string, size, point, vertical=False, left=False):
    shape = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, point.x, point.y))
    shape.size = size
    shape.halign = db.HAlign.HAlignLeft if left else db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def spread(values):
    mean = sum(values) / len(values)
    return math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))


def main(def_file, image_file, width=1200):
    level_dir = os.path.dirname(os.path.abspath(def_file))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", open(def_file).read(), re.M).group(1)
    sizes = macro_sizes()
    macros = set(os.environ["MACROS"].split())
    blocks = set(os.environ["BLOCKS"].split())
    units = synthesized_units(level_dir)

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell(design)
    shapes = {}

    def layer(name):
        if name not in shapes:
            shapes[name] = cell.shapes(picture.layer(db.LayerInfo(name)))
        return shapes[name]

    # Sort the instances into units by the first level of their names
    # Units that differ only in an index (g_bank[0] to g_bank[4]) share a colour. The clock tree names its buffers
    # after the nets they drive, so a name whose first level is no unit of the synthesized hierarchy counts as
    # outside the units.
    instances = components(def_file, sizes)
    print(f"routed_image: read {len(instances)} instances from {def_file}")
    macro_boxes = []
    tile_boxes = []
    members = {}
    for name, master, placement in instances:
        box = db.DBox(0, 0, *sizes[master]).transformed(placement)
        unit = name.split(".")[0]
        if master in blocks:
            tile_boxes.append((name, master, box))
            block_def = os.path.join(os.path.dirname(level_dir), master, "final.def")
            for inner_name, inner_master, inner in components(block_def, sizes):
                if inner_master in macros:
                    inner_box = db.DBox(0, 0, *sizes[inner_master]).transformed(placement * inner)
                    macro_boxes.append((inner_name.split(".")[0], inner_master, inner_box))
        elif master in macros:
            macro_boxes.append((unit, master, box))
        elif unit in units:
            group = re.sub(r"\[\d+\]$", "", unit)
            members.setdefault(group, {}).setdefault(unit, []).append(box)
            layer("unit " + group).insert(box)
        else:
            layer("other").insert(box)
    groups = sorted(members)
    missing = units - {unit for group in groups for unit in members[group]}
    if missing:
        raise SystemExit(f"routed_image: error: no cell of {', '.join(sorted(missing))} in {def_file}")
    print(f"routed_image: {len(macro_boxes)} macros, {len(tile_boxes)} blocks, units: {', '.join(groups)}")

    # Add the outline, block tiles and macros
    outline = die_outline(def_file)
    layer("outline").insert(outline)
    for name, master, box in tile_boxes:
        layer("tile").insert(box)
    for unit, master, box in macro_boxes:
        layer("macro").insert(box)

    # List the legend, with each indexed group as one range
    entries = []
    for group in groups:
        indices = sorted(int(re.search(r"\[(\d+)\]$", unit).group(1)) for unit in members[group]) \
            if len(members[group]) > 1 else []
        entries.append((f"{group}[{indices[0]}:{indices[-1]}]" if indices else group, "unit " + group))
    entries.append(("no unit", "other"))
    entries += [(f"{master} tile", "tile") for master in sorted({master for name, master, box in tile_boxes})]
    entries.append(("macro", "macro"))

    # Size the text for the picture's width
    # The legend goes into the largest free corner of the outline's box where it fits. Beside the outline it
    # widens the picture, so the text gets smaller.
    bounds = outline.bbox()
    free = (db.Region(bounds.to_itype(0.001)) - db.Region(outline.to_itype(0.001))).merged()
    corner = max((polygon.bbox().to_dtype(0.001) for polygon in free.each()), key=lambda box: box.area(),
                 default=db.DBox(bounds.right, bounds.top, bounds.right, bounds.top))
    column = 3.0 + ADVANCE * max(len(entry) for entry, name in entries)
    size = TEXT_PIXELS * bounds.width() / width
    rows = int((corner.height() / size - 2.0) / 1.5)
    if rows > 0 and math.ceil(len(entries) / rows) * column + 2.0 < corner.width() / size:
        origin = db.DPoint(corner.left + 2.0 * size, corner.top - 2.0 * size)
    else:
        rows = int((bounds.height() / size - 1.0) / 1.5)
        size = TEXT_PIXELS * bounds.width() / (width - TEXT_PIXELS * (math.ceil(len(entries) / rows) * column + 2.0))
        origin = db.DPoint(bounds.right + 2.0 * size, bounds.top)
    columns = math.ceil(len(entries) / rows)
    rows = math.ceil(len(entries) / columns)
    extent = bounds + db.DBox(origin.x, origin.y - 1.5 * rows * size, origin.x + columns * column * size, origin.y)

    # Draw the legend
    for number, (entry, name) in enumerate(entries):
        left = origin.x + (number // rows) * column * size
        top = origin.y - (number % rows) * 1.5 * size
        swatch = db.DBox(left, top - 1.1 * size, left + 1.1 * size, top)
        layer(name).insert(swatch)
        layer("frame").insert(swatch)
        text(layer("text"), entry, size, db.DPoint(swatch.right + 0.8 * size, swatch.center().y), left=True)

    # Name each block in its space beside its macros
    for name, master, box in tile_boxes:
        inside = [inner for unit, inner_master, inner in macro_boxes if box.contains(inner.center())]
        west = db.DBox(box.left, box.bottom, min([inner.left for inner in inside] + [box.right]), box.top)
        east = db.DBox(max([inner.right for inner in inside] + [box.left]), box.bottom, box.right, box.top)
        text(layer("text"), name, 1.3 * size, max(west, east, key=lambda space: space.width()).center())

    # Name the macros by unit and shape, or by shape alone where the unit does not fit or has its own tag
    tagged = {unit for group in groups if len(members[group]) > 1 for unit in members[group]}
    for unit, master, box in macro_boxes:
        across, along = sorted((box.width(), box.height()))
        lines = [master.split("_")[-1]]
        if unit not in tagged and 3.2 * size < across and ADVANCE * len(unit) * size < 0.9 * along:
            lines.insert(0, unit)
        text(layer("text"), "\n".join(lines), min(size, 0.6 * across), box.center(), box.height() > box.width())

    # Tag each member of an indexed group between its macros, or else at the centre of its cells
    for unit in sorted(tagged):
        boxes = members[re.sub(r"\[\d+\]$", "", unit)][unit]
        xs = [box.center().x for box in boxes]
        ys = [box.center().y for box in boxes]
        centre = db.DPoint(sum(xs) / len(xs), sum(ys) / len(ys))
        owned = db.DBox()
        for owner, master, box in macro_boxes:
            if owner == unit:
                owned += box
        if not owned.empty():
            centre = owned.center()
        vertical = spread(ys) > spread(xs)
        length = 0.5 * ADVANCE * len(unit) * size + 0.7 * size
        layer("tag").insert(db.DBox(centre, centre).enlarged(*((0.9 * size, length) if vertical
                                                               else (length, 0.9 * size))))
        text(layer("text"), unit, size, centre, vertical)

    # Stack the fills, then outlines, tags and text
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("drawing-workers", "1")
    cellview = view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    styles = [("tile", TILE_COLOUR, LINE_COLOUR, 2)]
    styles += [("unit " + group, UNIT_COLOURS[number % len(UNIT_COLOURS)], None, 1)
               for number, group in enumerate(groups)]
    styles += [("other", OTHER_COLOUR, None, 1), ("macro", MACRO_COLOUR, LINE_COLOUR, 1),
               ("outline", LINE_COLOUR, LINE_COLOUR, -2), ("tag", 0xFFFFFF, LINE_COLOUR, 1),
               ("frame", LINE_COLOUR, LINE_COLOUR, -1), ("text", LINE_COLOUR, LINE_COLOUR, 1)]
    for name, fill, frame, line in styles:
        if name not in shapes:
            continue
        props = lay.LayerPropertiesNode()
        props.source_layer_index = picture.layer(db.LayerInfo(name))
        props.source_cellview = cellview
        props.fill_color = fill
        props.frame_color = fill if frame is None else frame
        props.dither_pattern = 1 if line < 0 else 0
        props.width = abs(line)
        props.name = name
        view.insert_layer(view.end_layers(), props)

    # Render three times over and scale down
    # A resolution of 0.25 draws the strokes of the text four pixels wide before the scaling, which keeps
    # underscores visible at two thirds of the width.
    box = extent.enlarged(size, size)
    height = int(width * box.height() / box.width())
    view.save_image_with_options(image_file, width, height, 0, 3, 0.25, box, False)

    # Name the generator in a text chunk after the header
    image = open(image_file, "rb").read()
    note = f"Comment\0Drawn by flow/routed_image.py from {def_file}".encode()
    chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
    open(image_file, "wb").write(image[:33] + chunk + image[33:])
    print(f"routed_image: wrote {image_file} ({width} x {height} pixels)")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], *[int(argument) for argument in sys.argv[3:4]])

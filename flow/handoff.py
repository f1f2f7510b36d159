"""Check the hand-off views and write their manifest"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

import klayout.db as db

CORNERS = ("SS", "TT", "FF")
STAGES = (("synth", "synth.v"), ("scan", "scan.odb"), ("floorplan", "floorplan.odb"), ("pdn", "pdn.odb"),
          ("place", "place.odb"), ("cts", "cts.odb"), ("route", "route.odb"), ("trim", "trim.odb"),
          ("eco", "eco.odb"), ("late", "late.odb"), ("final", "final.odb"), ("views", "views.done"))
CLOCK_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")


def report(errors, message):
    print(f"handoff: error: {message}")
    errors.append(message)


def read_def(path):
    """Outline and pin shapes of a DEF, in database units."""
    scale, outline, pins = None, None, {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["UNITS"]:
                scale = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
                outline = db.Region(db.Box(points[0], points[1]) if len(points) == 2 else db.Polygon(points))
            elif words[:1] == ["PINS"]:
                break
        name, shapes = None, []
        for line in source:
            words = line.split()
            if words[:1] == ["END"]:
                break
            if words[:1] == ["-"]:
                name = words[1]
                pins[name] = {}
            elif "LAYER" in words:
                at = words.index("LAYER")
                x0, y0, x1, y1 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
                shapes.append((words[at + 1], db.Box(x0, y0, x1, y1)))
            elif "PLACED" in words or "FIXED" in words or "COVER" in words:
                at = words.index("(")
                x, y, orientation = int(words[at + 1]), int(words[at + 2]), words[at + 4]
                if orientation != "N":
                    raise ValueError(f"pin {name} is placed {orientation}, and only N is read")
                for layer, box in shapes:
                    pins[name].setdefault(layer, db.Region()).insert(box.moved(x, y))
                shapes = []
    if scale is None or outline is None or not pins:
        raise ValueError(f"{path} has no units, outline or pins")
    return scale, outline, pins


def read_lef(path, scale):
    """Pin and obstruction shapes of a LEF macro, in database units."""
    pins, obstructions = {}, {}
    target, layer = None, None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                target = pins.setdefault(words[1], {})
            elif words[0] == "OBS":
                target = obstructions
            elif words[0] == "END" and len(words) == 2 and words[1] in pins:
                target = None
            elif words[0] == "LAYER" and target is not None:
                layer = words[1]
            elif words[0] == "RECT" and target is not None:
                x0, y0, x1, y1 = (round(float(word) * scale) for word in words[1:5])
                target.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))
            elif words[0] in ("POLYGON", "PATH") and target is not None:
                raise ValueError(f"{path} has a {words[0]}, and only RECT is read")
    return pins, obstructions


def check_lef(lef, def_file, errors):
    scale, outline, placed = read_def(def_file)
    pins, obstructions = read_lef(lef, scale)

    # Keep every layer inside the outline, so the notch stays free
    layers, crossed = set(obstructions), []
    for shapes in pins.values():
        layers |= set(shapes)
    for layer in sorted(layers):
        shapes = obstructions.get(layer, db.Region()).dup()
        for pin in pins.values():
            shapes += pin.get(layer, db.Region())
        outside = shapes - outline
        if not outside.is_empty():
            within = outside.bbox().to_dtype(1 / scale)
            report(errors, f"{lef}: {layer} has shapes outside the outline, within {within}")
            crossed.append(layer)
    notch = (db.Region(outline.bbox()) - outline).bbox().to_dtype(1 / scale)
    print(f"handoff: lef: {len(layers) - len(crossed)} of {len(layers)} layers inside the outline, notch {notch}")

    # Match every pin to its shapes in the layout
    for name in sorted(set(placed) ^ set(pins)):
        report(errors, f"{lef}: pin {name} is {'missing' if name in placed else 'not in the layout'}")
    moved = [name for name in sorted(set(placed) & set(pins))
             if any(not (placed[name].get(layer, db.Region()) ^ pins[name].get(layer, db.Region())).is_empty()
                    for layer in set(placed[name]) | set(pins[name]))]
    for name in moved[:5]:
        report(errors, f"{lef}: pin {name} differs from its shapes in the layout")
    if len(moved) > 5:
        report(errors, f"{lef}: {len(moved) - 5} more pins differ from their shapes in the layout")
    print(f"handoff: lef: {len(pins)} pins against {len(placed)} in the layout, {len(moved)} differ")

    # Bring the supply out on the M9 straps
    for supply in ("VDD", "VSS"):
        straps = pins.get(supply, {}).get("M9", db.Region())
        if straps.is_empty():
            report(errors, f"{lef}: {supply} has no M9 shape")
        else:
            print(f"handoff: lef: {supply} on {straps.count()} M9 shapes")


def check_gds(gds, netlist, design, blocks, errors):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(design)
    if top is None:
        report(errors, f"{gds} has no cell {design}")
        return
    with open(netlist) as source:
        text = source.read()
    for block in blocks:
        placed = len(re.findall(rf"^\s*{block}\s+\S+\s*\(", text, re.M))
        cell = layout.cell(block)
        drawn = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name == block)
        if cell is None or cell.bbox().empty():
            report(errors, f"{gds} has no layout of {block}")
        elif placed == 0 or drawn != placed:
            report(errors, f"{gds} holds {drawn} instances of {block}, the netlist {placed}")
        else:
            size = cell.dbbox()
            print(f"handoff: gds: {drawn} instances of {block}, each {size.width():.3f} x {size.height():.3f} um")


def liberty_groups(text):
    """Nested groups of a Liberty file as (name, argument, attributes, children)."""
    token = re.compile(r'\s*(?:/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);)', re.S)
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match:
            raise ValueError(f"unread Liberty text at {text[position:position + 40]!r}")
        position = match.end()
        name, argument, opening, closing, key, value = match.groups()
        if opening == "{":
            group = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif opening == ";":
            stack[-1][2][name] = argument.strip().strip('"')
        elif closing:
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced Liberty groups")
    return root[3]


def clock_arcs(path, library_name):
    """First table value of every clock-to-output and clock tree arc, by pin, related pin, type and table."""
    with open(path) as source:
        groups = liberty_groups(source.read())
    if [group[1] for group in groups] != [library_name]:
        raise ValueError(f"{path} holds {[group[1] for group in groups]}, not library {library_name}")
    arcs = {}

    def walk(group, pin):
        name, argument, attributes, children = group
        if name == "pin":
            pin = argument
        if name == "timing" and attributes.get("timing_type") in CLOCK_ARCS:
            for table in children:
                if table[0] in ("cell_rise", "cell_fall"):
                    key = (pin, attributes.get("related_pin", ""), attributes["timing_type"], table[0])
                    arcs[key] = float(table[2]["values"].split(",")[0])
        for child in children:
            walk(child, pin)

    walk(groups[0], "")
    return arcs


def describe(key):
    pin, related, kind, table = key
    return f"{table} of {related} to {pin}" if related else f"{table} of the {kind.replace('_', ' ')} at {pin}"


def check_liberty(libraries, design, errors):
    arcs = {corner: clock_arcs(libraries[corner], f"{design}_{corner}") for corner in CORNERS}
    keys = set(arcs["SS"])
    if not keys or any(set(arcs[corner]) != keys for corner in CORNERS):
        counts = ", ".join(str(len(arcs[corner])) for corner in CORNERS)
        report(errors, f"the timing models have no clock arcs or not the same ones ({counts} at SS, TT and FF)")
        return
    disordered = sorted(key for key in keys if not arcs["SS"][key] > arcs["TT"][key] > arcs["FF"][key])

    def figures(key):
        return ", ".join(f"{arcs[corner][key]:.1f}" for corner in CORNERS)

    for key in disordered[:5]:
        report(errors, f"{describe(key)} is not slowest at SS and fastest at FF: {figures(key)} ps")
    if len(disordered) > 5:
        report(errors, f"{len(disordered) - 5} more clock arcs are out of corner order")
    slowest = max(keys, key=lambda key: arcs["SS"][key] if key[2] == "rising_edge" else 0)
    print(f"handoff: liberty: {len(keys) - len(disordered)} of {len(keys)} clock arcs slower at SS than at TT "
          f"and at TT than at FF, slowest {describe(slowest)} at {figures(slowest)} ps")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def write_manifest(out, design, levels, files, missing, errors):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    lines = ["Veena-CRG hand-off views", "",
             f"Design: {design}",
             f"Commit: {commit}, {'with uncommitted changes' if changes.strip() else 'clean'}",
             f"Written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
             f"Status: {'incomplete' if errors else 'complete'}"]
    lines += [f"Error: {message}" for message in errors]

    # Name the run that made the databases by its stage stamps
    lines += ["", "Databases (stamp: hash of the stage's inputs and settings; written: the stage's output)", ""]
    lines.append(f"{'level':<10} {'stage':<10} {'stamp':<17} {'output':<14} written")
    for level in levels:
        for stage, output in STAGES:
            stamp_file = os.path.join("build", level, f"{stage}.stamp")
            output_file = os.path.join("build", level, output)
            with open(stamp_file) as source:
                stamp = source.read().strip()
            lines.append(f"{level:<10} {stage:<10} {stamp:<17} {output:<14} {modified(output_file)}")

    lines += ["", "Files", ""]
    lines.append(f"{'file':<28} {'bytes':>11}  sha256")
    for name in files:
        if name in missing:
            continue
        path = os.path.join(out, name)
        lines.append(f"{name:<28} {os.path.getsize(path):>11}  {sha256(path)}")
    lines += ["", "Each level's SPEF is one extraction with the kit's single RC model, copied for every corner."]
    with open(os.path.join(out, "MANIFEST.txt"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {os.path.join(out, 'MANIFEST.txt')} ({len(files) - len(missing)} files)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    out, design = arguments.out, arguments.design
    errors = []

    # Find every file of the hand-off
    missing = [name for name in arguments.files
               if not os.path.isfile(os.path.join(out, name)) or not os.path.getsize(os.path.join(out, name))]
    for name in missing:
        report(errors, f"{os.path.join(out, name)} is missing or empty")

    # Check the layout, abstract and timing models
    libraries = {corner: os.path.join(out, f"{design}_{corner}.lib") for corner in CORNERS}
    checks = (
        ("layout", lambda: check_gds(os.path.join(out, f"{design}.gds"), os.path.join(out, f"{design}.v"), design,
                                     arguments.blocks, errors)),
        ("abstract", lambda: check_lef(os.path.join(out, f"{design}.lef"), arguments.def_file, errors)),
        ("timing models", lambda: check_liberty(libraries, design, errors)),
    )
    for name, check in checks:
        print(f"handoff: checking the {name}")
        try:
            check()
        except Exception as error:
            report(errors, f"the {name} could not be checked: {error}")

    write_manifest(out, design, [design] + arguments.blocks, arguments.files, missing, errors)
    if errors:
        print(f"handoff: FAIL, {len(errors)} error{'s' if len(errors) > 1 else ''}")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Hand-off views against the routed layout"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

CORNERS = ("SS", "FF")

# Allow the model 5 ps of optimism against flat timing, half the 10 ps hold uncertainty. Its scalar arcs cannot follow
# the clock slew at the lanes' pins, which moves the ingress figures by 2 to 4 ps at ideal port drive.
TOLERANCE_PS = 5.0

PORT_GROUPS = (
    ("ingress", r"ig[0-9]_"),
    ("reduced", r"rs_"),
    ("residues", r"rsd[0-9]_"),
    ("completion", r"cp_"),
    ("ring", r"rg_|ring_rst_n$"),
    ("test", r"scan_|test_mode$"),
    ("reset", r"rst_n$"),
)

# Layer numbers of the kit's GDS map for each metal: drawing, pin and label datatypes
GDS_METALS = {f"M{level}": number for level, number in
              zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
GDS_PIN, GDS_LABEL, GDS_OUTLINE = 251, 2, (235, 0)

failures = []
summary = []


class InputError(Exception):
    pass


def judge(item, passed, text):
    line = f"{item}: {'pass' if passed else 'FAIL'}, {text}"
    print(f"views: {line}")
    summary.append(line)
    if not passed:
        failures.append(item)


def existing(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(existing(path), "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Timing model

def read_figures(path):
    """Return {(port, clock): (direction, late, early)} and {port: direction} of one session's port figures"""
    figures = {}
    ports = {}
    with open(existing(path)) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise InputError(f"{path} has no title")
    print(f"views: {path} read, {lines[0][2:]}")
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"(input|output) (\S+) (\S+) (setup|late) (\S+) (hold|early) (\S+)", line)
        if not match or (match.group(1) == "input") != (match.group(4) == "setup"):
            raise InputError(f"{path}:{number}: unread line: {line}")
        direction, port, clock, _, late, _, early = match.groups()
        ports[port] = direction
        if clock == "-":
            continue
        values = [None if value == "-" else float(value) for value in (late, early)]
        figures[(port, clock)] = (direction, *values)
    if not figures:
        raise InputError(f"{path} holds no figure")
    return figures, ports


def port_group(port):
    for name, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return name
    return None


def spef_body(path):
    """Return the digest of a SPEF without its date line"""
    digest = hashlib.sha256()
    with open(existing(path), "rb") as file:
        for line in file:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def check_timing(flat_dir, model_spef, flat_spef, supplies):
    # Hold the model's parasitics to the ones that flat timing reads
    model_parasitics = spef_body(model_spef)
    for corner in CORNERS:
        path = flat_spef.replace("$corner", corner)
        same = model_parasitics == spef_body(path)
        judge(f"timing/{corner}/spef", same, f"{model_spef} and {path} hold the same parasitics" if same
              else f"{model_spef}, from which the model was written, differs from {path}")

    # Compare each port's figures, the model's against the layout's
    # A positive margin means the model is the more pessimistic. The early output figure is the earliest change
    # at the pin, so there the model must not be later.
    labels = {"input": ("setup", "hold"), "output": ("late_output", "early_output")}
    for corner in CORNERS:
        model, model_ports = read_figures(os.path.join(flat_dir, f"views_model_{corner}.txt"))
        flat, flat_ports = read_figures(os.path.join(flat_dir, f"views_flat_{corner}.txt"))
        extra = sorted(set(model_ports) - set(flat_ports))
        missing = sorted(set(flat_ports) - set(model_ports))
        judge(f"timing/{corner}/ports", not missing and set(extra) <= supplies,
              f"{len(flat_ports)} ports of the netlist in the model" + (f", missing {missing[:5]}" if missing else "")
              + (f", and the supply pins {extra} as plain inputs" if extra else ""))
        unread = sorted(port for port in flat_ports if port_group(port) is None)
        if unread:
            raise InputError(f"ports in no group: {unread[:5]}")

        margins = {}
        for key, (direction, late, early) in flat.items():
            group = port_group(key[0])
            if key not in model:
                for label in labels[direction]:
                    margins.setdefault((group, label), []).append((float("-inf"), key, None, None))
                continue
            _, model_late, model_early = model[key]
            pairs = zip(labels[direction], (late, early), (model_late, model_early))
            for label, flat_value, model_value in pairs:
                if flat_value is None:
                    continue
                if model_value is None:
                    margin = float("-inf")
                elif label.startswith("early"):
                    margin = flat_value - model_value
                else:
                    margin = model_value - flat_value
                margins.setdefault((group, label), []).append((margin, key, model_value, flat_value))

        # Judge each port group by its worst port
        for group, _ in PORT_GROUPS:
            for direction in ("input", "output"):
                for label in labels[direction]:
                    rows = margins.get((group, label))
                    if not rows:
                        continue
                    worst = min(rows, key=lambda row: row[0])
                    count = len({row[1][0] for row in rows})
                    margin, (port, clock), model_value, flat_value = worst
                    if model_value is None:
                        text = f"{count} port{'s' * (count != 1)}, the model has no arc for {port} ({clock})"
                    else:
                        text = (f"{count} port{'s' * (count != 1)}, worst {port} ({clock}) model {model_value:.1f} ps, "
                                f"flat {flat_value:.1f} ps, margin {margin:+.2f} ps (at least -{TOLERANCE_PS:g})")
                    judge(f"timing/{corner}/{group}/{label}", margin >= -TOLERANCE_PS, text)


# Abstract

def lef_number(text):
    return round(float(text) * 1000)


def read_lef(path, design):
    """Return the size, origin, pins and obstructions of the design's macro, in nm"""
    macro = None
    pins = {}
    obstructions = {}
    size = origin = None
    pin = layer = None
    section = None
    with open(existing(path)) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if macro is None:
            if keyword == "MACRO":
                if words[1] != design:
                    raise InputError(f"{where}: macro {words[1]}, where {design} is expected")
                macro = design
            elif keyword == "UNITS" or keyword == "END" and words[1:2] == ["UNITS"]:
                continue
            elif keyword == "DATABASE" and words[1:3] == ["MICRONS", "1000"]:
                continue
            elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                raise InputError(f"{where}: unread line: {line}")
            continue
        if section is None:
            if keyword == "SIZE":
                size = (lef_number(words[1]), lef_number(words[3]))
            elif keyword == "FOREIGN":
                origin = (lef_number(words[2]), lef_number(words[3]))
            elif keyword == "ORIGIN" and words[1:3] != ["0", "0"]:
                raise InputError(f"{where}: the macro has an origin of {words[1]} {words[2]}")
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:2] == [design]:
                break
            elif keyword not in ("CLASS", "ORIGIN", "SYMMETRY"):
                raise InputError(f"{where}: unread line: {line}")
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = db.Box(*(lef_number(value) for value in words[1:5]))
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, db.Region()).insert(box)
        elif section == "pin" and keyword in ("DIRECTION", "USE"):
            pins[pin][keyword.lower()] = words[1]
        elif section == "pin" and keyword in ("PORT", "SHAPE"):
            continue
        elif keyword == "END":
            if section == "pin" and words[1:2] == [pin]:
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
        else:
            raise InputError(f"{where}: unread line: {line}")
    if macro is None or size is None:
        raise InputError(f"{path} holds no macro {design} with a size")
    return size, origin or (0, 0), pins, obstructions


def read_def(path):
    """Return the outline, the pins and the layers of signal wiring of a DEF, in nm"""
    outline = None
    pins = {}
    signal_layers = set()
    section = None
    pin = None
    with open(existing(path)) as file:
        for number, line in enumerate(file, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:4] != ["DISTANCE", "MICRONS", "1000"]:
                raise InputError(f"{path}:{number}: units other than 1000 per um")
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?[0-9]+", line)]
                outline = db.Polygon([db.Point(x, y) for x, y in zip(points[0::2], points[1::2])])
            elif words[0] in ("PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] in (["PINS"], ["NETS"]):
                section = None
                if words[1] == "NETS":
                    break
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    uses = re.search(r"\+ USE (\S+)", line)
                    direction = re.search(r"\+ DIRECTION (\S+)", line)
                    pins[pin] = {"use": uses and uses.group(1), "direction": direction and direction.group(1),
                                 "local": [], "shapes": []}
                elif words[:2] == ["+", "LAYER"]:
                    values = [int(value) for value in re.findall(r"-?[0-9]+", " ".join(words[3:]))]
                    pins[pin]["local"].append((words[2], db.Box(*values)))
                elif words[:2] == ["+", "PORT"]:
                    continue
                elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    if words[6] != "N":
                        raise InputError(f"{path}:{number}: pin {pin} has orientation {words[6]}")
                    shift = db.Trans(int(words[3]), int(words[4]))
                    pins[pin]["shapes"] += [(layer, box.transformed(shift)) for layer, box in pins[pin]["local"]]
                    pins[pin]["local"] = []
                else:
                    raise InputError(f"{path}:{number}: unread pin line: {line.strip()}")
            elif section == "NETS":
                signal_layers.update(re.findall(r"(?:ROUTED|NEW) (M[0-9]+)", line))
    if outline is None or not pins or not signal_layers:
        raise InputError(f"{path} lacks its die area, its pins or its nets")
    for name, pin in pins.items():
        if pin["local"] or not pin["shapes"]:
            raise InputError(f"{path}: pin {name} has shapes without a place")
    return outline, pins, signal_layers


def read_gds(path, design):
    """Return the outline, the pin shapes per metal and the labels, in nm"""
    layout = db.Layout()
    layout.read(existing(path))
    top = layout.cell(design)
    if top is None:
        raise InputError(f"{path} has no cell {design}")
    scale = db.ICplxTrans(layout.dbu * 1000)

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.shapes(index)).transformed(scale)

    outline = region(*GDS_OUTLINE)
    pin_shapes = {metal: region(number, GDS_PIN) for metal, number in GDS_METALS.items()}
    labels = []
    for metal, number in GDS_METALS.items():
        index = layout.find_layer(number, GDS_LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text.transformed(scale)
                labels.append((text.string, metal, db.Point(text.x, text.y)))
    return outline, pin_shapes, labels


def describe(box):
    return f"x {box.left / 1000:g} to {box.right / 1000:g} um, y {box.bottom / 1000:g} to {box.top / 1000:g} um"


def on_edge(box, outline):
    """Return whether a pin's box lies inside the outline with one side on its boundary"""
    if not (db.Region(box) - db.Region(outline)).is_empty():
        return False
    for edge in outline.each_edge():
        if edge.p1.x == edge.p2.x:
            low, high = sorted((edge.p1.y, edge.p2.y))
            if edge.p1.x in (box.left, box.right) and low <= box.bottom and box.top <= high:
                return True
        else:
            low, high = sorted((edge.p1.x, edge.p2.x))
            if edge.p1.y in (box.bottom, box.top) and low <= box.left and box.right <= high:
                return True
    return False


def check_abstract(design, lef_path, def_path, gds_path):
    size, origin, lef_pins, obstructions = read_lef(lef_path, design)
    print(f"views: {lef_path} read, {len(lef_pins)} pins")
    outline, def_pins, signal_layers = read_def(def_path)
    print(f"views: {def_path} read, {len(def_pins)} pins, signal wiring on {', '.join(sorted(signal_layers))}")
    gds_outline, gds_pins, labels = read_gds(gds_path, design)
    print(f"views: {gds_path} read, {len(labels)} pin labels")

    # Outline and notch
    box = outline.bbox()
    outline_region = db.Region(outline)
    judge("abstract/outline", (box.left, box.bottom) == origin == (0, 0) and (box.width(), box.height()) == size,
          f"LEF {size[0] / 1000:g} x {size[1] / 1000:g} um at {origin}, DEF die {box.width() / 1000:g} x "
          f"{box.height() / 1000:g} um at ({box.left}, {box.bottom})")
    judge("abstract/gds_outline", (gds_outline ^ outline_region).is_empty(),
          f"the GDS outline {'matches' if (gds_outline ^ outline_region).is_empty() else 'differs from'} the DEF's "
          f"{outline.num_points()}-corner die area")
    notch = db.Region(box) - outline_region
    blocked = sorted(layer for layer, region in obstructions.items() if (region ^ outline_region).is_empty())
    outside = sorted(layer for layer, region in obstructions.items() if not (region - outline_region).is_empty())
    unblocked = sorted(signal_layers - set(blocked))
    judge("abstract/notch", not notch.is_empty() and not outside and not unblocked,
          f"notch {', '.join(describe(part.bbox()) for part in notch.each())} free on every layer; LEF blocks "
          f"{', '.join(blocked)} over the whole outline"
          + (f"; obstructions outside it on {outside}" if outside else "")
          + (f"; signal wiring of the DEF on unblocked {unblocked}" if unblocked else ""))

    # Signal pins
    def signals(pins):
        return {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    names = signals(lef_pins)
    label_names = {name for name, _, _ in labels} - (set(lef_pins) - names)
    judge("abstract/pin_names", names == signals(def_pins) == label_names,
          f"{len(names)} signal pins in the LEF, {len(signals(def_pins))} in the DEF, {len(label_names)} labelled in "
          f"the GDS" + (f", differing {sorted(names ^ signals(def_pins) ^ label_names)[:5]}"
                        if not names == signals(def_pins) == label_names else ""))
    label_places = {}
    for name, metal, point in labels:
        label_places.setdefault(name, []).append((metal, point))
    wrong = []
    for name in sorted(names & signals(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        lef_shapes = sorted((layer, str(box)) for layer, box in lef_pin["shapes"])
        def_shapes = sorted((layer, str(box)) for layer, box in def_pin["shapes"])
        if lef_shapes != def_shapes or lef_pin["direction"] != def_pin["direction"]:
            wrong.append(f"{name}: LEF {lef_shapes} {lef_pin['direction']}, DEF {def_shapes} {def_pin['direction']}")
            continue
        for layer, box in def_pin["shapes"]:
            drawn = gds_pins.get(layer, db.Region()).interacting(db.Region(box))
            if not (drawn ^ db.Region(box)).is_empty():
                wrong.append(f"{name}: GDS pin shape on {layer} is {list(drawn.each())}, DEF {box}")
            elif not any(metal == layer and box.contains(point) for metal, point in label_places.get(name, [])):
                wrong.append(f"{name}: no GDS label on {layer} inside {box}")
            elif not on_edge(box, outline):
                wrong.append(f"{name}: {layer} {box} is not on the outline's edge")
    judge("abstract/pin_shapes", not wrong,
          f"{len(names)} signal pins with the same layer, place and size in LEF, DEF and GDS, each on the outline's "
          f"edge and labelled" if not wrong else f"{len(wrong)} pins differ, first {wrong[:3]}")

    # Supply pins
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    def_supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    details = []
    same = supplies == def_supplies and bool(supplies)
    for name in sorted(supplies & def_supplies):
        same &= lef_pins[name]["use"] == def_pins[name]["use"]
        for layer in sorted({layer for layer, _ in lef_pins[name]["shapes"] + def_pins[name]["shapes"]}):
            lef_region = db.Region([box for shape_layer, box in lef_pins[name]["shapes"] if shape_layer == layer])
            def_region = db.Region([box for shape_layer, box in def_pins[name]["shapes"] if shape_layer == layer])
            lef_region.merge()
            matched = (lef_region ^ def_region).is_empty() and (lef_region - outline_region).is_empty()
            labelled = any(metal == layer and lef_region.interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
                           .count() for metal, point in label_places.get(name, []))
            same &= matched and labelled
            details.append(f"{name} ({lef_pins[name]['use'].lower()}) {lef_region.count()} shapes on {layer}"
                           + ("" if matched else ", differing from the DEF or outside the outline")
                           + ("" if labelled else ", no GDS label on them"))
    judge("abstract/supply_pins", same, "; ".join(details) or f"LEF {sorted(supplies)}, DEF {sorted(def_supplies)}")

    # All pin shapes of the GDS against the DEF, layer by layer
    stray = []
    for metal, drawn in gds_pins.items():
        expected = db.Region([box for pin in def_pins.values() for layer, box in pin["shapes"] if layer == metal])
        if not (drawn ^ expected).is_empty():
            stray.append(metal)
    judge("abstract/gds_pins", not stray, "the GDS draws pin shapes only where the DEF has pins" if not stray
          else f"GDS pin shapes differ from the DEF's pins on {stray}")
    return supplies


# Sign-off's LVS

def check_lvs(report_path, files, netlist, database, block_reports):
    with open(existing(report_path)) as file:
        report = json.load(file)
    lvs = report.get("checks", {}).get("lvs")
    if lvs is None or "inputs" not in report:
        raise InputError(f"{report_path} has no lvs check or no inputs")
    judge("lvs/result", lvs["status"] == "pass",
          f"{report['name']} lvs {lvs['status']} (verdict {report['verdict']}): "
          + ", ".join(f"{item['name']} {item['status']}" for item in lvs["items"]))

    # Tie each layout file to the checksum that the run recorded
    for path in files:
        recorded = report["inputs"].get(path)
        if recorded is None:
            judge(f"lvs/{path}", False, f"{report_path} records no checksum of {path}, so it cannot be tied")
            continue
        same = sha256(path) == recorded
        judge(f"lvs/{path}", same, f"sha256 {'equals' if same else 'differs from'} the one the run recorded")

    # Tie the netlist to the recorded database by writing the database's netlist again
    # The run records no netlist, and the database's own netlist adds only the fillers and taps, which have no pins.
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "netlist.tcl")
        written = os.path.join(folder, "netlist.v")
        with open(script, "w") as file:
            file.write(f"read_db {{{existing(database)}}}\nwrite_verilog {{{written}}}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                capture_output=True, text=True)
        if result.returncode or not os.path.isfile(written):
            raise InputError(f"openroad could not write the netlist of {database}: {result.stdout[-500:]}")
        with open(written) as file:
            rewritten = [line for line in file.read().splitlines() if not re.fullmatch(r" \S+ \S+ \(\);", line)]
    with open(existing(netlist)) as file:
        handed = file.read().splitlines()
    judge(f"lvs/{netlist}", rewritten == handed,
          f"equals the netlist of {database} less its {'unconnected cells' if rewritten == handed else 'cells'}"
          if rewritten == handed else f"differs from the netlist of {database}")

    # Tie each block's layout to its own run, which the top's lvs trusts inside the block
    for block_report in block_reports:
        with open(existing(block_report)) as file:
            block = json.load(file)
        block_lvs = block.get("checks", {}).get("lvs", {}).get("status")
        layouts = [path for path in block.get("inputs", {}) if re.search(r"final\.(gds|odb)$", path)]
        tied = [path for path in layouts if sha256(path) == block["inputs"][path]]
        judge(f"lvs/{block['name']}", block_lvs == "pass" and len(layouts) == 2 and tied == layouts,
              f"{block_report} lvs {block_lvs} (verdict {block['verdict']}), the recorded checksums of "
              f"{', '.join(layouts)} {'equal' if tied == layouts else 'differ from'} this build's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--model-spef", required=True)
    parser.add_argument("--flat-spef", required=True, help="path with $corner")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tied", nargs="+", required=True, help="files whose checksums the report must hold")
    parser.add_argument("--block-reports", nargs="*", default=[], help="the hardened blocks' own sign-off reports")
    arguments = parser.parse_args()

    out_path = os.path.join(arguments.flat_dir, "check_views.txt")
    if os.path.exists(out_path):
        os.remove(out_path)
    supplies = set()
    parts = (
        ("abstract", lambda: check_abstract(arguments.design, arguments.lef, arguments.def_file, arguments.gds)),
        ("lvs", lambda: check_lvs(arguments.report, arguments.tied, arguments.netlist, arguments.database,
                                  arguments.block_reports)),
        ("timing", lambda: check_timing(arguments.flat_dir, arguments.model_spef, arguments.flat_spef, supplies)),
    )
    for name, part in parts:
        try:
            result = part()
            if name == "abstract":
                supplies = result
        except (InputError, OSError, ValueError, KeyError, IndexError) as error:
            judge(f"{name}/inputs", False, f"{type(error).__name__}: {error}")
    with open(out_path, "w") as file:
        file.write("\n".join(summary) + "\n")
    print(f"views: wrote {out_path}")
    if failures:
        print(f"views: FAIL, {len(failures)} of {len(summary)} items: {' '.join(failures)}")
        return 1
    print(f"views: pass, {len(summary)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Clock arrival table of the routed block"""

import os
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9]+)"
REGISTERS = re.compile(
    rf"^(\S+): ([0-9]+) registers, arrival min {NUMBER} mean {NUMBER} max {NUMBER}; "
    rf"insertion {NUMBER} \(limit ([0-9.]+)\), skew {NUMBER} \(limit ([0-9.]+)\)(, MISS)?$")
PIN = re.compile(rf"^(\S+)\s+(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(  MISS)?$")
PIN_SUMMARY = re.compile(rf"^([0-9]+) macro and block clock pins, largest error {NUMBER} ps \(limit ([0-9.]+)\)$")
BUDGET = re.compile(
    rf"^(.+?)\s+([0-9]+) cells\s+{NUMBER} um2, hold buffers\s+([0-9]+)\s+{NUMBER} um2\s+{NUMBER}% \(limit ([0-9.]+)\), "
    rf"SLVT\s+([0-9]+)\s+{NUMBER}% \(limit ([0-9.]+)\)(  MISS)?$")
CORNERS = ("SS", "FF")


class ReportError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    with open(path) as file:
        return [line.rstrip("\n") for line in file]


def read_clock_report(path):
    """Return the register lines, the pin rows and the pin limit of one corner's clock report"""
    lines = read_lines(path)
    if not lines or not lines[0].endswith("clock arrivals in ps"):
        raise ReportError(f"{path} has no clock report title")
    registers = {}
    pins = {}
    limit = None
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith("pin "):
            continue
        match = REGISTERS.match(line)
        if match:
            clock = match.group(1)
            registers[clock] = {
                "count": int(match.group(2)), "min": float(match.group(3)), "mean": float(match.group(4)),
                "max": float(match.group(5)), "insertion_limit": float(match.group(7)),
                "skew": float(match.group(8)), "skew_limit": float(match.group(9))}
            continue
        match = PIN.match(line)
        if match:
            name, shape, latency, planned, achieved, error = match.group(1, 2, 3, 4, 5, 6)
            if name in pins:
                raise ReportError(f"{path}:{number}: {name} is listed twice")
            pins[name] = {"shape": shape, "latency": float(latency), "planned": float(planned),
                          "achieved": float(achieved), "error": float(error)}
            continue
        match = PIN_SUMMARY.match(line)
        if match:
            if int(match.group(1)) != len(pins):
                raise ReportError(f"{path}:{number}: the summary counts {match.group(1)} pins, the table {len(pins)}")
            limit = float(match.group(3))
            continue
        raise ReportError(f"{path}:{number}: unread line: {line}")
    if limit is None:
        raise ReportError(f"{path} ends before its pin summary, so its session did not finish")
    if not registers or not pins:
        raise ReportError(f"{path} lists no registers or no clock pins")
    return registers, pins, limit


def read_cell_budgets(path):
    """Return the budget rows of the cell report"""
    lines = read_lines(path)
    if not lines or not lines[0].startswith("Cells from "):
        raise ReportError(f"{path} has no cell budget title")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        match = BUDGET.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unread line: {line}")
        rows.append({"level": match.group(1), "area": float(match.group(3)), "hold": int(match.group(4)),
                     "hold_area": float(match.group(5)), "share": float(match.group(6)),
                     "limit": float(match.group(7))})
    if len(rows) != 3:
        raise ReportError(f"{path} has {len(rows)} levels, where the lane, the top and the block are expected")
    return rows


def table(header, rows):
    """Return a reStructuredText simple table"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def main(flat_dir):
    out_path = os.path.join(flat_dir, "clock_arrivals.txt")
    if os.path.exists(out_path):
        os.remove(out_path)
    missed = []

    # Read both corners
    reports = {}
    for corner in CORNERS:
        path = os.path.join(flat_dir, f"clock_{corner}.txt")
        reports[corner] = read_clock_report(path)
        print(f"clock-arrivals: {path} read, {len(reports[corner][1])} clock pins")
    names = [set(reports[corner][1]) for corner in CORNERS]
    if names[0] != names[1]:
        raise ReportError(f"the corners list different pins: {sorted(names[0] ^ names[1])}")

    # Join each pin's figures
    pin_rows = []
    for name in sorted(reports["SS"][1], key=lambda pin: (reports["SS"][1][pin]["shape"] == "crg_lane", pin)):
        instance, pin = name.rsplit("/", 1)
        figures = [reports[corner][1][name] for corner in CORNERS]
        if figures[0]["shape"] != figures[1]["shape"]:
            raise ReportError(f"{name} has shape {figures[0]['shape']} at SS and {figures[1]['shape']} at FF")
        status = "PASS"
        for corner, figure in zip(CORNERS, figures):
            if abs(figure["error"]) > reports[corner][2]:
                status = "MISS"
                missed.append(f"{name} is {figure['error']:+.1f} ps off its plan at {corner}")
        row = [instance, pin, figures[0]["shape"]]
        for key in ("latency", "planned", "achieved"):
            row += [f"{figure[key]:.1f}" for figure in figures]
        row += [f"{figure['error']:+.1f}" for figure in figures]
        pin_rows.append(row + [status])

    # Judge the registers of each clock at each corner
    register_rows = []
    for clock in sorted(reports["SS"][0]):
        for corner in CORNERS:
            if clock not in reports[corner][0]:
                raise ReportError(f"{clock} has no registers at {corner}")
            figures = reports[corner][0][clock]
            status = "PASS"
            if figures["max"] > figures["insertion_limit"] or figures["skew"] > figures["skew_limit"]:
                status = "MISS"
                missed.append(f"{clock} at {corner}: insertion {figures['max']:.1f} ps, skew {figures['skew']:.1f} ps")
            register_rows.append([clock, corner, figures["count"], f"{figures['min']:.1f}", f"{figures['mean']:.1f}",
                                  f"{figures['max']:.1f}", f"{figures['skew']:.1f}", status])

    # Judge the hold buffer share of each level
    budgets_path = os.path.join(flat_dir, "cell_budgets.txt")
    budget_rows = []
    budgets = read_cell_budgets(budgets_path)
    for row in budgets:
        status = "PASS" if row["share"] < row["limit"] else "MISS"
        if status == "MISS":
            missed.append(f"hold buffers of {row['level']} at {row['share']:.2f}%")
        budget_rows.append([row["level"], f"{row['area']:.1f}", row["hold"], f"{row['hold_area']:.1f}",
                            f"{row['share']:.2f}", status])
    print(f"clock-arrivals: {budgets_path} read")

    # Write the tables
    pin_limit = reports["SS"][2]
    insertion_limit = reports["SS"][0]["clk"]["insertion_limit"]
    skew_limit = reports["SS"][0]["clk"]["skew_limit"]
    text = ["Clock arrivals of the routed block, timed flat with extracted parasitics (ps)", "",
            f"Macro and lane clock pins, each within {pin_limit:g} ps of its plan at both corners", ""]
    text += table(["Instance", "Pin", "Shape", "Latency SS", "Latency FF", "Planned SS", "Planned FF",
                   "Achieved SS", "Achieved FF", "Error SS", "Error FF", "Window"], pin_rows)
    text += ["", f"Registers, insertion at most {insertion_limit:g} ps and skew within {skew_limit:g} ps", ""]
    text += table(["Clock", "Corner", "Registers", "Min", "Mean", "Max", "Skew", "Limits"], register_rows)
    text += ["", f"Hold buffers, under {budgets[0]['limit']:g}% of cell area", ""]
    text += table(["Level", "Cell area (um2)", "Hold buffers", "Hold buffer area (um2)", "Share (%)", "Limit"],
                  budget_rows)
    with open(out_path, "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"clock-arrivals: wrote {out_path}")

    if missed:
        for line in missed:
            print(f"clock-arrivals: MISS, {line}")
        print("clock-arrivals: FAIL")
        return 1
    print(f"clock-arrivals: pass, {len(pin_rows)} clock pins within their window")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_arrivals.py FLAT_DIR")
    try:
        sys.exit(main(sys.argv[1]))
    except ReportError as error:
        print(f"clock-arrivals: error: {error}")
        print("clock-arrivals: FAIL")
        sys.exit(1)

#!/usr/bin/env python3
# =============================================================================
# group_slack.py  Tables of the grade's path group sessions
# =============================================================================

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
GROUP_ORDER = ("clk_dac", "clk_half", "clk_qtr", "cross-ratio", "tap update", "input", "output",
               "observation", "ring", "scan ports", "scan_clk")


def group_key(name):
    ranks = [rank for rank, group in enumerate(GROUP_ORDER) if name.startswith(group)]
    return (ranks[0] if ranks else len(GROUP_ORDER), name)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def read_session(stem):
    """The rows of one session's table, or a list of faults."""
    status = stem.with_suffix(".status")
    table = stem.with_suffix(".tsv")
    log = stem.with_suffix(".log")
    faults = []
    if not status.is_file():
        faults.append(f"{stem}: no exit status, the session did not run")
    elif status.read_text().strip() != "0":
        faults.append(f"{stem}: exit status {status.read_text().strip()}")
    if not table.is_file():
        faults.append(f"{stem}: no table")
    if faults:
        if log.is_file():
            faults += [f"  {line}" for line in log.read_text(errors="replace").splitlines()
                       if line.startswith(("FAULT", "unlinked", "nothing matched", "SDC warning",
                                           "no group", "exception at"))][:12]
        return None, faults

    rows = [line.split("\t") for line in table.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        return None, [f"{table}: no end line"]
    session = {"groups": {}, "overall": {}, "clocks": {}, "annotation": None, "messages": []}
    known = {"input", "cells", "annotation", "clock", "reference", "message", "overall", "group",
             "exception", "end"}
    for row in rows:
        kind = row[0]
        if kind not in known:
            return None, [f"{table}: unread row {row}"]
        if kind == "group":
            _, check, group, worst, owned, failing, endpoints, start, end = row
            session["groups"][(check, group)] = {
                "worst": float(worst), "owned": int(owned), "failing": int(failing),
                "endpoints": int(endpoints), "start": start, "end": end}
        elif kind == "overall":
            _, check, worst, failing, endpoints, end = row
            session["overall"][check] = {"worst": float(worst), "failing": int(failing),
                                         "endpoints": int(endpoints), "end": end}
        elif kind == "clock":
            session["clocks"][row[1]] = float(row[2])
        elif kind == "annotation":
            session["annotation"] = (int(row[1]), int(row[2]))
        elif kind == "message":
            session["messages"].append(row[1])
    for check in ("setup", "hold"):
        if check not in session["overall"]:
            return None, [f"{table}: no overall {check} row"]
    paths = stem.with_suffix(".rpt")
    if not paths.is_file():
        return None, [f"{paths}: no path report"]
    session["paths"] = paths.read_text()
    return session, []


# -----------------------------------------------------------------------------
# Where the time of a path goes
# -----------------------------------------------------------------------------
PIN_LINE = re.compile(r"^\s*((?:-?\d+\.?\d*\s+)+)([\^v])\s+(\S+)")
NUMBER = re.compile(r"-?\d+\.\d+")


def breakdown(block):
    """Clock arrivals, cell and wire delay of a reported path, in ps.

    The report gives each pin with its fanout, load and slew where it drives a
    net, so a line of five figures is a cell's output and a line of three a
    cell's input at the end of a wire. A path from a port starts at its
    external time, the port's arrival with its input delay and driver.
    """
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = float(re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M).group(1))
    figures = {"start": start, "end": end, "slack": slack, "launch": None, "external": None,
               "capture": None, "cell": 0.0, "wire": 0.0, "stages": 0, "margin": 0.0, "crpr": 0.0}
    phase = "launch"
    edge = 0.0
    for line in block.splitlines():
        numbers = NUMBER.findall(line)
        if "edge)" in line:
            edge = float(numbers[-1])
            if phase == "required":
                phase = "capture"
            continue
        if "input external delay" in line:
            figures["external"] = float(numbers[-1]) - edge
            phase = "data"
            continue
        if "data arrival time" in line:
            phase = "required"
            continue
        if phase == "capture" and not PIN_LINE.match(line):
            if "reconvergence" in line:
                figures["crpr"] = float(numbers[0])
            elif "setup time" in line or "output external delay" in line:
                figures["margin"] = -float(numbers[0])
            elif "required time" in line:
                phase = "done"
            continue
        pin = PIN_LINE.match(line)
        if not pin:
            continue
        values = pin.group(1).split()
        delay, time = float(values[-2]), float(values[-1])
        name = pin.group(3)
        if phase == "launch":
            if name == start:
                figures["external"] = time - edge
                phase = "data"
                continue
            elif "/" in name and name.rsplit("/", 1)[0] == start:
                figures["launch"] = time - edge
                phase = "data"
                continue
            else:
                continue
        if phase == "data" and name == start:
            figures["external"] = time - edge
            continue
        if phase == "data":
            if len(values) >= 4:
                figures["cell"] += delay
                figures["stages"] += 1
            else:
                figures["wire"] += delay
        elif phase == "capture":
            figures["capture"] = time - edge
    return figures


def report_blocks(text):
    """Each path of a report, from its start point to its slack."""
    blocks = []
    for part in text.split("Startpoint: ")[1:]:
        block = "Startpoint: " + part
        if re.search(r"slack \(", block):
            blocks.append(block[:block.index("slack (") + 20])
    return blocks


# -----------------------------------------------------------------------------
# Printing
# -----------------------------------------------------------------------------
def cell_text(figures):
    if figures is None:
        return "-"
    return f"{figures['worst']:+.1f} ({figures['owned']})"


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: group_slack.py DIR DESIGN...")
    folder = Path(sys.argv[1])
    designs = sys.argv[2:]
    periods = sorted((path.name for path in folder.iterdir() if path.is_dir() and path.name.isdigit()),
                     key=int)
    if not periods:
        sys.exit(f"FAULT  {folder}: no sessions")

    sessions = {}
    faults = []
    for period in periods:
        for design in designs:
            for mode in MODES:
                for corner, _ in CORNERS:
                    session, found = read_session(folder / period / design / f"{mode}_{corner}")
                    faults += found
                    sessions[(period, design, mode, corner)] = session
    if faults:
        for fault in faults:
            print(fault if fault.startswith("  ") else f"FAULT  {fault}")
        sys.exit(1)

    grade = periods[0]
    print(f"Worst slack in ps by path group at clk_dac {grade} ps, with the failing endpoints that the")
    print("group holds in brackets (each failing endpoint counted once, in the group of its worst path).")
    print()
    for design in designs:
        for mode in MODES:
            groups = set()
            for corner, _ in CORNERS:
                groups |= {group for _, group in sessions[(grade, design, mode, corner)]["groups"]}
            rows = []
            for group in sorted(groups, key=group_key):
                row = [group]
                for corner, _ in CORNERS:
                    for check in ("setup", "hold"):
                        row.append(cell_text(sessions[(grade, design, mode, corner)]["groups"].get((check, group))))
                rows.append(row)
            row = ["all"]
            for corner, _ in CORNERS:
                for check in ("setup", "hold"):
                    overall = sessions[(grade, design, mode, corner)]["overall"][check]
                    row.append(f"{overall['worst']:+.1f} ({overall['failing']})")
            rows.append(row)
            print(f"{design}, {mode}")
            print_table(["group", "SS setup", "SS hold", "FF setup", "FF hold"], rows)

    print("Worst slack in ps of each period, with the failing endpoints in brackets.")
    print()
    rows = []
    for design in designs:
        for mode in MODES:
            for corner, name in CORNERS:
                for check in ("setup", "hold"):
                    row = [design, mode, name, check]
                    for period in reversed(periods):
                        overall = sessions[(period, design, mode, corner)]["overall"][check]
                        row.append(f"{overall['worst']:+.2f} ({overall['failing']})")
                    rows.append(row)
    print_table(["design", "mode", "corner", "check"] + [f"{period} ps" for period in reversed(periods)], rows)

    print("Timer messages kept in the tables, with the sessions that gave them.")
    print()
    seen = {}
    for (period, design, mode, corner), session in sessions.items():
        for message in session["messages"]:
            seen.setdefault(message, []).append(f"{design}/{period}/{mode}/{corner}")
    for message, where in seen.items():
        print(f"  {message}")
        print(f"    {len(where)} sessions: {', '.join(where[:4])}{' ...' if len(where) > 4 else ''}")
    if not seen:
        print("  none")
    print()

    print(f"Five worst setup endpoints in func at SS and clk_dac {grade} ps, then the worst path of each")
    print("other group: launch and capture clock arrival, cell and wire delay of the data path,")
    print("and the setup time or output delay, in ps. A path from a port starts at its external")
    print("time, the port's arrival after the reference pin's clock, its input delay and driver.")
    print()
    for design in designs:
        session = sessions[(grade, design, "func", "slow")]
        worst = session["overall"]["setup"]["worst"]
        rows = []
        for block in report_blocks(session["paths"]):
            figures = breakdown(block)
            if figures["external"] is not None:
                launch = f"ext {figures['external']:.1f}"
            elif figures["launch"] is not None:
                launch = f"{figures['launch']:.1f}"
            else:
                launch = "-"
            rows.append([figures["start"], figures["end"], f"{figures['slack']:+.1f}", launch,
                         "-" if figures["capture"] is None else f"{figures['capture']:.1f}",
                         f"{figures['cell']:.1f} ({figures['stages']})", f"{figures['wire']:.1f}",
                         f"{figures['margin']:.1f}", f"{figures['crpr']:.1f}"])
        print(f"{design} (worst {worst:+.1f})")
        print_table(["start", "end", "slack", "launch", "capture", "cells (stages)", "wires", "margin", "crpr"],
                    rows)


if __name__ == "__main__":
    main()

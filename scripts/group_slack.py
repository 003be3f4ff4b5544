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


# -----------------------------------------------------------------------------
# Levels against flat
# -----------------------------------------------------------------------------
LEVEL_CHECKS = (("func", "slow", "setup", "SS setup"), ("func", "fast", "hold", "FF hold"),
                ("shift", "slow", "setup", "SS setup"), ("shift", "fast", "hold", "FF hold"))
LANE_PREFIX = re.compile(r"^(u_lane\d+)/(.+)$")
LISTED = 20


def read_endpoints(stem):
    """Slack of each endpoint, boundary path and block pin of one session."""
    path = stem.with_suffix(".endpoints")
    if not path.is_file():
        return None, [f"{path}: missing"]
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        return None, [f"{path}: no end line"]
    tables = {check: {"endpoint": {}, "boundary": {}, "pin": {}} for check in ("setup", "hold")}
    for row in rows[:-1]:
        kind, check, name = row[0], row[1], row[2].replace("\\", "")
        if kind == "endpoint" and len(row) == 6:
            tables[check]["endpoint"][name] = (float(row[3]), row[4], row[5].replace("\\", ""))
        elif kind == "boundary" and len(row) == 5:
            tables[check]["boundary"][name] = (float(row[3]), row[4].replace("\\", ""))
        elif kind == "pin" and len(row) == 4:
            tables[check]["pin"][name] = float(row[3])
        else:
            return None, [f"{path}: unread row {row}"]
    return tables, []


def flat_of_lane(flat, lanes, name):
    """Worst flat slack over the lanes at a lane endpoint, with its lane.

    A register pin is an endpoint in each lane, and a port is the lane's pin,
    whose slack covers every path through it. None where no lane has the
    name, inf where the flat design times no path there.
    """
    found = []
    for lane in lanes:
        full = f"{lane}/{name}"
        if "/" in name and full in flat["endpoint"]:
            found.append((flat["endpoint"][full][0], lane))
        elif "/" not in name and full in flat["pin"]:
            found.append((flat["pin"][full], lane))
    if not found:
        return None
    return min(found)


def flat_of_top(flat, name):
    """Flat slack at a top endpoint: a lane's pin on the views, else the same endpoint."""
    match = LANE_PREFIX.match(name)
    if match and "/" not in match.group(2):
        slack = flat["pin"].get(name)
        return None if slack is None else (slack, match.group(1))
    if name in flat["endpoint"]:
        return (flat["endpoint"][name][0], "")
    return None


def gap_text(level, flat):
    if flat is None or flat == float("inf"):
        return "-"
    return f"{flat - level:+.1f}"


def slack_text(slack):
    if slack is None:
        return "not found"
    if slack == float("inf"):
        return "untimed"
    return f"{slack:+.1f}"


def compare_levels(folder, lane_design, top_design, flat_design):
    periods = sorted((path.name for path in folder.iterdir() if path.is_dir() and path.name.isdigit()), key=int)
    if not periods:
        sys.exit(f"FAULT  {folder}: no sessions")
    period = periods[0]
    faults = []
    sessions = {}
    for design in (lane_design, top_design, flat_design):
        for mode in MODES:
            for corner, _ in CORNERS:
                tables, found = read_endpoints(folder / period / design / f"{mode}_{corner}")
                faults += found
                sessions[(design, mode, corner)] = tables
    if faults:
        for fault in faults:
            print(f"FAULT  {fault}")
        sys.exit(1)

    print(f"Levels against flat at clk_dac {period} ps: {lane_design} alone, {top_design} on the lane's views,")
    print(f"{flat_design}. Slack in ps, gap = flat - level (negative where flat is worse). A lane endpoint")
    print("takes the worst of the lanes in the flat design, a lane port the slack through the lane's pin.")
    print()

    matched_total = 0
    for mode, corner, check, title in LEVEL_CHECKS:
        flat = sessions[(flat_design, mode, corner)][check]
        lanes = sorted({LANE_PREFIX.match(name).group(1) for name in flat["pin"]})
        if not lanes:
            faults.append(f"{flat_design} {mode}_{corner}: no lane pins")
            continue
        level_tables = {"lane": sessions[(lane_design, mode, corner)][check],
                        "top": sessions[(top_design, mode, corner)][check]}
        lookup = {"lane": lambda name: flat_of_lane(flat, lanes, name),
                  "top": lambda name: flat_of_top(flat, name)}

        # Worst endpoints of each level
        for level in ("lane", "top"):
            endpoints = level_tables[level]["endpoint"]
            ranked = sorted(endpoints.items(), key=lambda item: item[1][0])
            compared = {}
            missing = 0
            for name, (slack, group, start) in ranked:
                found = lookup[level](name)
                if found is None:
                    missing += 1
                    continue
                compared[name] = (slack, group, found[0], found[1])
            matched_total += len(compared)
            print(f"{mode}, {title}, {level}: {len(endpoints)} endpoints, {len(compared)} found flat, "
                  f"{missing} not found")
            print()
            if mode == "func":
                rows = []
                for name, (slack, group, start) in ranked[:LISTED]:
                    found = lookup[level](name)
                    flat_slack = None if found is None else found[0]
                    rows.append([name, group, f"{slack:+.1f}", slack_text(flat_slack),
                                 "" if found is None else found[1], gap_text(slack, flat_slack)])
                print_table(["endpoint", "group", level, "flat", "lane", "gap"], rows)

            groups = {}
            for name, (slack, group, flat_slack, lane) in compared.items():
                entry = groups.setdefault(group, {"count": 0, "level": None, "flat": None, "gap": None})
                entry["count"] += 1
                if entry["level"] is None or slack < entry["level"]:
                    entry["level"] = slack
                if flat_slack != float("inf"):
                    if entry["flat"] is None or flat_slack < entry["flat"]:
                        entry["flat"] = flat_slack
                    gap = flat_slack - slack
                    if entry["gap"] is None or gap < entry["gap"][0]:
                        entry["gap"] = (gap, name, slack, flat_slack)
            rows = []
            for group in sorted(groups, key=group_key):
                entry = groups[group]
                gap = entry["gap"]
                rows.append([group, entry["count"], f"{entry['level']:+.1f}", slack_text(entry["flat"]),
                             "-" if gap is None else f"{gap[0]:+.1f}",
                             "-" if gap is None else f"{gap[1]} ({gap[2]:+.1f} to {gap[3]:+.1f})"])
            print(f"{mode}, {title}, {level} by group: worst slack alone, worst flat slack at the same")
            print("endpoints, and the largest gap with its endpoint")
            print()
            print_table(["group", "endpoints", level, "flat", "largest gap", "at"], rows)

        # Worst endpoints of the flat design
        if mode == "func":
            rows = []
            for name, (slack, group, start) in sorted(flat["endpoint"].items(), key=lambda item: item[1][0])[:LISTED]:
                match = LANE_PREFIX.match(name)
                if match:
                    level, own = "lane", match.group(2)
                else:
                    level, own = "top", name
                figures = level_tables[level]["endpoint"].get(own)
                level_slack = None if figures is None else figures[0]
                rows.append([name, group, f"{slack:+.1f}", level, slack_text(level_slack),
                             "-" if level_slack is None else f"{slack - level_slack:+.1f}"])
            print(f"{mode}, {title}, worst endpoints of the flat design and their slack in their level alone")
            print()
            print_table(["endpoint", "group", "flat", "level", "alone", "gap"], rows)

        # Boundary paths
        lane_ports = [slack for slack, group, _ in level_tables["lane"]["endpoint"].values()
                      if group.startswith(("input", "output", "scan ports"))]
        boundary = level_tables["top"]["boundary"]
        flat_pins = [slack for slack in flat["pin"].values() if slack != float("inf")]
        rows = [["lane, paths from or to its ports", f"{min(lane_ports):+.1f}" if lane_ports else "none"],
                ["top, paths launched, passing or captured at a view",
                 f"{min(value[0] for value in boundary.values()):+.1f}" if boundary else "none"],
                ["flat, paths through a lane's pin", f"{min(flat_pins):+.1f}" if flat_pins else "none"]]
        print(f"{mode}, {title}, worst slack of the paths across the lane's boundary")
        print()
        print_table(["design", "slack"], rows)

    if faults or matched_total == 0:
        for fault in faults or ["no endpoint of a level found in the flat design"]:
            print(f"FAULT  {fault}")
        sys.exit(1)


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--levels":
        compare_levels(Path(sys.argv[2]), *sys.argv[3:])
        return
    if len(sys.argv) < 3 or sys.argv[1].startswith("-"):
        sys.exit("usage: group_slack.py DIR DESIGN... | group_slack.py --levels DIR LANE TOP FLAT")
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

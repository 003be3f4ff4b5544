#!/usr/bin/env python3
# =============================================================================
# cross_report.py  Cross-ratio and idle report for the hand-off
# =============================================================================
"""Usage: cross_report.py [--grade] RUN CLOCK_DIR PATH_DIR POWER_DIR REPORT

Writes REPORT (doc/cross_ratio.rst, or with --grade the 9 GS/s grade's
doc/cross_ratio_9gs.rst) from the tables of clock_arrivals.tcl,
cross_paths.tcl and the muted power runs. Exits 1 when a figure misses its limit or the top's power
windows differ from the lane's in test, marks or length, and 2 without writing when a table is
missing, incomplete or unparsed."""

import json
import os
import re
import sys
import time

CLOCKS = ["clk_dac", "clk_half", "clk_qtr"]
SHORT = {"clk_dac": "dac", "clk_half": "half", "clk_qtr": "qtr"}
CORNERS = [("slow", "SS"), ("fast", "FF")]
DESIGNS = [("lane", "lane (timc_lane)"), ("timc", "top (timc), lanes as timing models"),
           ("flat", "flat design, lanes from their own netlist")]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# -----------------------------------------------------------------------------
# Limits of the specification, in ps and %
# -----------------------------------------------------------------------------
INSERTION = {
    "lane": {"clk_dac": 595.0, "clk_half": 714.0, "clk_qtr": 714.0},
    "timc": {"clk_dac": 350.0, "clk_half": 420.0, "clk_qtr": 420.0},
}
SKEW = {"lane": 100.0, "timc": 80.0}
# The power runs carry the names of the levels that were checked: timc, or
# timc_eco1 after the release 1.1 ECO, or the grade's lane_9gs and timc_9gs
# (POWER_LANE and POWER_TOP).
POWER_RUNS = {"lane": os.environ.get("POWER_LANE", "lane"), "timc": os.environ.get("POWER_TOP", "timc")}
PLANNED_OFFSET = 40.0
MUTED_LIMIT_PCT = 15.0
WINDOW_TOLERANCE_NS = 1.0

# The products: clk_dac's period, and for the grade its own target on the
# top's clk_dac insertion with sign-off's extraction (section 10.7) and the
# offsets between the clocks at the lanes, which the grade requires.
PRODUCTS = {
    "release": {"period": 1000, "name": None, "make": "make report", "extraction_limit": None,
                "offset_limit": None},
    "grade": {"period": 888, "name": "9 GS/s Grade", "make": "make report GRADE=1", "extraction_limit": 340.0,
              "offset_limit": 40.0},
}


def single_cycle(period):
    """The closest pair of edges between two of the clocks, which a path
    without an exception is timed on."""
    return {("clk_dac", "clk_half"): period, ("clk_dac", "clk_qtr"): period, ("clk_half", "clk_dac"): period,
            ("clk_qtr", "clk_dac"): period, ("clk_half", "clk_qtr"): 2 * period,
            ("clk_qtr", "clk_half"): 2 * period}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def lines_of(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    if not lines or lines[-1] != "end":
        raise Unreadable("%s: incomplete, the session ended early" % path)
    return lines[:-1]


def read_clocks(path):
    """A table of clock_arrivals.tcl."""
    table = {"domain": {}, "lanepin": {}, "layout": None, "parasitics": None}
    for line in lines_of(path):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "layout" and len(fields) == 3:
            table["layout"] = "%s of %s UTC" % (fields[1], fields[2])
        elif kind == "parasitics" and len(fields) == 2:
            table["parasitics"] = fields[1]
        elif kind == "domain" and len(fields) == 3 and fields[2] == "0":
            table["domain"][fields[1]] = None
        elif kind == "domain" and len(fields) == 8:
            late_min, late_max, late_mean = (float(value) for value in fields[3:6])
            table["domain"][fields[1]] = {"count": int(fields[2]), "min": late_min, "max": late_max,
                                          "mean": late_mean}
        elif kind == "lanepin" and len(fields) == 4:
            table["lanepin"][tuple(fields[1].split("/"))] = float(fields[2])
        elif kind in ("group", "exception"):
            continue
        else:
            raise Unreadable("%s: unparsed line '%s'" % (path, line))
    return table


def read_paths(path):
    """A table of cross_paths.tcl."""
    table = {"input": [], "message": [], "group": {}, "edges": {}, "exception": [], "blocks": None}
    for line in lines_of(path):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "missing":
            raise Unreadable("%s: input %s missing: %s" % (path, fields[1], fields[2] if len(fields) > 2 else ""))
        if kind == "input" and len(fields) == 4:
            table["input"].append(fields[1:])
        elif kind == "blocks" and len(fields) == 2:
            table["blocks"] = int(fields[1])
        elif kind == "message" and len(fields) == 3:
            table["message"].append(fields[1:])
        elif kind == "group" and len(fields) == 5 and fields[4] == "0":
            table["group"][tuple(fields[1:4])] = None
        elif kind == "group" and len(fields) == 10:
            table["group"][tuple(fields[1:4])] = {
                "endpoints": int(fields[4]), "worst": float(fields[5]), "start": fields[6], "end": fields[7],
                "ports": int(fields[8]), "registers": None if fields[9] == "none" else float(fields[9])}
        elif kind == "edges" and len(fields) == 6:
            table["edges"].setdefault(tuple(fields[1:4]), {})[fields[4]] = int(fields[5])
        elif kind == "exception" and len(fields) == 5 and fields[4] == "none":
            continue
        elif kind == "exception" and len(fields) == 8:
            table["exception"].append({"sdc": fields[1], "line": int(fields[2]), "command": fields[3],
                                       "from": fields[4], "to": fields[5], "check": fields[6],
                                       "endpoints": int(fields[7])})
        else:
            raise Unreadable("%s: unparsed line '%s'" % (path, line))
    return table


def session_status(path):
    try:
        with open(path) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        raise Unreadable("%s: no exit status" % path)
    if status != 0:
        raise Unreadable("%s: the session ended with status %d" % (path, status))


def exception_text(path, number):
    """The exception's command and the nearest comment block above it within
    its section of the constraints."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    command = lines[number - 1].strip()
    ruled = re.compile(r"#\s*-{10,}")
    index = number - 2
    while index >= 0 and not lines[index].lstrip().startswith("#"):
        index -= 1
    comment = []
    while index >= 0 and lines[index].lstrip().startswith("#") and not ruled.match(lines[index].strip()):
        comment.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    return command, " ".join(comment)


def power_run(directory, name):
    """Cell power, window and corner of one sign-off power run."""
    path = os.path.join(directory, name, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable("%s: %s" % (path, error))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Unreadable("%s: no passed power check" % path)
    figures = {key: value["value"] if isinstance(value, dict) else value
               for key, value in check.get("figures", {}).items()}
    if "power_mw" not in figures:
        raise Unreadable("%s: no power_mw" % path)
    corner = None
    for item in check.get("items", []):
        found = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", item.get("text", ""))
        if found:
            corner = found.groups()
    if not corner:
        raise Unreadable("%s: no run, mode and corner in the power check" % path)

    # The window's test and marks are named in the run's configuration, and
    # the marks are printed by the testbench in its log.
    config = os.path.join(directory, name + ".toml")
    try:
        with open(config) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("%s: %s" % (config, error.strerror))
    test = re.search(r'^\s*workload\s*=\s*"([^"]+)"', text, re.M)
    if not test:
        raise Unreadable("%s: no workload" % config)
    test = test.group(1)
    if test != corner[0]:
        raise Unreadable("%s: the power check ran %s, the configuration names %s" % (path, corner[0], test))
    marks = [re.search(r'^\s*%s\s*=\s*"(\w+)"' % key, text, re.M) for key in ("from_ns", "to_ns")]
    if not all(marks):
        raise Unreadable("%s: no from_ns and to_ns" % config)
    marks = [mark.group(1) for mark in marks]
    log = os.path.join(directory, name, "activity", "run.log")
    values = {}
    try:
        with open(log) as handle:
            for line in handle:
                found = re.match(r"FIGURE\s+(\w+)\s+([-0-9.]+)\s*$", line)
                if found:
                    values[found.group(1)] = float(found.group(2))
    except OSError as error:
        raise Unreadable("%s: %s" % (log, error.strerror))
    if any(mark not in values for mark in marks):
        raise Unreadable("%s: FIGURE %s not printed" % (log, " or ".join(marks)))
    cells = figures["power_mw"] - figures.get("macro_power_mw", 0.0) - figures.get("pad_power_mw", 0.0)
    return {"cells": cells, "run": test, "mode": corner[1], "corner": corner[2],
            "marks": [(mark, values[mark]) for mark in marks], "start": values[marks[0]],
            "length": values[marks[1]] - values[marks[0]], "inputs": report.get("inputs", {})}


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------
out = []
misses = []


def para(text):
    words, line = text.split(), ""
    for word in words:
        if line and len(line) + 1 + len(word) > 100:
            out.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    out.append(line)
    out.append("")


def heading(text, mark):
    out.append(text)
    out.append(mark * len(text))
    out.append("")


def table(header, rows):
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(("   * - " if index == 0 else "     - ") + str(cell))
    out.append("")


def judged(name, figure, limit):
    if figure > limit:
        misses.append("%s %.1f ps over the limit of %.0f ps" % (name, figure, limit))
        return "missed"
    return "met"


def table_date(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def ps(value):
    return "%.1f" % value


def main(arguments):
    product = PRODUCTS["release"]
    if arguments[:1] == ["--grade"]:
        product = PRODUCTS["grade"]
        arguments = arguments[1:]
    if len(arguments) != 5:
        print(__doc__)
        return 2
    run, clocks_dir, paths_dir, power_dir, report_path = arguments
    period = product["period"]
    if os.environ.get("CLK_DAC_PERIOD", str(period)) != str(period):
        print("FAIL  report  the sessions ran at CLK_DAC_PERIOD=%s, the product at %d ps"
              % (os.environ["CLK_DAC_PERIOD"], period))
        return 2
    closest = single_cycle(period)

    clocks, paths, power = {}, {}, {}
    try:
        for level in ("lane", "timc"):
            for corner, _ in CORNERS:
                clocks[(level, corner)] = read_clocks(os.path.join(clocks_dir, "%s_%s.tsv" % (level, corner)))
        if product["extraction_limit"] is not None:
            clocks[("timc", "signoff")] = read_clocks(os.path.join(clocks_dir, "timc_slow_signoff.tsv"))
        for design, _ in DESIGNS:
            for corner, _ in CORNERS:
                base = os.path.join(paths_dir, "%s_%s" % (design, corner))
                session_status(base + ".status")
                paths[(design, corner)] = read_paths(base + ".tsv")
        for level in ("lane", "timc"):
            for window in ("workload", "mute"):
                power[(level, window)] = power_run(power_dir, "%s_%s" % (POWER_RUNS[level], window))
        reasons = {}
        for table_ in paths.values():
            for exception in table_["exception"]:
                key = (exception["sdc"], exception["line"])
                if key not in reasons:
                    reasons[key] = exception_text(*key)
    except Unreadable as error:
        print("FAIL  report  %s" % error)
        return 2

    if paths[("flat", "slow")]["blocks"] != len(LANES):
        print("FAIL  report  the flat session linked %s lanes from their netlist" % paths[("flat", "slow")]["blocks"])
        return 2
    for (level, window), figures in power.items():
        if figures["inputs"] != power[(level, "workload")]["inputs"]:
            print("FAIL  report  the %s power runs read different inputs" % level)
            return 2

    # -------------------------------------------------------------------------
    # Title and design
    # -------------------------------------------------------------------------
    out.append(".. Generated by scripts/cross_report.py through %s (RUN=%s). Edit the generator, "
               "not this file." % (product["make"], run))
    out.append("")
    title = "Wollongong-TIMC %sCross-Ratio and Idle Report" % ("%s " % product["name"] if product["name"] else "")
    out.extend(["=" * len(title), title, "=" * len(title), ""])

    heading("1. Design", "=")
    para("clk_half and clk_qtr are divided from clk_dac by clock gates at one root, so the rising edges of the "
         "three clocks coincide and every path between them is timed as synchronous, on the closest pair of "
         "edges unless an exception says otherwise. This report gives, for run %s, the insertion delay and "
         "skew of each of the three clocks at the flops of every lane and at the top's own flops, the offset "
         "between them, every group of paths between them, and the muted power against full load. Each figure "
         "is set against the limit of the Wollongong-TIMC Specification, sections 6.2, 6.3 and 6.7." % run)
    if product["name"]:
        para("The design is the %s, whose clk_dac runs at %d ps, clk_half at %d ps and clk_qtr at %d ps. Section "
             "10 of the specification keeps the limits of section 6 for it and adds its own targets on the top's "
             "clk_dac insertion with sign-off's extraction and on the offsets between the clocks."
             % (product["name"].replace("Grade", "grade"), period, 2 * period, 4 * period))
    para("The figures come from the project's own checks on the routed layouts, in the functional mode at the "
         "slow corner (SS) and the fast corner (FF), with the flow's extracted parasitics and the SDC's 5% "
         "derate. The inputs are listed below.")
    root = os.getcwd() + os.sep
    rows = []
    for level, name in DESIGNS[:2]:
        table_ = clocks[(level, "slow")]
        rows.append(["clock arrivals, %s" % name.split(",")[0], table_["layout"],
                     table_["parasitics"].replace(root, ""), "func",
                     table_date(os.path.join(clocks_dir, "%s_slow.tsv" % level))])
    if ("timc", "signoff") in clocks:
        table_ = clocks[("timc", "signoff")]
        rows.append(["clock arrivals, top at SS, sign-off's extraction", table_["layout"],
                     table_["parasitics"].replace(root, ""), "func",
                     table_date(os.path.join(clocks_dir, "timc_slow_signoff.tsv"))])
    for design, name in DESIGNS:
        inputs = paths[(design, "slow")]["input"]
        netlists = ", ".join("%s of %s UTC" % (path, date) for kind, path, date in inputs if kind == "netlist")
        spefs = ", ".join("%s%s" % (path.replace(root, ""), " in each lane" if kind == "block_spef" else "")
                          for kind, path, date in inputs if kind in ("spef", "block_spef"))
        sdcs = ", ".join(os.path.basename(path) for kind, path, date in inputs if kind == "sdc")
        rows.append(["paths, %s" % name, netlists, spefs, sdcs,
                     table_date(os.path.join(paths_dir, "%s_slow.tsv" % design))])
    for (level, window), figures in sorted(power.items()):
        rows.append(["power, %s, %s" % (level, figures["run"]), "the level's final layout", "extracted by the power run",
                     figures["mode"], table_date(os.path.join(power_dir, "%s_%s" % (POWER_RUNS[level], window),
                                                               "report.json"))])
    table(["Session", "Layout or netlist", "Parasitics", "Constraints", "Table written"], rows)
    para("The top's figures rest on the lane's timing views and on the SRAMs' typical-only views, which stand at "
         "both corners with a 10% derate, so they are estimates. The flat design times the lane's own routed "
         "netlist and parasitics in each of the four instances, and its SRAMs are those same views.")

    # -------------------------------------------------------------------------
    # Insertion delay and skew
    # -------------------------------------------------------------------------
    heading("2. Insertion delay and skew", "=")
    para("Insertion delay is the latest rising arrival at a flop's clock pin, counted from the top's clk_dac "
         "port. Skew is the spread of those arrivals within one clock.")

    heading("2.1 Top's own flops", "-")
    para("The top's own flops are listed below by clock and corner.")
    rows = []
    for corner, label in CORNERS:
        for clock in CLOCKS:
            domain = clocks[("timc", corner)]["domain"].get(clock)
            if domain is None:
                misses.append("timc %s %s has no flops" % (label, clock))
                rows.append([clock, label, "none", "", "", "", "", "missed"])
                continue
            skew = domain["max"] - domain["min"]
            verdict = [judged("timc %s %s insertion" % (label, clock), domain["max"], INSERTION["timc"][clock]),
                       judged("timc %s %s skew" % (label, clock), skew, SKEW["timc"])]
            rows.append([clock, label, domain["count"], ps(domain["max"]), "%.0f" % INSERTION["timc"][clock],
                         ps(skew), "%.0f" % SKEW["timc"],
                         "met" if verdict == ["met", "met"] else "missed"])
    table(["Clock", "Corner", "Flops", "Insertion (ps)", "Limit (ps)", "Skew (ps)", "Limit (ps)", "Result"], rows)

    if ("timc", "signoff") in clocks:
        limit = product["extraction_limit"]
        para("The top's clk_dac insertion at SS is also measured on sign-off's own extraction of the layout, which "
             "the router does not see. It is listed below against the grade's target of %.0f ps, 10 ps under the "
             "limit of section 6.2 (specification, section 10.7)." % limit)
        domain = clocks[("timc", "signoff")]["domain"].get("clk_dac")
        router = clocks[("timc", "slow")]["domain"].get("clk_dac")
        if domain is None:
            misses.append("timc SS clk_dac has no flops on sign-off's extraction")
        else:
            verdict = judged("timc SS clk_dac insertion on sign-off's extraction", domain["max"], limit)
            table(["Clock", "Corner", "Parasitics", "Insertion (ps)", "Router's extraction (ps)", "Target (ps)",
                   "Result"],
                  [["clk_dac", "SS", "sign-off's extraction", "%.2f" % domain["max"],
                    "%.2f" % router["max"] if router else "none", "%.0f" % limit, verdict]])

    heading("2.2 Lane flops", "-")
    para("Each lane's flops are listed below. The arrival at the lane's clock pin, from the top's session, is "
         "added to the arrivals inside the lane, from the lane's own session, so the figures hold for the top's "
         "tree and the lane's tree as routed. Each cell gives the insertion delay and, in parentheses, the "
         "arrival at the lane's pin. The limits are %.0f ps for clk_dac and %.0f ps for the divided clocks. The "
         "skew column gives clk_dac, clk_half and clk_qtr in that order against %.0f ps, and is the same in "
         "every instance."
         % (INSERTION["lane"]["clk_dac"], INSERTION["lane"]["clk_half"], SKEW["lane"]))
    rows = []
    for corner, label in CORNERS:
        top, lane = clocks[("timc", corner)], clocks[("lane", corner)]
        for instance in LANES:
            cells, verdicts, skews = [], [], []
            for clock in CLOCKS:
                inside = lane["domain"].get(clock)
                pin = top["lanepin"].get((instance, clock))
                if pin is None or inside is None:
                    misses.append("%s %s %s has no arrival at the pin or no flops" % (instance, label, clock))
                    cells.append("none")
                    verdicts.append("missed")
                    continue
                skew = inside["max"] - inside["min"]
                cells.append("%s (%s)" % (ps(pin + inside["max"]), ps(pin)))
                skews.append(ps(skew))
                verdicts.append(judged("%s %s %s insertion" % (instance, label, clock), pin + inside["max"],
                                       INSERTION["lane"][clock]))
                verdicts.append(judged("%s %s %s skew" % (instance, label, clock), skew, SKEW["lane"]))
            rows.append([instance, label] + cells + [", ".join(skews),
                                                     "met" if set(verdicts) == {"met"} else "missed"])
    table(["Lane", "Corner", "clk_dac (ps)", "clk_half (ps)", "clk_qtr (ps)", "Skew (ps)", "Result"], rows)

    heading("2.3 Offset between the clocks", "-")
    offset_limit = product["offset_limit"]
    if offset_limit is None:
        para("The offset between two of the clocks is the difference of their mean arrivals at one set of flops, "
             "the first clock named minus the second. It is listed below for each lane and for the top's own "
             "flops. The specification plans it under %.0f ps and sets no limit on it." % PLANNED_OFFSET)
    else:
        para("The offset between two of the clocks is the difference of their mean arrivals at one set of flops, "
             "the first clock named minus the second. It is listed below for each lane and for the top's own "
             "flops. For the grade the offsets at each lane's flops must stay under %.0f ps at both corners "
             "(specification, section 10.7), and those at the top's own flops are given against the same figure."
             % offset_limit)
    rows = []
    for corner, label in CORNERS:
        top, lane = clocks[("timc", corner)], clocks[("lane", corner)]
        places = [(instance, {clock: top["lanepin"].get((instance, clock), 0.0) + lane["domain"][clock]["mean"]
                              for clock in CLOCKS if lane["domain"].get(clock)}) for instance in LANES]
        places.append(("top's flops", {clock: top["domain"][clock]["mean"] for clock in CLOCKS
                                       if top["domain"].get(clock)}))
        for place, means in places:
            if len(means) != len(CLOCKS):
                misses.append("%s %s lacks the mean arrival of a clock" % (place, label))
                continue
            offsets = [means["clk_half"] - means["clk_dac"], means["clk_qtr"] - means["clk_dac"],
                       means["clk_qtr"] - means["clk_half"]]
            largest = max(abs(offset) for offset in offsets)
            if offset_limit is not None and place in LANES:
                result = "met" if largest < offset_limit else "missed"
                if result == "missed":
                    misses.append("%s %s offset between the clocks %.1f ps, limit %.0f ps"
                                  % (place, label, largest, offset_limit))
            else:
                result = "under" if largest < PLANNED_OFFSET else "over"
            rows.append([place, label] + [ps(offset) for offset in offsets] + [ps(largest), result])
    table(["Flops", "Corner", "half - dac (ps)", "qtr - dac (ps)", "qtr - half (ps)", "Largest (ps)",
           "Against the plan" if offset_limit is None else "Result"], rows)

    # -------------------------------------------------------------------------
    # Path groups
    # -------------------------------------------------------------------------
    heading("3. Paths between the clocks", "=")
    para("Every group of paths from one of the three clocks to another is listed below for the lane, the top and "
         "the flat design. An endpoint counts once, with its worst path. The edges column gives the distance "
         "from the launching to the capturing edge of the setup check, as the timer applied it, and the number of "
         "endpoints at each distance. A distance wider than the closest pair of edges shows a multicycle in "
         "effect. In the flat design the port budgets count from a block's register, which the top's own "
         "constraints don't see, so its slack is given between registers, and the top's figures stand for the "
         "ports.")
    notes = []
    for design, name in DESIGNS:
        heading("3.%d %s" % ([d for d, _ in DESIGNS].index(design) + 1, name[0].upper() + name[1:]), "-")
        para("The path groups of the %s are listed below, slack in ps." % name.split(",")[0])
        rows = []
        for source in CLOCKS:
            for target in CLOCKS:
                if source == target:
                    continue
                cells = []
                endpoints = None
                for check in ("setup", "hold"):
                    for corner, label in CORNERS:
                        group = paths[(design, corner)]["group"].get((source, target, check))
                        if group is None:
                            cells.append("no paths")
                            continue
                        if check == "setup" and corner == "slow":
                            endpoints = group["endpoints"]
                        figure = group["registers"] if design == "flat" else group["worst"]
                        if figure is None:
                            cells.append("ports only")
                            continue
                        cells.append("%+.1f" % figure)
                        if figure < 0:
                            misses.append("%s %s %s to %s %s slack %.1f ps" % (design, label, source, target,
                                                                                check, figure))
                edges = paths[(design, "slow")]["edges"].get((source, target, "setup"), {})
                single = closest[(source, target)]
                spread = ", ".join("%s ps: %d" % (distance, count) for distance, count in
                                   sorted(edges.items(), key=lambda item: -item[1]))
                wide = sum(count for distance, count in edges.items() if distance != str(single))
                written = [exception for exception in paths[(design, "slow")]["exception"]
                           if exception["from"] == source and exception["to"] == target]
                if not edges:
                    kind = "no paths"
                elif wide == 0:
                    kind = "single cycle"
                else:
                    kind = "multicycle on %d endpoints" % wide
                for exception in written:
                    key = (exception["sdc"], exception["line"])
                    notes.append((design, source, target, key, wide))
                rows.append(["%s to %s" % (SHORT[source], SHORT[target]),
                             endpoints if endpoints is not None else 0] + cells + [spread or "", kind])
        table(["Clocks", "Endpoints", "Setup SS", "Setup FF", "Hold SS", "Hold FF", "Edges (SS)",
               "Exception"], rows)

    heading("3.4 Exceptions and their reasons", "-")
    para("The exceptions of the constraints that reach paths between the three clocks are listed below with the "
         "reason written above each in the constraints. Every other group is timed on a single cycle.")
    listed = set()
    rows = []
    for design, source, target, key, wide in notes:
        if (design, key) in listed:
            continue
        listed.add((design, key))
        command, reason = reasons[key]
        if not reason:
            misses.append("%s line %d has no written reason" % key)
        counts = [exception["endpoints"] for exception in paths[(design, "slow")]["exception"]
                  if (exception["sdc"], exception["line"]) == key]
        if wide and "-hold" in command and "-setup" not in command:
            effect = "keeps hold on the launching edge of the setup multicycle"
        elif wide:
            effect = "in effect on %d endpoints" % wide
        else:
            effect = "not in effect, the paths are timed on a single cycle"
            messages = [text for step, text in paths[(design, "slow")]["message"]
                        if "line %d" % key[1] in text and os.path.basename(key[0]) in text]
            if messages:
                effect += " (the timer: %s)" % re.sub(r"\s+", " ", messages[0])
        rows.append(["%s" % dict(DESIGNS)[design].split(",")[0], "``%s``, %s line %d" % (command, key[0], key[1]),
                     "%s to %s, %d endpoints" % (SHORT[source], SHORT[target], max(counts or [0])), effect,
                     reason or "none written"])
    if rows:
        table(["Design", "Exception", "Paths it names", "Effect", "Reason"], rows)
        if any(not wide for _, _, _, _, wide in notes):
            para("Where an exception is not in effect, the timer has refused its list of startpoints and times "
                 "its paths on the closest pair of edges. That is stricter than the exception allows, and the "
                 "slack in the tables above is that of the single cycle.")
    else:
        para("No exception reaches a path between the three clocks.")

    # -------------------------------------------------------------------------
    # Muted power
    # -------------------------------------------------------------------------
    heading("4. Idle ratio", "=")
    workload, mute = power[("lane", "workload")], power[("lane", "mute")]
    para("Transmit is muted by ``in_valid`` low while clk_dac keeps running. The idle ratio is the standard-cell "
         "power of the testbench's muted run against that of its sustained run, both taken from the sign-off "
         "power analysis of the routed layouts at the %s corner in mode %s. Macro power is left out, which at "
         "the top means the SRAMs and the four lanes. The lane's runs give lane 0 alone, which stands for each of the four, and "
         "the whole design is the top with four times lane 0." % (workload["corner"], workload["mode"]))
    para("The windows are the spans between the figures that the testbench prints, listed below. Each of the "
         "top's windows must come from the same test as the lane's, lie between the same figures and have the "
         "same length within %.0f ns. Their start times are not compared." % WINDOW_TOLERANCE_NS)
    rows = []
    for window in ("workload", "mute"):
        for level in ("lane", "timc"):
            figures = power[(level, window)]
            (start, start_ns), (end, end_ns) = figures["marks"]
            rows.append([POWER_RUNS[level], figures["run"], "FIGURE %s to FIGURE %s" % (start, end),
                         "%.1f to %.1f" % (start_ns, end_ns), "%.1f" % figures["length"]])
    table(["Level", "Run", "Window", "Time (ns)", "Length (ns)"], rows)

    matched = True
    offsets = []
    for window in ("workload", "mute"):
        lane, top = power[("lane", window)], power[("timc", window)]
        if top["run"] != lane["run"]:
            misses.append("the top's %s window is of %s, the lane's of %s" % (window, top["run"], lane["run"]))
            matched = False
        names, lane_names = [mark for mark, _ in top["marks"]], [mark for mark, _ in lane["marks"]]
        if names != lane_names:
            misses.append("the top's %s window runs from FIGURE %s to FIGURE %s, the lane's from FIGURE %s to "
                          "FIGURE %s" % tuple([window] + names + lane_names))
            matched = False
        if abs(top["length"] - lane["length"]) > WINDOW_TOLERANCE_NS:
            misses.append("the top's %s window is %.1f ns long, the lane's %.1f ns, more than %.0f ns apart"
                          % (window, top["length"], lane["length"], WINDOW_TOLERANCE_NS))
            matched = False
        offsets.append((window, top["start"] - lane["start"]))

    if all(abs(offset) < 0.05 for _, offset in offsets):
        para("The top's windows start at the same times as the lane's.")
    else:
        shifts = ["%.1f ns (%g clk_dac cycles) %s the lane's" % (abs(offset), round(abs(offset) * 1000.0 / period, 1),
                                                                 "after" if offset > 0 else "before")
                  for _, offset in offsets]
        para("The top's workload window starts %s, and its mute window %s." % tuple(shifts))
        if matched:
            para("Both testbenches drive the same stimulus in each test, but the top's releases rst_dac_n after a "
                 "fixed count of clk_dac edges, so the same traffic is shifted by that offset. The power is "
                 "averaged over windows of equal length that cover the same phase of the test, so the offset "
                 "does not change the ratio.")
    if not matched:
        para("The windows do not match, so the ratios below do not add the two levels' power over one workload.")

    para("The ratios are listed below. The limit binds the whole design.")
    full = {level: power[(level, "workload")]["cells"] for level in ("lane", "timc")}
    muted = {level: power[(level, "mute")]["cells"] for level in ("lane", "timc")}
    design_full = full["timc"] + len(LANES) * full["lane"]
    design_muted = muted["timc"] + len(LANES) * muted["lane"]
    rows = []
    for name, low, high, bound in (("whole design", design_muted, design_full, True),
                                   ("top's own cells", muted["timc"], full["timc"], False),
                                   ("one lane", muted["lane"], full["lane"], False)):
        ratio = 100.0 * low / high if high > 0 else float("inf")
        if bound and ratio > MUTED_LIMIT_PCT:
            misses.append("muted power %.1f %% over the limit of %.0f %%" % (ratio, MUTED_LIMIT_PCT))
        rows.append([name, "%.3f" % low, "%.3f" % high, "%.1f" % ratio,
                     "%.0f" % MUTED_LIMIT_PCT if bound else "not bound",
                     ("met" if ratio <= MUTED_LIMIT_PCT else "missed") if bound else
                     ("under 15 %" if ratio <= MUTED_LIMIT_PCT else "over 15 %")])
    table(["Part", "Muted (mW)", "Full (mW)", "Ratio (%)", "Limit (%)", "Result"], rows)

    # -------------------------------------------------------------------------
    # Coverage of this report
    # -------------------------------------------------------------------------
    heading("5. What was run", "=")
    para("The figures were made by run %s: the clock sessions of the lane and the top, the path sessions of "
         "the three designs and the four power runs, with the inputs of section 1. The clock sessions read the "
         "routed layouts with the flow's parasitics%s. Not part of this report are the typical corner (TT) of the timing figures and the "
         "shift mode, in which every flop runs on scan_clk and sign-off judges timing. Port budgets of the flat "
         "design are not judged here. The SRAMs' views are typical-only, so the figures of the top and of the "
         "flat design near the SRAMs are estimates at SS and FF."
         % (run, ", and the top's once more at SS with sign-off's extraction" if ("timc", "signoff") in clocks else ""))
    if misses:
        para("The following figures miss their limits: %s." % "; ".join(misses))
    else:
        para("Every figure of this report meets its limit.")

    while out and out[-1] == "":
        out.pop()
    with open(report_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for miss in misses:
        print("FAIL  report  %s" % miss)
    print("%s  report  %s written for %s" % ("FAIL" if misses else "PASS", report_path, run))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# =============================================================================
# flat_report.py  Judgement of the flat timing sessions
# =============================================================================
"""Usage: flat_report.py LEVEL TABLE_DIR"""

import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
BLOCKS = {"lane": [], "timc": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]}
REGIONS = ["block", "boundary", "port", "top"]

# Every endpoint is judged. A port's budget counts from the level's own
# register nearest the mean clock arrival over its own registers, as in the
# level's sign-off, and never from a block's register.
JUDGED = REGIONS

# Messages of the constraints that mean an object list or an exception matches
# nothing
UNMATCHED = r"not found|nothing is named|names nothing|does nothing|no path can|list is empty"

# Drivers with loads but without parasitics, and drivers with part of them
UNANNOTATED_LIMIT = 10
PARTIAL_LIMIT = 0


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------
def read_table(path):
    """One session's table from flat_timing.tcl."""
    table = {"input": [], "missing": [], "unlinked": [], "block": [], "cells": None, "annotation": None,
             "unannotated": [], "message": [], "reference": [], "own_reference": {}, "multicycle": [],
             "exception": [], "setup": {}, "hold": {}}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "end" and len(fields) == 1:
            table["end"] = True
        elif kind == "input" and len(fields) == 4:
            table["input"].append(fields[1:])
        elif kind == "missing" and len(fields) == 3:
            table["missing"].append(fields[1:])
        elif kind == "unlinked" and len(fields) == 4:
            table["unlinked"].append(fields[1:])
        elif kind == "block" and len(fields) == 4:
            table["block"].append((fields[1], fields[2], int(fields[3])))
        elif kind == "cells" and len(fields) == 2:
            table["cells"] = int(fields[1])
        elif kind == "annotation" and len(fields) == 5:
            table["annotation"] = [int(field) for field in fields[1:]]
        elif kind == "unannotated" and len(fields) == 2:
            table[kind].append(fields[1])
        elif kind == "message" and len(fields) == 3 and fields[1] in ("parasitics", "constraints"):
            table[kind].append(fields[1:])
        elif kind == "reference" and len(fields) == 3:
            table["reference"].append(fields[1:])
        elif kind == "own_reference" and len(fields) == 8:
            table[kind][fields[1]] = {"mean": float(fields[2]), "registers": int(fields[3]), "pin": fields[4],
                                      "arrival": float(fields[5]), "every_mean": float(fields[6]),
                                      "every": int(fields[7])}
        elif kind == "multicycle" and len(fields) == 5 and fields[4] == "none":
            table[kind].append((fields[1], fields[2], fields[3], None))
        elif kind == "multicycle" and len(fields) == 9:
            table[kind].append((fields[1], fields[2], fields[3],
                                {"worst": float(fields[4]), "failing": int(fields[5]), "endpoints": int(fields[6]),
                                 "start": fields[7], "end": fields[8]}))
        elif kind == "exception" and len(fields) == 5 and (fields[4] == "-" or fields[4].isdigit()):
            table[kind].append({"where": fields[1], "command": fields[2], "state": fields[3], "paths": fields[4]})
        elif kind in ("setup", "hold") and len(fields) == 3 and fields[2] == "none":
            table[kind][fields[1]] = None
        elif kind in ("setup", "hold") and len(fields) == 8:
            table[kind][fields[1]] = {"worst": float(fields[2]), "tns": float(fields[3]),
                                      "failing": int(fields[4]), "endpoints": int(fields[5]),
                                      "start": fields[6], "end": fields[7]}
        else:
            raise ValueError("%s: unparsed line '%s'" % (path, line))
    return table


def last_error(path):
    """The last error line of a session's log, else its last line."""
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return "no log"
    errors = [line for line in lines if re.search(r"error", line, re.I)]
    return (errors or lines or ["empty log"])[-1]


results = []
notes = {}


def verdict(kind, name, text):
    results.append((kind, name, text))


def note(step, session, text):
    """A message of the timer, listed once for all sessions that gave it."""
    notes.setdefault((step, text), []).append(session)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
if len(sys.argv) != 3 or sys.argv[1] not in BLOCKS:
    sys.exit(__doc__)
level, table_dir = sys.argv[1], sys.argv[2]

figures = []
inputs = {}
for mode in MODES:
    for corner in CORNERS:
        session = "%s_%s" % (mode, corner)
        name = "flat/%s/%s" % (mode, corner)
        base = os.path.join(table_dir, session)

        try:
            with open(base + ".status") as handle:
                status = int(handle.read().strip())
        except (OSError, ValueError):
            status = None
        try:
            table, error = read_table(base + ".tsv"), None
        except (OSError, ValueError) as problem:
            table, error = None, problem
        if table and table["missing"]:
            for kind, path in table["missing"]:
                verdict("FAIL", name, "input %s missing: %s" % (kind, path or "(not given)"))
            continue
        if status is None:
            verdict("FAIL", name, "the session left no exit status")
            continue
        if status == 124:
            verdict("FAIL", name, "the session timed out (%s.log)" % base)
            continue
        if status != 0:
            verdict("FAIL", name, "the session ended with status %d: %s" % (status, last_error(base + ".log")))
            continue
        if table is None:
            verdict("FAIL", name, "cannot read: %s" % error)
            continue
        if not table.get("end"):
            verdict("FAIL", name, "incomplete table, the session ended early")
            continue

        for kind, path, date in table["input"]:
            inputs.setdefault((kind, path, date), []).append(session)

        # design and parasitics
        for master, kind, count in table["unlinked"]:
            verdict("FAIL", name + "/link", "%s instances of %s have no Liberty cell or netlist (%s)"
                    % (count, master, kind))
        found = sorted(block for block, _, _ in table["block"])
        if found != BLOCKS[level]:
            verdict("FAIL", name + "/link", "blocks linked from their netlist: %s, expected %s"
                    % (" ".join(found) or "none", " ".join(BLOCKS[level]) or "none"))
        if table["annotation"] is None:
            verdict("FAIL", name + "/parasitics", "no annotation figures in the table")
            continue
        unannotated, open_drivers, loaded, partial = table["annotation"]
        text = ("%d drivers unannotated (%d of them drive nothing), %d partly annotated"
                % (unannotated, open_drivers, partial))
        if loaded > UNANNOTATED_LIMIT or partial > PARTIAL_LIMIT:
            first = " ".join(table["unannotated"][:5])
            verdict("FAIL", name + "/parasitics", "%s, limits %d and %d%s"
                    % (text, UNANNOTATED_LIMIT, PARTIAL_LIMIT, "; first with loads: " + first if first else ""))
        else:
            verdict("INFO", name + "/parasitics", "%s of %d cells" % (text, table["cells"]))

        # messages, of which a pattern that matches nothing drops a constraint,
        # unless the flat SDC took back the exception that it names
        taken_back = {exception["where"]: exception["state"] for exception in table["exception"]
                      if exception["state"].startswith("taken back")}
        for step, message in table["message"]:
            unmatched = step == "constraints" and re.search(UNMATCHED, message, re.I)
            line = re.search(r"(\S+) line (\d+)", message)
            where = "%s:%s" % (os.path.basename(line.group(1)), line.group(2)) if line else None
            if unmatched and where in taken_back:
                note(step, session, "%s (%s)" % (message, taken_back[where]))
            elif unmatched or re.search(r"error", message, re.I):
                verdict("FAIL", "%s/%s" % (name, step), message)
            else:
                note(step, session, message)

        # exceptions, each of which must match a path of the design
        for exception in table["exception"]:
            if exception["state"] == "timed" and exception["paths"] == "0":
                verdict("FAIL", name + "/exceptions", "%s at %s matches no path"
                        % (exception["command"], exception["where"]))
        timed = sum(exception["state"] == "timed" for exception in table["exception"])
        verdict("INFO", name + "/exceptions", "%d exceptions match paths, %d taken back for their flat form"
                % (timed, len(table["exception"]) - timed))

        # port budgets from the level's own registers
        for clock, pin in table["reference"]:
            own = table["own_reference"].get(clock)
            if BLOCKS[level] and (own is None or own["pin"] != pin):
                verdict("FAIL", name + "/budgets", "budgets on %s count from %s, not from a register of the level"
                        % (clock, pin))
            elif own:
                verdict("INFO", name + "/budgets",
                        "%s from %s at %.2f ps, mean %.2f ps over %d own registers (%.2f ps over all %d)"
                        % (clock, pin, own["arrival"], own["mean"], own["registers"], own["every_mean"],
                           own["every"]))
        for window, passed, check, part in table["multicycle"]:
            if part:
                figures.append((mode, corner, "%s mcp %s" % (check, passed), part))

        # slack
        for check in ("setup", "hold"):
            every = table[check].get("all")
            if every is None:
                verdict("FAIL", "%s/%s" % (name, check), "no endpoint timed")
                continue
            figures.append((mode, corner, check, every))
            for region in REGIONS:
                part = table[check].get(region)
                if part:
                    figures.append((mode, corner, check + " " + region, part))
            judged = [table[check][region] for region in JUDGED if table[check].get(region)]
            if not judged:
                verdict("FAIL", "%s/%s" % (name, check), "no endpoint timed in any region")
                continue
            worst = min(judged, key=lambda part: part["worst"])
            text = ("WNS %.2f ps, TNS %.2f ps, %d of %d endpoints failing, worst %s -> %s"
                    % (worst["worst"], sum(part["tns"] for part in judged),
                       sum(part["failing"] for part in judged), sum(part["endpoints"] for part in judged),
                       worst["start"], worst["end"]))
            verdict("FAIL" if worst["worst"] < 0 else "PASS", "%s/%s" % (name, check), text)

# A block rebuilt after the top leaves the top's layout on its older views.
netlists = [(path, date) for kind, path, date in inputs if kind == "netlist"]
if netlists:
    own, built = netlists[0]
    for kind, path, date in inputs:
        if kind in ("netlist", "block_spef") and path != own and date > built:
            verdict("FAIL", "flat/inputs", "%s of %s is newer than %s of %s" % (path, date, own, built))

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
print("Flat timing of %s, slack in ps, endpoints counted with their worst path" % level)
print("%-5s %-6s %-18s %9s %11s %8s %9s  %s" % ("mode", "corner", "check", "worst", "TNS", "failing",
                                                 "endpoints", "worst path"))
for mode, corner, check, part in figures:
    tns = "%.2f" % part["tns"] if "tns" in part else "-"
    print("%-5s %-6s %-18s %9.2f %11s %8d %9d  %s -> %s" % (mode, corner, check, part["worst"], tns,
                                                           part["failing"], part["endpoints"], part["start"],
                                                           part["end"]))
print()
for (kind, path, date), sessions in inputs.items():
    print("%-10s %s of %s UTC%s" % (kind, path, date, "" if len(sessions) == len(MODES) * len(CORNERS) else " (%s)" % ", ".join(sessions)))
print()

failed = 0
for kind, name, text in results:
    print("%-4s  %-28s %s" % (kind, name, text))
    failed += kind == "FAIL"
for (step, text), sessions in notes.items():
    print("NOTE  %-28s %s (%s)" % ("flat/" + step, text, ", ".join(sessions)))
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
# =============================================================================
# lane_model.py  Lane timing views against flat timing
# =============================================================================
"""Usage: lane_model.py TABLE_DIR"""

import fnmatch
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
MODELS = ["flat", "view"]
CHECKS = ["setup", "hold"]
BLOCKS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# Port groups of the lane, in the order of the port budgets. The clock pins
# carry the clocks and start or end no data path.
GROUPS = [("win", "win_*"), ("out", "out_*"), ("coef", "coef_*"), ("rep", "rep_*"), ("acc_tap", "acc_tap*"),
          ("acc_data", "acc_data*"), ("scan", "scan_*"), ("rst", "rst_*")]
CLOCK_PINS = "clk_*"

# A view may give a pin at most as much more slack than flat timing as the
# least slack that the top's sign-off leaves at any lane pin in that mode,
# corner and check (the margin at the boundary, read from the view sessions).
# Had the largest error of the view fallen on the pin with that least slack,
# the top would have passed on views and failed flat. A view that is too
# strict costs slack only, and is listed.


def group_of(port):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return None


def read_table(path):
    """One session's table from lane_model.tcl."""
    table = {"input": [], "missing": [], "block": [], "unlinked": [], "message": [], "pin": {}}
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
        elif kind == "block" and len(fields) == 3:
            table["block"].append(fields[1])
        elif kind == "unlinked" and len(fields) == 3:
            table["unlinked"].append(fields[1])
        elif kind == "message" and len(fields) == 3:
            table["message"].append(fields[2])
        elif kind == "pin" and len(fields) == 7:
            slacks = [None if field == "none" else float(field) for field in fields[4:6]]
            table["pin"][(fields[1], fields[2])] = {"direction": fields[3], "setup": slacks[0],
                                                    "hold": slacks[1], "loads": int(fields[6])}
        else:
            raise ValueError("%s: unparsed line '%s'" % (path, line))
    return table


def last_error(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return "no log"
    errors = [line for line in lines if re.search(r"error", line, re.I)]
    return (errors or lines or ["empty log"])[-1]


results = []


def verdict(kind, name, text):
    results.append((kind, name, text))


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
if len(sys.argv) != 2:
    sys.exit(__doc__)
table_dir = sys.argv[1]

tables = {}
inputs = {}
for mode in MODES:
    for corner in CORNERS:
        for model in MODELS:
            session = "%s_%s_%s" % (mode, corner, model)
            name = "lane-model/%s/%s/%s" % (mode, corner, model)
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
            if sorted(table["block"]) != BLOCKS or table["unlinked"]:
                verdict("FAIL", name, "lanes linked: %s, not linked: %s, expected %s"
                        % (" ".join(sorted(table["block"])) or "none", " ".join(table["unlinked"]) or "none",
                           " ".join(BLOCKS)))
                continue
            for kind, path, date in table["input"]:
                inputs.setdefault((kind, path, date), []).append(session)
            tables[(mode, corner, model)] = table

# The top's layout must stand on the lane that is timed, and each view must be
# written from it.
top = [(path, date) for kind, path, date in inputs if kind == "netlist" and len(inputs[(kind, path, date)]) == 8]
lane = [(path, date) for kind, path, date in inputs if kind in ("block_spef", "netlist")
        and len(inputs[(kind, path, date)]) < 8]
if len(top) == 1:
    for path, date in lane:
        if date > top[0][1]:
            verdict("FAIL", "lane-model/inputs", "%s of %s is newer than %s of %s" % (path, date, top[0][0], top[0][1]))
    for kind, path, date in inputs:
        if kind == "view" and any(date < built for _, built in lane):
            verdict("FAIL", "lane-model/inputs", "%s of %s is older than the lane's netlist or SPEF" % (path, date))
elif tables:
    verdict("FAIL", "lane-model/inputs", "the top's netlist is not the same in every session")

# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------
# The difference is the view's slack less the flat slack through the same pin,
# so a positive one is a view that is too kind.
differences = []
for mode in MODES:
    for corner in CORNERS:
        flat, view = tables.get((mode, corner, "flat")), tables.get((mode, corner, "view"))
        if not flat or not view:
            continue
        name = "lane-model/%s/%s" % (mode, corner)
        if set(flat["pin"]) != set(view["pin"]):
            verdict("FAIL", name, "the models have different pins: %s"
                    % " ".join(sorted("/".join(key) for key in set(flat["pin"]) ^ set(view["pin"])))[:200])
        for key in sorted(set(flat["pin"]) & set(view["pin"])):
            block, port = key
            if fnmatch.fnmatchcase(port, CLOCK_PINS):
                continue
            group = group_of(port)
            if group is None:
                verdict("FAIL", name, "%s/%s is in no port group" % key)
                continue
            for check in CHECKS:
                flat_slack, view_slack = flat["pin"][key][check], view["pin"][key][check]
                if flat_slack is None and view_slack is None:
                    continue
                if flat_slack is None or view_slack is None:
                    verdict("FAIL", "%s/%s" % (name, check), "%s/%s is timed only %s (slack %.2f ps)"
                            % (block, port, "flat" if view_slack is None else "on the view",
                               flat_slack if view_slack is None else view_slack))
                    continue
                differences.append({"mode": mode, "corner": corner, "check": check, "block": block, "port": port,
                                    "group": group, "flat": flat_slack, "view": view_slack,
                                    "difference": view_slack - flat_slack})


margins = {}
for (mode, corner, model), table in tables.items():
    if model != "view":
        continue
    for check in CHECKS:
        slacks = [pin[check] for (block, port), pin in table["pin"].items()
                  if pin[check] is not None and not fnmatch.fnmatchcase(port, CLOCK_PINS)]
        if slacks:
            margins[(mode, corner, check)] = min(slacks)


def largest(rows):
    """The row of largest difference in size, kind or strict."""
    return max(rows, key=lambda row: abs(row["difference"])) if rows else None


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
columns = [(mode, corner, check) for mode in MODES for corner in CORNERS for check in CHECKS]
labels = ["%s %s %s" % (mode, "SS" if corner == "slow" else "FF", check) for mode, corner, check in columns]
print("Lane views against flat timing: view slack less flat slack through each lane pin, in ps")
print("Largest difference in size of each port group (positive: the view is too kind)")
print("%-9s" % "group" + "".join("%17s" % label for label in labels) + "%9s" % "pins")
for group, _ in GROUPS + [("all", "*")]:
    rows = [row for row in differences if group in ("all", row["group"])]
    cells = []
    for mode, corner, check in columns:
        row = largest([row for row in rows if (row["mode"], row["corner"], row["check"]) == (mode, corner, check)])
        cells.append("%17s" % ("%+.2f" % row["difference"] if row else "-"))
    pins = len({(row["block"], row["port"]) for row in rows})
    print("%-9s" % group + "".join(cells) + "%9d" % pins)
print("%-9s" % "margin" + "".join("%17s" % ("%.2f" % margins[column] if column in margins else "-")
                                  for column in columns))
print()

print("Largest difference in size of each port group by lane, over both modes, corners and checks")
print("%-9s" % "group" + "".join("%11s" % block for block in BLOCKS) + "   largest at")
for group, _ in GROUPS + [("all", "*")]:
    rows = [row for row in differences if group in ("all", row["group"])]
    cells = []
    for block in BLOCKS:
        row = largest([row for row in rows if row["block"] == block])
        cells.append("%11s" % ("%+.2f" % row["difference"] if row else "-"))
    worst = largest(rows)
    where = ("%s/%s %s %s %s (flat %.2f, view %.2f)" % (worst["block"], worst["port"], worst["mode"],
                                                         worst["corner"], worst["check"], worst["flat"],
                                                         worst["view"]) if worst else "")
    print("%-9s" % group + "".join(cells) + "   " + where)
print()

for (kind, path, date), sessions in sorted(inputs.items()):
    print("%-10s %s of %s UTC (%d sessions)" % (kind, path, date, len(sessions)))
print()

# judgement
if not differences:
    verdict("FAIL", "lane-model", "no lane pin compared")
kind_rows = [row for row in differences
             if row["difference"] > margins.get((row["mode"], row["corner"], row["check"]), float("-inf"))]
for row in sorted(kind_rows, key=lambda row: -row["difference"])[:20]:
    verdict("FAIL", "lane-model/%s/%s/%s" % (row["mode"], row["corner"], row["check"]),
            "%s/%s: the view gives %.2f ps more slack than flat timing (flat %.2f, view %.2f), more than the "
            "least slack at a lane pin, %.2f ps" % (row["block"], row["port"], row["difference"], row["flat"],
                                                    row["view"], margins[(row["mode"], row["corner"], row["check"])]))
if len(kind_rows) > 20:
    verdict("FAIL", "lane-model", "%d more slacks over the margin" % (len(kind_rows) - 20))
if differences:
    kind = max(differences, key=lambda row: row["difference"])
    strict = min(differences, key=lambda row: row["difference"])
    verdict("INFO", "lane-model", "%d slacks compared on %d pins; the view is at most %.2f ps too kind (%s/%s %s %s "
            "%s) and at most %.2f ps too strict (%s/%s %s %s %s)"
            % (len(differences), len({(row["block"], row["port"]) for row in differences}),
               kind["difference"], kind["block"], kind["port"], kind["mode"], kind["corner"], kind["check"],
               -strict["difference"], strict["block"], strict["port"], strict["mode"], strict["corner"],
               strict["check"]))
    if not kind_rows:
        verdict("PASS", "lane-model", "every view error is within the least slack at a lane pin")

failed = 0
for kind, name, text in results:
    print("%-4s  %-30s %s" % (kind, name, text))
    failed += kind == "FAIL"
messages = {}
for (mode, corner, model), table in sorted(tables.items()):
    for message in table["message"]:
        messages.setdefault(message, []).append("%s_%s_%s" % (mode, corner, model))
for message, sessions in messages.items():
    print("NOTE  %-30s %s (%s)" % ("lane-model/constraints", message, ", ".join(sessions)))
sys.exit(1 if failed else 0)

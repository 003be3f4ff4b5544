#!/usr/bin/env python3
# =============================================================================
# clock_report.py  Insertion delay, skew and the cross-ratio report
# =============================================================================
"""Usage: clock_report.py [--extraction-limit PS] [--offset-limit PS] TABLE_DIR REPORT

--extraction-limit judges the top's clk_dac insertion at SS on sign-off's own
extraction (table timc_slow_signoff.tsv). --offset-limit judges the offsets
between the synchronous clocks at the lanes' flops, which are otherwise
given against the plan only."""

import os
import re
import sys

CLOCKS = ["clk_dac", "clk_half", "clk_qtr"]
CORNERS = ["slow", "fast"]
LANES = 4

# -----------------------------------------------------------------------------
# Limits in ps
# -----------------------------------------------------------------------------
INSERTION = {
    "lane": {"clk_dac": 595.0, "clk_half": 714.0, "clk_qtr": 714.0},
    "timc": {"clk_dac": 350.0, "clk_half": 420.0, "clk_qtr": 420.0},
}
SKEW = {"lane": 100.0, "timc": 80.0}
PLANNED_INTER_CLOCK = 40.0

# Drivers with loads but without parasitics, and drivers with part of them
UNANNOTATED_LIMIT = 0
PARTIAL_LIMIT = 0


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_table(path):
    """One corner's table from clock_arrivals.tcl."""
    table = {"domain": {}, "lanepin": {}, "group": [], "exception": [], "layout": None, "parasitics": None}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "end":
        raise ValueError("%s: incomplete, the session ended early" % path)
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "layout" and len(fields) == 3:
            table["layout"] = "%s of %s UTC" % (fields[1], fields[2])
        elif kind == "parasitics" and len(fields) == 2:
            table["parasitics"] = fields[1]
        elif kind == "domain" and len(fields) == 3 and fields[2] == "0":
            table["domain"][fields[1]] = None
        elif kind == "domain" and len(fields) == 8:
            count = int(fields[2])
            late_min, late_max, late_mean, early_min, early_max = (float(value) for value in fields[3:])
            table["domain"][fields[1]] = {"count": count, "min": late_min, "max": late_max,
                                          "mean": late_mean, "early_min": early_min}
        elif kind == "lanepin" and len(fields) == 4:
            instance, pin = fields[1].split("/")
            table["lanepin"][(instance, pin)] = float(fields[2])
        elif kind == "group" and len(fields) in (5, 7):
            table["group"].append(fields[1:])
        elif kind == "exception" and len(fields) in (4, 6):
            table["exception"].append(fields[1:])
        else:
            raise ValueError("%s: unparsed line '%s'" % (path, line))
    return table


def read_annotation(path):
    """The annotation table beside a corner's table: counts and the drivers with loads."""
    annotation = {"counts": None, "unannotated": []}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "end":
        raise ValueError("%s: incomplete, the session ended early" % path)
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "annotation" and fields[1:] == ["estimated"]:
            annotation["counts"] = "estimated"
        elif fields[0] == "annotation" and len(fields) == 5 and all(field.isdigit() for field in fields[1:]):
            annotation["counts"] = [int(field) for field in fields[1:]]
        elif fields[0] == "unannotated" and len(fields) == 2:
            annotation["unannotated"].append(fields[1])
        else:
            raise ValueError("%s: unparsed line '%s'" % (path, line))
    if annotation["counts"] is None:
        raise ValueError("%s: no annotation figures" % path)
    return annotation


def exception_text(path, number):
    """The exception's command and the comment block above it."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    command = lines[number - 1].strip()
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    comment = []
    while index >= 0 and lines[index].lstrip().startswith("#") and not re.match(r"#\s*-{10,}", lines[index].strip()):
        comment.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    return command, " ".join(comment)


results = []


def judge(name, figure, limit, text):
    results.append(("PASS" if figure <= limit else "FAIL", name,
                    "%s %.1f ps limit %.0f ps" % (text, figure, limit)))


def fail(name, text):
    results.append(("FAIL", name, text))


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
arguments = sys.argv[1:]
limits = {"--extraction-limit": None, "--offset-limit": None}
while arguments and arguments[0] in limits:
    try:
        limits[arguments[0]] = float(arguments[1])
    except (IndexError, ValueError):
        sys.exit(__doc__)
    arguments = arguments[2:]
if len(arguments) != 2:
    sys.exit(__doc__)
table_dir, report_path = arguments
extraction_limit, offset_limit = limits["--extraction-limit"], limits["--offset-limit"]

tables = {}
for level in ("lane", "timc"):
    for corner in CORNERS:
        path = os.path.join(table_dir, "%s_%s.tsv" % (level, corner))
        try:
            tables[(level, corner)] = read_table(path)
            tables[(level, corner)]["annotation"] = read_annotation(path.replace(".tsv", "_annotation.tsv"))
        except (OSError, ValueError) as error:
            tables.pop((level, corner), None)
            fail("clocks/%s/%s" % (level, corner), "cannot read: %s" % error)

report = []
report.append("Cross-ratio report of clk_dac, clk_half and clk_qtr")
report.append("")
report.append("Arrivals are rising edges at the registers' clock pins, counted from the")
report.append("level's clock port with the SDC's 5% late derate. Skew is the spread of")
report.append("those arrivals within a domain. Slack is the sign-off's to judge and is")
report.append("given here only to show that each group of paths exists.")

# -----------------------------------------------------------------------------
# Own flops of each level
# -----------------------------------------------------------------------------
for (level, corner), table in sorted(tables.items()):
    report.append("")
    report.append("%s, %s corner, %s" % (level, corner, table["layout"]))
    report.append("  parasitics %s" % table["parasitics"])
    name = "clocks/%s/%s/parasitics" % (level, corner)
    annotation = table["annotation"]
    if annotation["counts"] == "estimated":
        results.append(("INFO", name, "estimated from the placement, no SPEF to hold"))
    else:
        unannotated, unloaded, loaded, partial = annotation["counts"]
        text = ("%d drivers unannotated, %d of them without loads, %d partly annotated"
                % (unannotated, unloaded, partial))
        report.append("  %s" % text)
        if loaded > UNANNOTATED_LIMIT or partial > PARTIAL_LIMIT:
            first = " ".join(annotation["unannotated"][:5])
            fail(name, "%s; %d with loads, limits %d and %d%s" % (text, loaded, UNANNOTATED_LIMIT, PARTIAL_LIMIT,
                                                                 "; first: " + first if first else ""))
        else:
            results.append(("PASS", name, text))
    report.append("  %-9s %6s %9s %9s %9s %9s" % ("clock", "flops", "min ps", "mean ps", "max ps", "skew ps"))
    for clock in CLOCKS:
        name = "clocks/%s/%s/%s" % (level, corner, clock)
        domain = table["domain"].get(clock)
        if domain is None:
            fail(name, "no flops found on this clock")
            continue
        skew = domain["max"] - domain["min"]
        report.append("  %-9s %6d %9.1f %9.1f %9.1f %9.1f" % (clock, domain["count"], domain["min"],
                                                              domain["mean"], domain["max"], skew))
        where = "from the lane's own port" if level == "lane" else "at the top's flops"
        judge(name + "/insertion", domain["max"], INSERTION[level][clock], "insertion %s" % where)
        judge(name + "/skew", skew, SKEW[level], "skew")

# -----------------------------------------------------------------------------
# Each lane from the top's clock port
# -----------------------------------------------------------------------------
# The top's arrival at each lane's clock pin is added to the lane's own
# arrivals, so the figures hold for the top's tree as placed and the lane's
# as routed.
for corner in CORNERS:
    top, lane = tables.get(("timc", corner)), tables.get(("lane", corner))
    if not top or not lane:
        fail("clocks/lanes/%s" % corner, "needs both levels' tables")
        continue
    report.append("")
    report.append("Lane flops from the top's clk_dac port, %s corner" % corner)
    report.append("  %-7s %-9s %9s %9s %9s" % ("lane", "clock", "pin ps", "min ps", "max ps"))
    offsets = []
    for number in range(LANES):
        instance = "u_lane%d" % number
        means = {}
        for clock in CLOCKS:
            name = "clocks/%s/%s/%s/insertion" % (instance, corner, clock)
            pin = top["lanepin"].get((instance, clock))
            inside = lane["domain"].get(clock)
            if pin is None or inside is None:
                fail(name, "no arrival at %s/%s or no lane flops" % (instance, clock))
                continue
            report.append("  %-7s %-9s %9.1f %9.1f %9.1f" % (instance, clock, pin, pin + inside["min"],
                                                             pin + inside["max"]))
            judge(name, pin + inside["max"], INSERTION["lane"][clock], "insertion from the top's port")
            means[clock] = pin + inside["mean"]
        if len(means) == len(CLOCKS):
            offsets.append((instance, means["clk_half"] - means["clk_dac"], means["clk_qtr"] - means["clk_dac"],
                            means["clk_qtr"] - means["clk_half"]))
    report.append("")
    report.append("Inter-clock skew at lane flops, mean arrival against mean arrival, %s corner" % corner)
    report.append("  %-7s %14s %14s %15s" % ("lane", "half-dac ps", "qtr-dac ps", "qtr-half ps"))
    for instance, half_dac, qtr_dac, qtr_half in offsets:
        report.append("  %-7s %14.1f %14.1f %15.1f" % (instance, half_dac, qtr_dac, qtr_half))
        worst = max(abs(half_dac), abs(qtr_dac), abs(qtr_half))
        name = "clocks/%s/%s/inter_clock" % (instance, corner)
        if offset_limit is None:
            results.append(("INFO", name, "largest offset between the synchronous clocks %.1f ps "
                            "(planned under %.0f ps)" % (worst, PLANNED_INTER_CLOCK)))
        else:
            judge(name, worst, offset_limit, "largest offset between the synchronous clocks")
    if offset_limit is not None and len(offsets) != LANES:
        fail("clocks/lanes/%s/inter_clock" % corner, "offsets of %d lanes of %d" % (len(offsets), LANES))

# -----------------------------------------------------------------------------
# Top's clk_dac on sign-off's extraction
# -----------------------------------------------------------------------------
if extraction_limit is not None:
    name = "clocks/timc/slow/clk_dac/insertion_signoff_rc"
    path = os.path.join(table_dir, "timc_slow_signoff.tsv")
    try:
        extracted = read_table(path)
        annotation = read_annotation(path.replace(".tsv", "_annotation.tsv"))
    except (OSError, ValueError) as error:
        extracted = None
        fail(name, "cannot read: %s" % error)
    if extracted:
        report.append("")
        report.append("timc, slow corner, %s" % extracted["layout"])
        report.append("  parasitics %s" % extracted["parasitics"])
        counts = annotation["counts"]
        if counts == "estimated" or counts[2] > UNANNOTATED_LIMIT or counts[3] > PARTIAL_LIMIT:
            fail(name, "sign-off's extraction leaves drivers with loads unannotated (%s)" % (counts,))
        domain = extracted["domain"].get("clk_dac")
        flow = tables.get(("timc", "slow"), {}).get("domain", {}).get("clk_dac")
        if domain is None:
            fail(name, "no flops found on clk_dac")
        else:
            report.append("  clk_dac   %6d %9.1f %9.1f %9.1f %9.1f" % (domain["count"], domain["min"], domain["mean"],
                                                                    domain["max"], domain["max"] - domain["min"]))
            against = ", %.2f ps on the router's" % flow["max"] if flow else ""
            results.append(("PASS" if domain["max"] <= extraction_limit else "FAIL", name,
                            "insertion at the top's flops on sign-off's extraction %.2f ps limit %.0f ps%s"
                            % (domain["max"], extraction_limit, against)))

# -----------------------------------------------------------------------------
# Paths and exceptions between the synchronous clocks
# -----------------------------------------------------------------------------
for (level, corner), table in sorted(tables.items()):
    report.append("")
    report.append("Path groups of the %s, %s corner" % (level, corner))
    report.append("  %-9s %-9s %-5s %10s  %s" % ("from", "to", "check", "slack ps", "worst path"))
    for fields in table["group"]:
        source, target, delay = fields[:3]
        check = "setup" if delay == "max" else "hold"
        if fields[3] == "none":
            report.append("  %-9s %-9s %-5s %10s  no paths" % (source, target, check, "-"))
        else:
            report.append("  %-9s %-9s %-5s %10.1f  %s -> %s" % (source, target, check, float(fields[3]),
                                                                 fields[4], fields[5]))
    report.append("")
    report.append("Exceptions of the %s between the synchronous clocks, %s corner" % (level, corner))
    listed = 0
    for fields in table["exception"]:
        path, number = fields[0], int(fields[1])
        if len(fields) == 3 or fields[2] not in CLOCKS or fields[3] not in CLOCKS:
            continue
        command, reason = exception_text(path, number)
        if not reason:
            fail("clocks/%s/%s/exception" % (level, corner), "%s:%d has no comment" % (path, number))
        report.append("  %s -> %s, %s endpoints, %s:%d" % (fields[2], fields[3], fields[4], path, number))
        report.append("    %s" % command)
        report.append("    Reason: %s" % reason)
        listed += 1
    if listed == 0:
        report.append("  none")

with open(report_path, "w") as handle:
    handle.write("\n".join(report) + "\n")

failed = 0
for verdict, name, text in results:
    print("%-4s  %-40s %s" % (verdict, name, text))
    failed += verdict == "FAIL"
print("report in %s" % report_path)
sys.exit(1 if failed else 0)

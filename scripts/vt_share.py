#!/usr/bin/env python3
# =============================================================================
# vt_share.py  Threshold share and leakage before and after recovery
# =============================================================================
"""Usage: vt_share.py [options] LANE_BEFORE LANE_AFTER TOP_BEFORE TOP_AFTER"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
POWER_UNITS = {"fW": 1e-9, "pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
TRANSITIONS = [(old, new) for old in FLAVOURS for new in FLAVOURS if old != new]
LISTED_ERRORS = 20

STANDARD_CELL = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
def read_def(path):
    """Design name and components of a DEF: name -> (master, placement)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not design:
        raise InputError("%s: no DESIGN statement" % path)
    if not section:
        raise InputError("%s: no COMPONENTS section" % path)

    declared = int(section.group(1))
    statements = [part for part in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if part.strip()]
    if len(statements) != declared:
        raise InputError("%s: %d components declared, %d read" % (path, declared, len(statements)))

    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[1] in (";", "+"):
            raise InputError("%s: unparsed component: %s" % (path, " ".join(words)[:80]))
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        placement = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None
        if words[0] in components:
            raise InputError("%s: component %s given twice" % (path, words[0]))
        components[words[0]] = (words[1], placement)
    return design.group(1), components


def flavour(master):
    """Threshold of a standard cell, else None."""
    match = STANDARD_CELL.match(master)
    return match.group(2) if match else None


def counted(master):
    return flavour(master) is not None and not PHYSICAL_ONLY.match(master)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def find_libraries(lib_dir, corner):
    paths = []
    for family in FAMILIES:
        for kind in FLAVOURS:
            pattern = "asap7sc7p5t_%s_%sVT_%s_nldm_*.lib" % (family, kind, corner)
            found = sorted(glob.glob(os.path.join(lib_dir, pattern)) + glob.glob(os.path.join(lib_dir, pattern + ".gz")))
            if len(found) != 1:
                raise InputError("%d Liberty files match %s in %s" % (len(found), pattern, lib_dir))
            paths.append(found[0])
    return paths


def read_liberty(path, corner):
    """Leakage of each cell in uW, or None where the file gives none."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror or error))

    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([fmunp]?W)\s*\"?\s*;", text, re.M)
    if not library:
        raise InputError("%s: no library group" % path)
    if not unit:
        raise InputError("%s: no leakage_power_unit" % path)
    if "_%s_" % corner not in library.group(1):
        raise InputError("%s: library %s is not at %s" % (path, library.group(1), corner))
    scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]

    # The kit gives each state once for each supply pin, VSS at zero, and once
    # more without a condition. Values are summed by state and then averaged,
    # so the supply pins and the unconditional groups are not counted as states.
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M))
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        states = {}
        for group in re.finditer(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
            value = re.search(r"\bvalue\s*:\s*\"?\s*([-+\d.eE]+)", group.group(1))
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group.group(1))
            if not value:
                raise InputError("%s: leakage_power of %s without a value" % (path, start.group(1)))
            if when:
                state = " ".join(when.group(1).split())
                states[state] = states.get(state, 0.0) + float(value.group(1))
        if states:
            leakage = sum(states.values()) / len(states)
        else:
            total = re.search(r"\bcell_leakage_power\s*:\s*\"?\s*([-+\d.eE]+)", body)
            leakage = float(total.group(1)) if total else None
        cells[start.group(1)] = None if leakage is None else leakage * scale
    if not cells:
        raise InputError("%s: no cells" % path)
    return cells


def read_corner(paths, corner):
    cells = {}
    for path in paths:
        for name, leakage in read_liberty(path, corner).items():
            if name in cells:
                raise InputError("%s: cell %s is given by another %s file as well" % (path, name, corner))
            cells[name] = leakage
    return cells


# -----------------------------------------------------------------------------
# Figures of a layout
# -----------------------------------------------------------------------------
def new_figures():
    return {"cells": dict.fromkeys(FLAVOURS, 0),
            "leakage": {corner: dict.fromkeys(FLAVOURS, 0.0) for corner in CORNERS},
            "changes": dict.fromkeys(TRANSITIONS, 0)}


def layout_figures(path, components, leakage):
    figures = new_figures()
    unknown = collections.Counter()
    unplaced = 0
    for master, placement in components.values():
        if not counted(master):
            continue
        if placement is None:
            unplaced += 1
            continue
        kind = flavour(master)
        figures["cells"][kind] += 1
        for corner in CORNERS:
            value = leakage[corner].get(master)
            if value is None:
                unknown[(master, corner)] += 1
            else:
                figures["leakage"][corner][kind] += value
    if unplaced:
        raise InputError("%s: %d standard cells unplaced" % (path, unplaced))
    if unknown:
        masters = sorted(set(master for master, corner in unknown))
        listed = ", ".join("%s at %s (%d %s)" % (master, corner, count, "cell" if count == 1 else "cells")
                           for (master, corner), count in sorted(unknown.items())[:LISTED_ERRORS])
        raise InputError("%s: no leakage figure in the Liberty files (%d %s): %s"
                         % (path, len(masters), "master" if len(masters) == 1 else "masters", listed))
    if sum(figures["cells"].values()) == 0:
        raise InputError("%s: no standard cells" % path)
    return figures


def add_figures(total, part, times=1):
    for kind in FLAVOURS:
        total["cells"][kind] += times * part["cells"][kind]
        for corner in CORNERS:
            total["leakage"][corner][kind] += times * part["leakage"][corner][kind]
    for change in TRANSITIONS:
        total["changes"][change] += times * part["changes"][change]


# -----------------------------------------------------------------------------
# Before against after
# -----------------------------------------------------------------------------
def base_name(master):
    match = STANDARD_CELL.match(master)
    return match.group(1) if match else master


def compare(level, before, after, figures):
    """Counts threshold swaps into figures, and returns the errors."""
    errors = []
    physical = 0

    # A cell that is missing on one side and found on the other at the same
    # place with the same base cell is reported as renamed.
    removed = {name: before[name] for name in before if name not in after}
    added = {name: after[name] for name in after if name not in before}
    places = {}
    for name, (master, placement) in added.items():
        if placement is not None:
            places.setdefault((placement, base_name(master)), []).append(name)
    for name, (master, placement) in sorted(removed.items()):
        twins = places.get((placement, base_name(master))) if placement is not None else None
        if twins:
            twin = twins.pop(0)
            del added[twin]
            errors.append("%s: instance %s renamed to %s" % (level, name, twin))
        else:
            errors.append("%s: instance %s (%s) removed" % (level, name, master))
    for name, (master, placement) in sorted(added.items()):
        errors.append("%s: instance %s (%s) added" % (level, name, master))

    for name in sorted(before.keys() & after.keys()):
        old, new = before[name][0], after[name][0]
        if old == new:
            continue
        if flavour(old) is None or flavour(new) is None or base_name(old) != base_name(new):
            errors.append("%s: instance %s changed from %s to %s" % (level, name, old, new))
        elif counted(old):
            figures["changes"][(flavour(old), flavour(new))] += 1
        else:
            physical += 1
    return errors, physical


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def percent(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def table_rows(rows):
    lines = []
    for (level, side, path, figures), before in rows:
        cells = sum(figures["cells"].values())
        total = {corner: sum(figures["leakage"][corner].values()) for corner in CORNERS}
        power = []
        for corner in CORNERS:
            text = "%.1f" % total[corner]
            if before is not None:
                reference = sum(before["leakage"][corner].values())
                text += " (%+.1f %%)" % percent(total[corner] - reference, reference)
            power.append(text)
        changed = "%d" % sum(figures["changes"].values()) if before is not None else ""
        lines.append([level, side, "%d" % cells]
                     + ["%.1f" % percent(figures["cells"][kind], cells) for kind in FLAVOURS]
                     + [changed] + power
                     + ["%.1f" % percent(figures["leakage"]["SS"]["SL"], total["SS"])])
    return lines


def write_table(handle, run, rows, lanes, lane_name, top_name, transitions, physical, errors):
    header = ["Level", "Layout", "Cells", "RVT %", "LVT %", "SLVT %", "Masters changed",
              "Leakage TT (uW)", "Leakage SS (uW)", "SLVT part of SS %"]
    handle.write("Placed standard cells%s by threshold, with their leakage from the kit's Liberty files "
                 "(each cell at the mean of its leakage states). Filler, tap and decap cells are not "
                 "counted, and the design is the top with %d lanes.\n\n"
                 % (" of run %s" % run if run else "", lanes))
    handle.write(".. list-table::\n   :header-rows: 1\n\n")
    for line in [header] + table_rows(rows):
        handle.write("   * - %s\n" % line[0])
        for field in line[1:]:
            handle.write("     - %s\n" % field if field else "     -\n")
    handle.write("\n")
    for level in (lane_name, top_name):
        swaps = ", ".join("%s to %s %d" % (FLAVOUR_NAMES[old], FLAVOUR_NAMES[new], count)
                          for (old, new), count in transitions[level].items() if count)
        handle.write("%s: %s.%s\n" % (level, swaps or "no master changed",
                                      " %d filler, tap or decap masters changed as well." % physical[level]
                                      if physical[level] else ""))
    handle.write("\nLayouts read:\n\n")
    for (level, side, path, figures), before in rows:
        if path:
            handle.write("- %s %s: ``%s``\n" % (level, side, path))
    if errors:
        handle.write("\nThe layouts before and after differ in more than the thresholds of cells (%d %s), so "
                     "the counts of changed masters are not complete:\n\n::\n\n"
                     % (len(errors), "error" if len(errors) == 1 else "errors"))
        for error in errors[:LISTED_ERRORS]:
            handle.write("    %s\n" % error)
        if len(errors) > LISTED_ERRORS:
            handle.write("    ... and %d more\n" % (len(errors) - LISTED_ERRORS))


def write_tsv(path, run, rows):
    columns = (["run", "level", "layout", "def", "cells"]
               + [FLAVOUR_NAMES[kind].lower() for kind in FLAVOURS]
               + ["%s_pct" % FLAVOUR_NAMES[kind].lower() for kind in FLAVOURS]
               + ["changed"]
               + ["changed_%s_%s" % (FLAVOUR_NAMES[old].lower(), FLAVOUR_NAMES[new].lower())
                  for old, new in TRANSITIONS]
               + ["leakage_%s_uw" % corner.lower() for corner in CORNERS]
               + ["leakage_%s_%s_uw" % (corner.lower(), FLAVOUR_NAMES[kind].lower())
                  for corner in CORNERS for kind in FLAVOURS])
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for (level, side, def_path, figures), before in rows:
            cells = sum(figures["cells"].values())
            fields = ([run or "", level, side, def_path or "", cells]
                      + [figures["cells"][kind] for kind in FLAVOURS]
                      + ["%.3f" % percent(figures["cells"][kind], cells) for kind in FLAVOURS]
                      + [sum(figures["changes"].values()) if before is not None else ""]
                      + [figures["changes"][change] if before is not None else "" for change in TRANSITIONS]
                      + ["%.3f" % sum(figures["leakage"][corner].values()) for corner in CORNERS]
                      + ["%.3f" % figures["leakage"][corner][kind] for corner in CORNERS for kind in FLAVOURS])
            handle.write("\t".join(str(field) for field in fields) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Threshold share and standard-cell leakage of a lane "
                                     "and a top, before and after a change of cell masters.")
    parser.add_argument("lane_before")
    parser.add_argument("lane_after")
    parser.add_argument("top_before")
    parser.add_argument("top_after")
    parser.add_argument("--names", nargs=2, default=["lane", "top"], metavar=("LANE", "TOP"),
                        help="level names in the table")
    parser.add_argument("--run", help="the run that made the layouts, named in the table")
    parser.add_argument("--table", help="file for the reStructuredText table (default standard output)")
    parser.add_argument("--tsv", help="file for the figures, tab-separated")
    parser.add_argument("--lib-dir", help="folder of the kit's NLDM Liberty files "
                        "(default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--tt-libs", nargs="+", metavar="LIB", help="the TT Liberty files, instead of a search")
    parser.add_argument("--ss-libs", nargs="+", metavar="LIB", help="the SS Liberty files, instead of a search")
    options = parser.parse_args()
    lane_name, top_name = options.names

    try:
        libraries = {"TT": options.tt_libs, "SS": options.ss_libs}
        if not all(libraries.values()):
            lib_dir = options.lib_dir
            if not lib_dir:
                if not os.environ.get("FLOW_HOME"):
                    raise InputError("no --lib-dir given and FLOW_HOME not set")
                lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
            for corner in CORNERS:
                libraries[corner] = libraries[corner] or find_libraries(lib_dir, corner)
        leakage = {corner: read_corner(libraries[corner], corner) for corner in CORNERS}

        layouts = {}
        for level, side, path in ((lane_name, "before", options.lane_before), (lane_name, "after", options.lane_after),
                                  (top_name, "before", options.top_before), (top_name, "after", options.top_after)):
            design, components = read_def(path)
            layouts[(level, side)] = (path, design, components, layout_figures(path, components, leakage))
    except InputError as error:
        sys.exit("vt_share.py: %s" % error)

    # Both lane layouts must be the same design, and the top must place it.
    lane_design = layouts[(lane_name, "before")][1]
    if layouts[(lane_name, "after")][1] != lane_design:
        sys.exit("vt_share.py: the lane layouts are of designs %s and %s"
                 % (lane_design, layouts[(lane_name, "after")][1]))
    lanes = {}
    for side in ("before", "after"):
        path, design, components = layouts[(top_name, side)][:3]
        lanes[side] = sorted(name for name, (master, placement) in components.items() if master == lane_design)
        if not lanes[side]:
            sys.exit("vt_share.py: %s places no %s" % (path, lane_design))

    errors = []
    physical = {}
    transitions = {}
    for level in (lane_name, top_name):
        before = layouts[(level, "before")][2]
        after = layouts[(level, "after")]
        found, physical[level] = compare(level, before, after[2], after[3])
        transitions[level] = after[3]["changes"]
        errors += found

    rows = []
    design_figures = {}
    for side in ("before", "after"):
        whole = new_figures()
        add_figures(whole, layouts[(top_name, side)][3])
        add_figures(whole, layouts[(lane_name, side)][3], len(lanes[side]))
        design_figures[side] = whole
    for level in (lane_name, top_name):
        before = layouts[(level, "before")]
        after = layouts[(level, "after")]
        rows.append(((level, "before", before[0], before[3]), None))
        rows.append(((level, "after", after[0], after[3]), before[3]))
    rows.append((("design", "before", None, design_figures["before"]), None))
    rows.append((("design", "after", None, design_figures["after"]), design_figures["before"]))

    if options.table:
        with open(options.table, "w") as handle:
            write_table(handle, options.run, rows, len(lanes["before"]), lane_name, top_name, transitions, physical,
                        errors)
    else:
        write_table(sys.stdout, options.run, rows, len(lanes["before"]), lane_name, top_name, transitions, physical,
                    errors)
    if options.tsv:
        write_tsv(options.tsv, options.run, rows)

    for error in errors[:LISTED_ERRORS]:
        print("ERROR  %s" % error, file=sys.stderr)
    if len(errors) > LISTED_ERRORS:
        print("ERROR  ... and %d more" % (len(errors) - LISTED_ERRORS), file=sys.stderr)
    if errors:
        print("FAIL  %d %s between the layouts before and after"
              % (len(errors), "error" if len(errors) == 1 else "errors"), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

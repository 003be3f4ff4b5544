#!/usr/bin/env python3
# =============================================================================
# muted_power.py  Muted against full-load standard-cell power
# =============================================================================
"""Usage: muted_power.py config [--corner SS|TT|FF] [--before] LEVEL OUT_DIR
       muted_power.py judge [--period-ps PS] [--suffix SUFFIX] OUT_DIR LANE_LEVEL TOP_LEVEL
       muted_power.py table [--period-ps PS] OUT_DIR LANE_LEVEL TOP_LEVEL TABLE CORNER...

--period-ps fails a run whose testbench ran clk_dac at another period.
--corner sets the corner of the power check, and --before takes each level's
layout from before the leakage recovery (build/LEVEL in place of
build/LEVEL/recovered). Either names the copies LEVEL_WINDOW[_before]_corner
(the suffix that judge then takes), and fails if a file that a copy names is
missing. table reads the sets written with --before and without it at each
CORNER, and writes the figures of both layouts as reStructuredText."""

import csv
import json
import os
import re
import sys
import tomllib

LIMIT_PCT = 15.0
LANES = 4

# Each window is a run of the testbench between two of its printed figures.
WINDOWS = {
    "workload": ("test=workload", "workload_start_ns", "workload_end_ns"),
    "mute":     ("test=mute", "mute_start_ns", "mute_end_ns"),
}


# -----------------------------------------------------------------------------
# Sign-off configurations
# -----------------------------------------------------------------------------
# The sign-off configuration admits one workload and one window, and an
# included file's setting can't be changed, so each window gets a copy of the
# level's configuration with its own workload lines.
def write_configs(level, out_dir):
    source = os.path.join("signoff", "%s.toml" % level)
    with open(source) as handle:
        lines = handle.read().split("\n")
    section = None
    kept = []
    for line in lines:
        header = re.match(r"^\s*\[\[?([\w.]+)\]\]?\s*$", line)
        if header:
            section = header.group(1)
        if section == "power" and re.match(r"^\s*(workload|from_ns|to_ns)\s*=", line):
            continue
        kept.append(line)
    if not any(re.match(r"^\s*\[power\]\s*$", line) for line in kept):
        kept.append("[power]")
    for window, (workload, start, end) in WINDOWS.items():
        text = []
        for line in kept:
            text.append(line)
            if re.match(r"^\s*\[power\]\s*$", line):
                text.append('workload = "%s"' % workload)
                text.append('from_ns  = "%s"' % start)
                text.append('to_ns    = "%s"' % end)
        path = os.path.join(out_dir, "%s_%s.toml" % (level, window))
        with open(path, "w") as handle:
            handle.write("# Written by scripts/muted_power.py from %s\n" % source)
            handle.write("\n".join(text))
        print(path)


CORNERS = ("SS", "TT", "FF")

# Keys of a sign-off configuration whose strings are files in the project
FILE_KEYS = {"include", "design", "files", "start", "sdc", "patch", "model", "lef", "gds", "lib", "extra_lib",
             "odb", "synth", "def", "spef", "rcx", "needs"}


def suffix(corner, before):
    return ("_before" if before else "") + "_" + corner.lower()


def named_files(value, key=None):
    if isinstance(value, dict):
        for name, item in value.items():
            yield from named_files(item, key if key in FILE_KEYS else name)
    elif isinstance(value, list):
        for item in value:
            yield from named_files(item, key)
    elif isinstance(value, str) and key in FILE_KEYS:
        yield value


def check_copy(text, before):
    """Files that a copy names and that are missing, with any left in a recovered folder."""
    named = sorted(set(named_files(tomllib.loads(text))))
    problems = ["%s is missing" % name for name in named if not os.path.exists(name)]
    if before:
        problems += ["%s is a recovered file" % name for name in named if "/recovered/" in name]
    return problems


# The copies for a corner or for the layout before recovery are checked as a
# whole before any is written, so that a set never mixes old and new copies.
def write_set_configs(level, out_dir, corner, before):
    source = os.path.join("signoff", "%s.toml" % level)
    with open(source) as handle:
        lines = handle.read().split("\n")
    if before:
        lines = [re.sub(r"\b(build/[\w.-]+)/recovered/", r"\1/", line) for line in lines]
    section = None
    kept = []
    for line in lines:
        header = re.match(r"^\s*\[\[?([\w.]+)\]\]?\s*$", line)
        if header:
            section = header.group(1)
        if section == "power" and re.match(r"^\s*(workload|from_ns|to_ns|corner)\s*=", line):
            continue
        kept.append(line)
    if not any(re.match(r"^\s*\[power\]\s*$", line) for line in kept):
        kept.append("[power]")
    note = "# Written by scripts/muted_power.py from %s, at %s%s\n" % (
        source, corner, ", on the layout before leakage recovery" if before else "")
    copies = {}
    for window, (workload, start, end) in WINDOWS.items():
        text = []
        for line in kept:
            text.append(line)
            if re.match(r"^\s*\[power\]\s*$", line):
                text.append('workload = "%s"' % workload)
                text.append('from_ns  = "%s"' % start)
                text.append('to_ns    = "%s"' % end)
                text.append('corner   = "%s"' % corner)
        path = os.path.join(out_dir, "%s_%s%s.toml" % (level, window, suffix(corner, before)))
        copies[path] = note + "\n".join(text)
    problems = []
    for path, text in copies.items():
        try:
            problems += ["%s: %s" % (path, problem) for problem in check_copy(text, before)]
        except tomllib.TOMLDecodeError as error:
            problems.append("%s: %s" % (path, error))
    if problems:
        raise ValueError("\n      ".join(problems))
    for path, text in copies.items():
        with open(path, "w") as handle:
            handle.write(text)
        print(path)


# -----------------------------------------------------------------------------
# Judgement of both runs
# -----------------------------------------------------------------------------
def cell_power(path):
    """Standard-cell power of one run's report, in mW."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check:
        raise ValueError("%s: no power check" % path)
    if check.get("status") != "pass":
        failing = [item["text"] for item in check.get("items", []) if item.get("status") != "pass"]
        raise ValueError("%s: the power check ended %s (%s)" % (path, check.get("status"), "; ".join(failing)))
    figures = {name: value["value"] if isinstance(value, dict) else value
               for name, value in check.get("figures", {}).items()}
    if "power_mw" not in figures:
        raise ValueError("%s: no power_mw" % path)
    macros = figures.get("macro_power_mw", 0.0) + figures.get("pad_power_mw", 0.0)
    period = None
    for item in check.get("items", []):
        found = re.search(r"runs clk_dac at ([0-9.]+) ns", item.get("text", ""))
        if item.get("name") == "period/clk_dac" and found:
            period = float(found.group(1))
    return figures["power_mw"] - macros, figures.get("workload_ns"), report.get("inputs", {}), period


# The limit binds the whole design. A level's own ratio is given beside it.
def verdict(name, muted, full, note, judged):
    if full <= 0:
        print("FAIL  %s  full-load power of %.3f mW" % (name, full))
        return 1
    ratio = 100.0 * muted / full
    passed = ratio <= LIMIT_PCT
    label = ("PASS" if passed else "FAIL") if judged else "INFO"
    print("%s  %s  muted %.4f mW of full %.4f mW is %.1f%% limit %.0f%%  %s"
          % (label, name, muted, full, ratio, LIMIT_PCT, note))
    return 0 if passed or not judged else 1


def judge(out_dir, lane, top, period_ps, run_suffix=""):
    failed = 0
    powers = {}
    for level in (lane, top):
        name = "power/%s" % level
        try:
            full, full_ns, full_inputs, full_period = cell_power(
                os.path.join(out_dir, "%s_workload%s" % (level, run_suffix), "report.json"))
            muted, muted_ns, muted_inputs, muted_period = cell_power(
                os.path.join(out_dir, "%s_mute%s" % (level, run_suffix), "report.json"))
        except (OSError, ValueError) as error:
            print("FAIL  %s  cannot read: %s" % (name, error))
            failed += 1
            continue
        if period_ps is not None:
            wrong = [value for value in (full_period, muted_period)
                     if value is None or abs(1000.0 * value - period_ps) > 1e-3 * period_ps]
            if wrong:
                print("FAIL  %s  the testbench ran clk_dac at %s ns, not at %g ns"
                      % (name, " and ".join("no stated period" if value is None else "%g" % value
                                            for value in (full_period, muted_period)), period_ps / 1000.0))
                failed += 1
                continue
        changed = sorted(path for path in set(full_inputs) | set(muted_inputs)
                         if full_inputs.get(path) != muted_inputs.get(path))
        if changed or not full_inputs:
            print("FAIL  %s  the two runs read different inputs: %s" % (name, " ".join(changed) or "none listed"))
            failed += 1
            continue
        powers[level] = (muted, full, full_inputs)
        failed += verdict(name, muted, full, "(windows of %s and %s ns)"
                          % (round(muted_ns, 3) if muted_ns else muted_ns, round(full_ns, 3) if full_ns else full_ns),
                          False)

    # The lane's runs give the power of lane 0 alone, which stands for each
    # of the four. The top's runs count the lanes as macros, at their own
    # level's figure, so they are left out of the top's cell power above.
    if lane in powers and top in powers:
        lane_inputs, top_inputs = powers[lane][2], powers[top][2]
        changed = sorted(path for path in set(lane_inputs) & set(top_inputs)
                         if lane_inputs[path] != top_inputs[path])
        if changed:
            print("FAIL  power/design  the levels' runs read different files: %s" % " ".join(changed))
            return 1
        muted = powers[top][0] + LANES * powers[lane][0]
        full = powers[top][1] + LANES * powers[lane][1]
        failed += verdict("power/design", muted, full, "(the top and four times lane 0)", True)
    else:
        print("FAIL  power/design  needs both levels")
        failed += 1
    return 1 if failed else 0


# -----------------------------------------------------------------------------
# Sets before and after leakage recovery
# -----------------------------------------------------------------------------
LAYOUTS = (("release 1.3", True), ("recovered", False))


def run_figures(out_dir, run, period_ps):
    """Cell power, leakage and corner of one run, in mW."""
    path = os.path.join(out_dir, run, "report.json")
    power, _, inputs, period = cell_power(path)
    if period_ps is not None and (period is None or abs(1000.0 * period - period_ps) > 1e-3 * period_ps):
        raise ValueError("the testbench ran clk_dac at %s, not at %g ns"
                         % ("no stated period" if period is None else "%g ns" % period, period_ps / 1000.0))
    with open(path) as handle:
        check = json.load(handle)["checks"]["power"]
    leakage = check.get("figures", {}).get("leakage_power_mw")
    if leakage is None:
        raise ValueError("%s: no leakage_power_mw" % path)
    leakage = leakage["value"] if isinstance(leakage, dict) else leakage
    corner = None
    for item in check.get("items", []):
        found = re.search(r"\bcorner (\w+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            corner = found.group(1)

    # Macros by the names in the run's own configuration
    with open(os.path.join(out_dir, run + ".toml"), "rb") as handle:
        macros = {entry["name"] for entry in tomllib.load(handle).get("macro", [])}
    instances = os.path.join(out_dir, run, "power", "instances.tsv")
    total_w = macro_w = 0.0
    with open(instances, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                value = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                raise ValueError("%s: unreadable row %s" % (instances, row))
            total_w += value
            if row["cell"] in macros:
                macro_w += value
    if abs(1000.0 * total_w - leakage) > 1e-6 + 1e-3 * abs(leakage):
        raise ValueError("the instances leak %.6f mW, the report %.6f mW" % (1000.0 * total_w, leakage))
    return {"power": power, "leakage": leakage - 1000.0 * macro_w, "macro_leakage": 1000.0 * macro_w,
            "corner": corner, "inputs": inputs}


def read_set(out_dir, lane, top, corner, before, period_ps):
    """Figures of one set by level and window, or the failures that stop it."""
    figures, problems = {}, []
    for level in (lane, top):
        for window in WINDOWS:
            run = "%s_%s%s" % (level, window, suffix(corner, before))
            try:
                found = run_figures(out_dir, run, period_ps)
            except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
                problems.append("%s  %s" % (run, error))
                continue
            recovered = [path for path in found["inputs"] if "/recovered/" in path]
            if found["corner"] != corner:
                problems.append("%s  ran at corner %s, not %s" % (run, found["corner"], corner))
            elif before and recovered:
                problems.append("%s  read recovered files: %s" % (run, " ".join(sorted(recovered))))
            elif not before and not recovered:
                problems.append("%s  read no recovered file" % run)
            else:
                figures[level, window] = found
    for level in (lane, top):
        pair = [figures.get((level, window), {}).get("inputs") for window in WINDOWS]
        if None not in pair and pair[0] != pair[1]:
            problems.append("%s  the two windows read different inputs" % level)
    if (lane, "workload") in figures and (top, "workload") in figures:
        lane_inputs, top_inputs = figures[lane, "workload"]["inputs"], figures[top, "workload"]["inputs"]
        changed = sorted(path for path in set(lane_inputs) & set(top_inputs) if lane_inputs[path] != top_inputs[path])
        if changed:
            problems.append("the levels' runs read different files: %s" % " ".join(changed))
    return figures, problems


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def table(out_dir, lane, top, path, corners, period_ps):
    power_rows, leakage_rows, missing = [], [], []
    for label, before in LAYOUTS:
        for corner in corners:
            figures, problems = read_set(out_dir, lane, top, corner, before, period_ps)
            if problems:
                missing += ["%s at %s: %s" % (label, corner, problem) for problem in problems]
                continue
            design = {window: figures[top, window]["power"] + LANES * figures[lane, window]["power"]
                      for window in WINDOWS}
            ratio = 100.0 * design["mute"] / design["workload"] if design["workload"] > 0 else float("nan")
            power_rows.append([label, corner, "%.4f" % design["workload"], "%.4f" % design["mute"],
                               "%.1f" % ratio])
            for window, name in (("workload", "full load"), ("mute", "muted")):
                lane_leakage = figures[lane, window]["leakage"]
                top_leakage = figures[top, window]["leakage"]
                leakage_rows.append([label, corner, name, "%.5f" % lane_leakage, "%.5f" % top_leakage,
                                     "%.5f" % (top_leakage + LANES * lane_leakage),
                                     "%.5f" % figures[top, window]["macro_leakage"]])

    lines = [".. Written by scripts/muted_power.py table from the runs in %s" % out_dir, "",
             "Power before and after leakage recovery",
             "=======================================", "",
             "The figures come from sign-off's power check on %s and %s in the windows workload (full load) "
             "and mute, run on release 1.3's layout and on the recovered one at %s. The runs are the folders "
             "in %s, named after the level, the window and the set (``%s_mute%s`` for release 1.3 "
             "at %s). The design is the top and four times the lane."
             % (lane, top, " and ".join(corners), out_dir, lane, suffix(corners[-1], True), corners[-1]), ""]
    lines += ["1 Standard-cell power", "---------------------", "",
              "The design's standard-cell power is given below in mW, without the macros. The muted ratio "
              "is held to %.0f %% by the specification." % LIMIT_PCT, ""]
    lines += rst_table(["Layout", "Corner", "Full load", "Muted", "Ratio (%)"], power_rows) if power_rows \
        else ["No set could be read."]
    lines += ["", "2 Leakage", "---------", "",
              "The leakage of the standard cells (leakage_power_mw) is given below in mW. The top's runs give "
              "the lane instances no leakage of their own and the SRAM macros that of their Liberty views. "
              "The latter is taken out of the top's figure and shown in the last column, and the design "
              "counts the lane's own run four times.", ""]
    lines += rst_table(["Layout", "Corner", "Window", lane, top, "Design", "Top's macros"], leakage_rows) \
        if leakage_rows else ["No set could be read."]
    if missing:
        lines += ["", "3 Runs not read", "---------------", "",
                  "The sets below are left out of the tables because these runs failed or could not be read.", ""]
        lines += ["- %s" % problem for problem in missing]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for problem in missing:
        print("FAIL  power/%s" % problem)
    return 1 if missing else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def parse(arguments, valued, flags):
    """Options and positional arguments, or None for an unknown option."""
    options, positional = {}, []
    index = 0
    while index < len(arguments):
        argument = arguments[index]
        if argument in valued and index + 1 < len(arguments):
            options[argument] = arguments[index + 1]
            index += 2
        elif argument in flags:
            options[argument] = True
            index += 1
        elif argument.startswith("--"):
            return None, None
        else:
            positional.append(argument)
            index += 1
    return options, positional


def period_option(options):
    try:
        return float(options["--period-ps"]) if "--period-ps" in options else None
    except ValueError:
        sys.exit(__doc__)


command = sys.argv[1] if len(sys.argv) > 1 else None
if command == "config":
    options, positional = parse(sys.argv[2:], {"--corner"}, {"--before"})
    if options is None or len(positional) != 2:
        sys.exit(__doc__)
    corner = options.get("--corner", "TT" if "--before" in options else None)
    try:
        if corner is None:
            write_configs(*positional)
        elif corner.upper() in CORNERS:
            write_set_configs(*positional, corner.upper(), "--before" in options)
        else:
            sys.exit(__doc__)
    except (OSError, ValueError) as error:
        sys.exit("FAIL  %s" % error)
elif command == "judge":
    options, positional = parse(sys.argv[2:], {"--period-ps", "--suffix"}, set())
    if options is None or len(positional) != 3:
        sys.exit(__doc__)
    sys.exit(judge(*positional, period_option(options), options.get("--suffix", "")))
elif command == "table":
    options, positional = parse(sys.argv[2:], {"--period-ps"}, set())
    if options is None or len(positional) < 5 or any(corner.upper() not in CORNERS for corner in positional[4:]):
        sys.exit(__doc__)
    sys.exit(table(*positional[:4], [corner.upper() for corner in positional[4:]], period_option(options)))
else:
    sys.exit(__doc__)

#!/usr/bin/env python3
# =============================================================================
# muted_power.py  Muted against full-load standard-cell power
# =============================================================================
"""Usage: muted_power.py config LEVEL OUT_DIR
       muted_power.py judge [--period-ps PS] OUT_DIR LANE_LEVEL TOP_LEVEL

--period-ps fails a run whose testbench ran clk_dac at another period."""

import json
import os
import re
import sys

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


def judge(out_dir, lane, top, period_ps):
    failed = 0
    powers = {}
    for level in (lane, top):
        name = "power/%s" % level
        try:
            full, full_ns, full_inputs, full_period = cell_power(os.path.join(out_dir, "%s_workload" % level,
                                                                              "report.json"))
            muted, muted_ns, muted_inputs, muted_period = cell_power(os.path.join(out_dir, "%s_mute" % level,
                                                                                  "report.json"))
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


if len(sys.argv) == 4 and sys.argv[1] == "config":
    try:
        write_configs(sys.argv[2], sys.argv[3])
    except OSError as error:
        sys.exit("FAIL  %s" % error)
elif len(sys.argv) in (5, 7) and sys.argv[1] == "judge" and (len(sys.argv) == 5 or sys.argv[2] == "--period-ps"):
    try:
        period = float(sys.argv[3]) if len(sys.argv) == 7 else None
    except ValueError:
        sys.exit(__doc__)
    sys.exit(judge(*sys.argv[-3:], period))
else:
    sys.exit(__doc__)

#!/usr/bin/env python3
# =============================================================================
# slvt_share.py  SLVT share of placed standard cells
# =============================================================================
"""Usage: slvt_share.py LANE_DEF TOP_DEF"""

import re
import sys

LIMIT_PCT = 28.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------
def count_cells(path):
    """Standard cells of a DEF by threshold flavour, and the masters of the rest."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s: no COMPONENTS section" % path)
    declared = int(section.group(1))
    statements = [part for part in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if part.strip()]
    if len(statements) != declared:
        raise ValueError("%s: %d components declared, %d read" % (path, declared, len(statements)))

    flavours = {"R": 0, "L": 0, "SL": 0}
    others = {}
    unplaced = 0
    for statement in statements:
        words = statement.split()
        master = words[1]
        kind = STANDARD_CELL.search(master)
        if not kind:
            others[master] = others.get(master, 0) + 1
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        if not re.search(r"\+\s+(PLACED|FIXED)\b", statement):
            unplaced += 1
            continue
        flavours[kind.group(1)] += 1
    return flavours, others, unplaced


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SL"] / total if total else float("nan")


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
if len(sys.argv) != 3:
    sys.exit(__doc__)
lane_def, top_def = sys.argv[1], sys.argv[2]

results = []
counts = {}
for level, path in (("lane", lane_def), ("timc", top_def)):
    try:
        flavours, others, unplaced = count_cells(path)
    except (OSError, ValueError, IndexError) as error:
        results.append((level, False, "cannot read: %s" % error))
        continue
    if unplaced:
        results.append((level, False, "%d standard cells unplaced in %s" % (unplaced, path)))
        continue
    if sum(flavours.values()) == 0:
        results.append((level, False, "no standard cells in %s" % path))
        continue
    counts[level] = (flavours, others)
    figure = share(flavours)
    results.append((level, figure <= LIMIT_PCT,
                    "%5.2f%% SLVT (%d of %d cells, %d LVT) limit %.0f%%  %s"
                    % (figure, flavours["SL"], sum(flavours.values()), flavours["L"], LIMIT_PCT, path)))

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
# The top's DEF holds each lane as one macro instance, so the lane's own
# count is added once for every instance.
if "lane" in counts and "timc" in counts:
    lanes = counts["timc"][1].get("timc_lane", 0)
    if lanes == 0:
        results.append(("design", False, "no timc_lane instance in %s" % top_def))
    else:
        whole = {kind: counts["timc"][0][kind] + lanes * counts["lane"][0][kind] for kind in ("R", "L", "SL")}
        figure = share(whole)
        results.append(("design", figure <= LIMIT_PCT,
                        "%5.2f%% SLVT (%d of %d cells, %d lanes and the top) limit %.0f%%"
                        % (figure, whole["SL"], sum(whole.values()), lanes, LIMIT_PCT)))
else:
    results.append(("design", False, "needs both levels"))

failed = 0
for level, passed, text in results:
    print("%s  slvt/%-7s %s" % ("PASS" if passed else "FAIL", level, text))
    failed += not passed
sys.exit(1 if failed else 0)

#!/usr/bin/env python3
# =============================================================================
# eco_frozen.py  The ECO level's [frozen] table, from the netlist patch
# =============================================================================
"""Usage: eco_frozen.py START.v PATCH.json OUT.toml

Writes the [frozen] table of the ECO level: the routed 1.0 top as its start,
and under except each new register (a sink added to a frozen clock tree) and
each start cell that the patch removed, with the pins that the removed cell
fed, directly or through other removed cells, which the patch rewired."""

import json
import re
import sys
from collections import defaultdict

if len(sys.argv) != 4:
    sys.exit(__doc__)
start_path, patch_path, out_path = sys.argv[1:]

# -----------------------------------------------------------------------------
# Start netlist: loads of every net
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

text = open(start_path).read()
outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
driven = defaultdict(list)
loads = defaultdict(list)
instances = 0
for master, name, body in INSTANCE.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\").strip()
    instances += 1
    for pin, net in PIN.findall(body):
        net = net.strip().lstrip("\\")
        (driven if pin in outputs else loads)[net].append((name, pin))
if not instances:
    sys.exit("FAIL  %s: no instances read" % start_path)

outputs_of = defaultdict(list)
for net, drivers in driven.items():
    for name, _ in drivers:
        outputs_of[name].append(net)

patch = json.load(open(patch_path))
removed = set(patch["cells_removed_names"])
missing = sorted(name for name in removed if name not in outputs_of)
if missing:
    sys.exit("FAIL  removed cells not in %s: %s" % (start_path, " ".join(missing[:10])))


def fed_pins(cell):
    """Pins outside the removed cells that the cell reached in the start."""
    seen, stack, pins = {cell}, [cell], set()
    while stack:
        for net in outputs_of[stack.pop()]:
            for name, pin in loads[net]:
                if name in removed:
                    if name not in seen:
                        seen.add(name)
                        stack.append(name)
                else:
                    pins.add("%s/%s" % (name, pin))
    return sorted(pins)


def register(pin):
    return re.sub(r"\$_[A-Za-z0-9_]*_/", "/", pin)


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
lines = ["# Written by scripts/eco_frozen.py from the netlist patch (%s); do not edit." % patch_path,
         "# The ECO keeps the routed 1.0 top's outline, pins and their order, the",
         "# place of every start cell and the clock trees. The new registers join",
         "# the clock trees as sinks, and the patch removes the start gates that fed",
         "# only the old cones of the changed registers, enables and outputs.",
         "[frozen]",
         'start  = "build/timc/final.def"',
         'keep   = ["outline", "pins", "pin_order", "placement", "clock_tree"]',
         'reason = "release 1.1 functional ECO: new registers on the frozen clock trees, and start gates left without a load by the netlist patch"',
         "except = ["]
# A bus register's bits share one pattern, since brackets would read as sets.
patterns = defaultdict(set)
for name in sorted(patch["new_registers"]):
    patterns[re.sub(r"\[\d+\]", "*", name)].add(patch["new_registers"][name]["clock_root"])
for pattern, roots in sorted(patterns.items()):
    lines.append('  "%s",  # new register, a sink added to the tree of %s' % (pattern, " and ".join(sorted(roots))))
for name in sorted(removed, key=lambda n: (len(n), n)):
    pins = [register(pin) for pin in fed_pins(name)]
    why = ", ".join(pins[:3]) + (" and %d more" % (len(pins) - 3) if len(pins) > 3 else "")
    lines.append('  "%s",  # removed: its loads were only %s, which the patch feeds anew' % (name, why or "none"))
lines.append("]")
with open(out_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("%s: %d new registers, %d removed cells" % (out_path, len(patch["new_registers"]), len(removed)))

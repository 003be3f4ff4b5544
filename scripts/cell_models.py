#!/usr/bin/env python3
# =============================================================================
# cell_models.py  Kit cell models for every threshold flavour
# =============================================================================
"""Usage: cell_models.py OUT"""

import glob
import os
import re
import sys

# The kit ships models of the RVT cells alone, and repeats its latch
# primitives in every file. Each primitive is kept once, and each module is
# written again under its LVT and SLVT names, whose function is the same.
MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
MODEL_FILES = "asap7sc7p5t_*_RVT_*.v"

if len(sys.argv) != 2:
    sys.exit(__doc__)
paths = sorted(glob.glob(os.path.join(MODEL_DIR, MODEL_FILES)))
if not paths:
    sys.exit("FAIL  no cell models in %s" % MODEL_DIR)

primitives = {}
modules = []
for path in paths:
    with open(path) as handle:
        text = handle.read()
    for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(found.group(1), found.group(0))
    for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules.append((found.group(1), found.group(0)))

with open(sys.argv[1], "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    for name, text in modules:
        for flavour in ("R", "L", "SL"):
            out.write(text.replace("%s_ASAP7_75t_R" % name, "%s_ASAP7_75t_%s" % (name, flavour), 1) + "\n\n")
print("%d primitives and %d cells from %d files" % (len(primitives), 3 * len(modules), len(paths)))

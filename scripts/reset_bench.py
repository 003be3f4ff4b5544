#!/usr/bin/env python3
# =============================================================================
# reset_bench.py  Four-state reset testbench and its judgement
# =============================================================================
"""Usage: reset_bench.py bench TOP RTL OUT_DIR
       reset_bench.py judge TOP LOG"""

import re
import sys

# -----------------------------------------------------------------------------
# Outputs judged after reset
# -----------------------------------------------------------------------------
# Each output must be known in every clk_dac cycle after the release; those
# named as zero must also be zero while no input is valid.
JUDGED = {
    "timc": {"known": ["dac_frame", "ring_out_valid"], "zero": ["dac_data"]},
    "timc_lane": {"known": ["out_valid"], "zero": []},
}

RESET_NS = 200
RUN_NS = 2000
PERIODS_NS = {"clk_obs": 2.0, "clk_ring": 10.0}


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+%s\b(.*?)\);" % top, text, re.S)
    if not header:
        raise ValueError("no module %s in %s" % (top, path))
    ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header.group(1))
    if not ports:
        raise ValueError("no ports read from %s" % path)
    return [(direction, width, name) for direction, width, name in ports]


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def write_bench(top, rtl, out_dir):
    ports = read_ports(rtl, top)
    names = [name for direction, width, name in ports]
    judged = JUDGED[top]
    for name in judged["known"] + judged["zero"]:
        if name not in names:
            raise ValueError("%s has no output %s" % (top, name))

    lines = ["`timescale 1ns/1ps", "module reset_bench;", "  import timc_pkg::*;", ""]
    for direction, width, name in ports:
        lines.append("  logic %s %s;" % (width or "", name))
    lines += ["", "  %s dut (" % top, ",\n".join("    .%s(%s)" % (name, name) for name in names), "  );", ""]

    # The divided clocks are bits of one count, so that their rising edges
    # fall on those of clk_dac.
    lines += ["  int count = 0;", "  always #0.5 count++;"]
    for name, bit in (("clk_dac", 0), ("clk_half", 1), ("clk_qtr", 2)):
        if name in names:
            lines.append("  assign %s = ~count[%d];" % (name, bit))
    for name, period in PERIODS_NS.items():
        if name in names:
            lines += ["  initial %s = 0;" % name, "  always #%g %s = ~%s;" % (period / 2, name, name)]
    lines.append("")

    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and not name.startswith("clk_"):
            lines.append("    %s = '0;" % name)
    lines.append("    #%d;" % RESET_NS)
    for direction, width, name in ports:
        if direction == "input" and re.match(r"rst_\w*_n$", name):
            lines.append("    %s = 1'b1;" % name)
    lines += ["    #%d;" % RUN_NS, "    report();", "    $display(\"RESET DONE\");", "    $finish;", "  end", ""]

    # Outputs are sampled at each falling edge of clk_dac after the release.
    lines += ["  int cycles = 0;"]
    for name in judged["known"] + judged["zero"]:
        lines += ["  int unknown_%s = 0;" % name]
    for name in judged["zero"]:
        lines += ["  int nonzero_%s = 0;" % name]
    lines += ["", "  always @(negedge clk_dac) begin", "    if ($time > %d) begin" % RESET_NS, "      cycles++;"]
    for name in judged["known"] + judged["zero"]:
        lines.append("      if ($isunknown(%s)) unknown_%s++;" % (name, name))
    for name in judged["zero"]:
        lines.append("      if (!$isunknown(%s) && %s != '0) nonzero_%s++;" % (name, name, name))
    lines += ["    end", "  end", ""]

    lines.append("  task automatic report();")
    for name in judged["known"]:
        lines.append("    $display(\"RESET %s cycles %%0d unknown %%0d nonzero 0\", cycles, unknown_%s);" % (name, name))
    for name in judged["zero"]:
        lines.append("    $display(\"RESET %s cycles %%0d unknown %%0d nonzero %%0d\", cycles, unknown_%s, nonzero_%s);"
                     % (name, name, name))
    lines += ["  endtask", "", "endmodule"]
    with open("%s/reset_bench.sv" % out_dir, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Judgement of the simulation
# -----------------------------------------------------------------------------
def judge(top, log):
    with open(log) as handle:
        text = handle.read()
    found = {match.group(1): [int(value) for value in match.groups()[1:]]
             for match in re.finditer(r"^RESET (\w+) cycles (\d+) unknown (\d+) nonzero (\d+)", text, re.M)}
    failed = 0
    expected_cycles = int(RUN_NS / 1.0) - 1
    for name in JUDGED[top]["known"] + JUDGED[top]["zero"]:
        if name not in found:
            print("FAIL  reset/%s/%s  no result in %s" % (top, name, log))
            failed += 1
            continue
        cycles, unknown, nonzero = found[name]
        passed = cycles >= expected_cycles and unknown == 0 and nonzero == 0
        rule = "unknown or nonzero" if name in JUDGED[top]["zero"] else "unknown"
        print("%s  reset/%s/%s  %d cycles after release, %d %s (limit 0)"
              % ("PASS" if passed else "FAIL", top, name, cycles, unknown + nonzero, rule))
        failed += not passed
    if not re.search(r"^RESET DONE", text, re.M):
        print("FAIL  reset/%s  the simulation did not finish (%s)" % (top, log))
        failed += 1
    return 1 if failed else 0


if len(sys.argv) == 5 and sys.argv[1] == "bench" and sys.argv[2] in JUDGED:
    try:
        write_bench(sys.argv[2], sys.argv[3], sys.argv[4])
    except (OSError, ValueError) as error:
        sys.exit("FAIL  %s" % error)
elif len(sys.argv) == 4 and sys.argv[1] == "judge" and sys.argv[2] in JUDGED:
    try:
        sys.exit(judge(sys.argv[2], sys.argv[3]))
    except OSError as error:
        sys.exit("FAIL  %s" % error)
else:
    sys.exit(__doc__)

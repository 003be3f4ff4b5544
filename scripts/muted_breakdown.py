#!/usr/bin/env python3
# =============================================================================
# muted_breakdown.py  Top's muted power by clock branch and register
# =============================================================================
"""Usage: muted_breakdown.py NETLIST MUTE_TSV WORKLOAD_TSV [--gate NAME=REGEX ...] [OUT]"""

import collections
import csv
import re
import sys

# Drivers of the clock branches, by instance of the layout netlist
SOURCES = [
    ("u_clocks.u_dac_mux.",                  "clk_dac",  "root, ahead of the gates"),
    ("u_clocks.u_dac_gate.",                 "clk_dac",  "free"),
    ("u_clocks.u_half_gate.",                "clk_half", "free"),
    ("u_clocks.u_qtr_gate.",                 "clk_qtr",  "free"),
    ("u_clocks.u_obs_mux.",                  "clk_obs",  "free"),
    ("u_clocks.u_ring_mux.",                 "clk_ring", "free"),
    ("u_distributor.u_history_gate.",        "clk_dac",  "history gate"),
    ("u_output.u_output_gate.",              "clk_dac",  "output gate"),
    ("u_capture.u_replay_gate.",             "clk_half", "replay gate"),
    ("u_capture.u_control_gate.",            "clk_half", "control gate"),
    ("u_capture.u_obs_capture.u_data_gate.", "clk_obs",  "data gate"),
    ("u_engine.u_gate.",                     "clk_qtr",  "engine gate"),
    ("u_regs.u_register_gate.",              "clk_qtr",  "register gate"),
]

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "clk_dac", "clk_half", "clk_qtr"}
CLOCK_PORTS = {"clk_dac", "clk_obs", "clk_ring", "scan_clk"}
MUX = re.compile(r"^u_clocks\.u_\w+_mux\.u_cell$")
BUFFER = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
STANDARD = re.compile(r"_ASAP7_75t_")


# -----------------------------------------------------------------------------
# Layout netlist
# -----------------------------------------------------------------------------
def read_netlist(path):
    """Cell and single-net pin connections of every instance."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(([^(){}]*?)\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {p: n.strip() for p, n in pin.findall(pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise ValueError("%s: no instances" % path)
    return instances


def drivers(instances):
    table = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                table[net] = name
    return table


def branch_of(name):
    for prefix, clock, branch in SOURCES:
        if name.startswith(prefix):
            return clock, branch
    return None


def trace_clocks(instances):
    """Clock branch of every register and clock buffer of the top."""
    driven_by = drivers(instances)
    register_branch = {}
    buffer_branch = {}
    buffer_sinks = collections.defaultdict(list)
    unknown = []
    for name, (cell, pins) in instances.items():
        mux = MUX.match(name)
        if not (REGISTER.match(cell) or cell.startswith("ICG") or mux or not STANDARD.search(cell)):
            continue
        for pin, net in pins.items():
            if pin not in (("A1", "B1") if mux else CLOCK_PINS):
                continue
            chain = []
            source = driven_by.get(net)
            if source and BUFFER.match(instances[source][0]):
                buffer_sinks[source].append(name)
            while source and BUFFER.match(instances[source][0]):
                chain.append(source)
                net = instances[source][1].get("A")
                source = driven_by.get(net)
            if source:
                found = branch_of(source)
            else:
                found = (net, "port, ahead of the mux") if net in CLOCK_PORTS else None
            if found is None:
                unknown.append("%s/%s from %s" % (name, pin, source or net))
                continue
            for buffer in chain:
                buffer_branch[buffer] = found
            if REGISTER.match(cell):
                register_branch[name] = found
    return register_branch, buffer_branch, buffer_sinks, unknown


# -----------------------------------------------------------------------------
# Power tables
# -----------------------------------------------------------------------------
def read_power(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["total_w"]),
                                      float(row["leakage_w"]))
    if not table:
        raise ValueError("%s: no rows" % path)
    return table


# Register groups drop the bit and generate indices of the RTL signal.
def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    unit = name.split(".")[0] if "." in name else "(top)"
    return unit, name


def breakdown(netlist, mute_path, load_path):
    instances = read_netlist(netlist)
    register_branch, buffer_branch, buffer_sinks, unknown = trace_clocks(instances)
    mute = read_power(mute_path)
    load = read_power(load_path)

    missing = [name for name in mute if STANDARD.search(mute[name][0]) and name not in load]
    if missing:
        raise ValueError("%d instances only in the mute table, first %s" % (len(missing), missing[0]))

    clock = collections.defaultdict(lambda: [0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    logic = collections.defaultdict(lambda: [0, 0.0, 0.0])
    total_mute = total_load = 0.0
    for name, (cell, internal, power, _) in mute.items():
        if not STANDARD.search(cell) or power == 0.0 and load[name][2] == 0.0:
            continue
        full = load[name][2]
        total_mute += power
        total_load += full
        if name in buffer_branch or cell.startswith("ICG") or MUX.match(name):
            key = buffer_branch.get(name) or branch_of(name) or ("?", "gate cell")
            entry = clock[key]
        elif name in register_branch:
            clock_name, branch = register_branch[name]
            unit, group = register_group(name)
            entry = registers[(clock_name, branch, unit, group)]
            entry[3] += internal
        else:
            entry = logic[re.sub(r"_ASAP7_75t_\w+$", "", cell)]
        entry[0] += 1
        entry[1] += power
        entry[2] += full
    return clock, registers, logic, total_mute, total_load, unknown, (mute, load, register_branch, buffer_sinks)


# -----------------------------------------------------------------------------
# Estimate of a new gate
# -----------------------------------------------------------------------------
# Registers matched by the pattern leave the free branch. They keep only
# leakage, and each leaf buffer loses the share of its power that their
# clock pins make up among its sinks. The new gate cell costs the mean of
# the existing gate cells. Applied to the workload table, this assumes the
# gate stays closed there as well, so it is an upper bound.
def gate_estimate(pattern, tables, mute):
    _, _, register_branch, buffer_sinks = tables
    matcher = re.compile(pattern)
    moved = [name for name in register_branch
             if matcher.search(name) and register_branch[name][1] == "free"]
    if not moved:
        raise ValueError("no free-running register matches %s" % pattern)
    moved_set = set(moved)
    registers_w = sum(mute[name][2] - mute[name][3] for name in moved if name in mute)
    buffers_w = 0.0
    whole = 0
    for buffer, sinks in buffer_sinks.items():
        share = sum(1 for sink in sinks if sink in moved_set) / float(len(sinks))
        if share > 0.0 and buffer in mute:
            buffers_w += share * mute[buffer][2]
            whole += share == 1.0
    gate_cells = [mute[name][2] for name in mute if mute[name][0].startswith("ICG")]
    gate_w = sum(gate_cells) / len(gate_cells) if gate_cells else 0.0
    return len(moved), registers_w, buffers_w, whole, gate_w


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def report(args, gates, out):
    clock, registers, logic, total_mute, total_load, unknown, tables = breakdown(*args)
    mw = 1e3
    out.write("# Generated by scripts/muted_breakdown.py from %s\n" % " ".join(args))
    out.write("top standard cells  muted %.4f mW  full load %.4f mW  %.1f %%\n"
              % (total_mute * mw, total_load * mw, 100.0 * total_mute / total_load))
    for item in unknown:
        out.write("UNTRACED  %s\n" % item)

    out.write("\n== clock tree (buffers and gate cells) ==\n")
    out.write("%-9s %-26s %6s %10s %10s\n" % ("clock", "branch", "cells", "muted_mW", "load_mW"))
    for (clock_name, branch), (count, muted, full) in sorted(clock.items(), key=lambda item: -item[1][1]):
        out.write("%-9s %-26s %6d %10.4f %10.4f\n" % (clock_name, branch, count, muted * mw, full * mw))

    out.write("\n== registers by branch ==\n")
    by_branch = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for (clock_name, branch, unit, group), (count, muted, full, internal) in registers.items():
        entry = by_branch[(clock_name, branch)]
        entry[0] += count
        entry[1] += muted
        entry[2] += full
    out.write("%-9s %-26s %6s %10s %10s\n" % ("clock", "branch", "flops", "muted_mW", "load_mW"))
    for (clock_name, branch), (count, muted, full) in sorted(by_branch.items(), key=lambda item: -item[1][1]):
        out.write("%-9s %-26s %6d %10.4f %10.4f\n" % (clock_name, branch, count, muted * mw, full * mw))

    out.write("\n== registers by group ==\n")
    out.write("%-9s %-14s %-52s %6s %10s %10s %10s\n"
              % ("clock", "branch", "group", "flops", "muted_mW", "internal", "load_mW"))
    for (clock_name, branch, unit, group), (count, muted, full, internal) in sorted(
            registers.items(), key=lambda item: -item[1][1]):
        out.write("%-9s %-14s %-52s %6d %10.4f %10.4f %10.4f\n"
                  % (clock_name, branch[:14], group, count, muted * mw, internal * mw, full * mw))

    # Synthesis flattens the logic, so it is grouped by cell rather than unit.
    out.write("\n== other logic by cell ==\n")
    out.write("%-20s %6s %10s %10s\n" % ("cell", "cells", "muted_mW", "load_mW"))
    rest = [0, 0.0, 0.0]
    for position, (cell, (count, muted, full)) in enumerate(
            sorted(logic.items(), key=lambda item: -item[1][1])):
        if position < 8:
            out.write("%-20s %6d %10.4f %10.4f\n" % (cell, count, muted * mw, full * mw))
        else:
            rest = [rest[0] + count, rest[1] + muted, rest[2] + full]
    out.write("%-20s %6d %10.4f %10.4f\n" % ("others", rest[0], rest[1] * mw, rest[2] * mw))
    total = [sum(values[index] for values in logic.values()) for index in range(3)]
    out.write("%-20s %6d %10.4f %10.4f\n" % ("all", total[0], total[1] * mw, total[2] * mw))

    if gates:
        saved = {}
        for window, table in (("mute", tables[0]), ("workload", tables[1])):
            out.write("\n== estimate of new gates, %s window ==\n" % window)
            out.write("%-10s %6s %12s %12s %8s %10s %10s\n"
                      % ("gate", "flops", "registers_mW", "buffers_mW", "leaves", "gate_mW", "saving_mW"))
            saved[window] = 0.0
            for name, pattern in gates:
                count, registers_w, buffers_w, whole, gate_w = gate_estimate(pattern, tables, table)
                saving = registers_w + buffers_w - gate_w
                saved[window] += saving
                out.write("%-10s %6d %12.4f %12.4f %8d %10.4f %10.4f\n"
                          % (name, count, registers_w * mw, buffers_w * mw, whole, gate_w * mw, saving * mw))
        muted = total_mute - saved["mute"]
        full = total_load - saved["workload"]
        out.write("\ntop standard cells after the new gates, estimate  muted %.4f mW  full load %.4f mW  %.1f %%\n"
                  % (muted * mw, full * mw, 100.0 * muted / full))
    return 1 if unknown else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    gates = []
    while "--gate" in arguments:
        index = arguments.index("--gate")
        name, _, pattern = arguments[index + 1].partition("=") if index + 1 < len(arguments) else ("", "", "")
        if not pattern:
            sys.exit(__doc__)
        gates.append((name, pattern))
        del arguments[index:index + 2]
    if len(arguments) not in (3, 4):
        sys.exit(__doc__)
    try:
        if len(arguments) == 4:
            with open(arguments[3], "w") as handle:
                status = report(arguments[:3], gates, handle)
        else:
            status = report(arguments[:3], gates, sys.stdout)
    except (OSError, ValueError, KeyError) as error:
        sys.exit("FAIL  %s" % error)
    sys.exit(status)

#!/usr/bin/env python3
# =============================================================================
# scan_chains.py  Scan chains of a netlist and their shift testbench
# =============================================================================
"""Usage: scan_chains.py bench TOP OUT_DIR NETLIST ...
       scan_chains.py judge [--every-register] OUT_DIR LOG

--every-register fails on each register of the design that is on no chain;
without it those registers are only listed."""

import json
import os
import random
import re
import sys

SEED = 7
EXTRA_BITS = 200
SCAN_PERIOD_NS = 10

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
# Flops with an asynchronous set or reset have no scan twin in the kit. They
# are the reset synchronizers, which stay off the chains.
UNSCANNABLE = re.compile(r"^DFFASR")
FOLLOWER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)\S*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TIED_INPUTS = {"scan_mode": 1, "scan_en": 1}
CLOCKS = ("scan_clk", "clk_dac", "clk_half", "clk_qtr")
RESETS = re.compile(r"^rst_\w*_n$")


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
def split_nets(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = found.group(1), found.group(3)
            module = {"ports": {}, "instances": [], "assigns": {}}
            for statement in body.split(";"):
                statement = statement.strip()
                declared = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
                if declared:
                    direction, high, low, names = declared.groups()
                    for port in names.split(","):
                        module["ports"][port.strip()] = (direction, int(high) if high else None,
                                                         int(low) if low else None)
                    continue
                assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assigned:
                    module["assigns"][assigned.group(1).strip()] = assigned.group(2).strip()
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if instance and instance.group(1) not in ("wire", "reg"):
                    pins = {pin: net for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)",
                                                               instance.group(3))}
                    module["instances"].append((instance.group(1), instance.group(2), pins))
            modules[name] = module
    return modules


def port_bits(module, port):
    direction, high, low = module["ports"][port]
    if high is None:
        return [port]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]


def drivers_of(modules, name):
    """Each net's driver: (instance, pin) or an input port bit."""
    module = modules[name]
    drivers = {}

    def add(net, source):
        drivers.setdefault(net, []).append(source)

    for port, (direction, high, low) in module["ports"].items():
        if direction == "input":
            for bit in port_bits(module, port):
                add(bit, ("port", bit))
    for cell, instance, pins in module["instances"]:
        for pin, net in pins.items():
            if cell in modules:
                if modules[cell]["ports"].get(pin, ("input",))[0] != "output":
                    continue
                for bit, inner in zip(split_nets(net), port_bits(modules[cell], pin)):
                    add(bit, ("instance", (cell, instance, pins), inner))
            elif pin in OUTPUT_PINS:
                add(net.strip(), ("instance", (cell, instance, pins), pin))
    for target, source in module["assigns"].items():
        add(target, ("assign", source))
    return drivers


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
class ChainError(Exception):
    pass


def connection(modules, cell_pins, cell, port_bit):
    """The outer net on one bit of an instance's port."""
    port = port_bit.split("[")[0]
    bits = port_bits(modules[cell], port)
    nets = split_nets(cell_pins.get(port, ""))
    if len(nets) != len(bits):
        raise ChainError("%s.%s: %d nets for %d bits" % (cell, port, len(nets), len(bits)))
    return nets[bits.index(port_bit)]


def trace(modules, drivers, name, net, memo):
    """Walk back from a net to an input port: (port bit, flops, inversions, flop names)."""
    flops, inversions, names = 0, 0, []
    seen = set()
    while True:
        if net in seen:
            raise ChainError("%s: loop at %s" % (name, net))
        seen.add(net)
        sources = drivers[name].get(net, [])
        if len(sources) != 1:
            raise ChainError("%s: net %s has %d drivers" % (name, net, len(sources)))
        source = sources[0]
        if source[0] == "port":
            return source[1], flops, inversions, names
        if source[0] == "assign":
            net = source[1]
            continue
        (cell, instance, pins), pin = source[1], source[2]
        if cell in modules:
            key = (cell, pin)
            if key not in memo:
                memo[key] = trace(modules, drivers, cell, pin, memo)
            inner_port, inner_flops, inner_inversions, inner_names = memo[key]
            flops += inner_flops
            inversions += inner_inversions
            names += ["%s/%s" % (instance, flop) for flop in inner_names]
            net = connection(modules, pins, cell, inner_port)
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            names.append(instance)
            net = pins["SI"].strip()
        elif FOLLOWER.match(cell) and pin == "Y":
            inversions += 1 if INVERTER.match(cell) else 0
            net = pins["A"].strip()
        else:
            raise ChainError("%s: %s (%s) pin %s drives the chain at %s" % (name, instance, cell, pin, net))


def count_scan_flops(modules, name):
    total = 0
    for cell, instance, pins in modules[name]["instances"]:
        if cell in modules:
            total += count_scan_flops(modules, cell)
        elif SCAN_FLOP.match(cell):
            total += 1
    return total


def registers_of(modules, name, prefix=""):
    """Every register below a module: (hierarchical name, master)."""
    found = []
    for cell, instance, pins in modules[name]["instances"]:
        if cell in modules:
            found += registers_of(modules, cell, "%s%s/" % (prefix, instance))
        elif REGISTER.match(cell):
            found.append(("%s%s" % (prefix, instance), cell))
    return found


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def write_bench(top, out_dir, netlists):
    modules = read_netlist(netlists)
    if top not in modules:
        raise ChainError("no module %s in %s" % (top, " ".join(netlists)))
    drivers = {name: drivers_of(modules, name) for name in modules}
    module = modules[top]
    outputs = port_bits(module, "scan_out")
    memo = {}
    chains = []
    errors = []
    chained = set()
    for index, output in enumerate(reversed(outputs)):
        try:
            port, flops, inversions, names = trace(modules, drivers, top, output, memo)
        except ChainError as error:
            errors.append("chain %d: %s" % (index, error))
            continue
        if port != "scan_in[%d]" % index:
            errors.append("chain %d: scan_out[%d] reaches %s" % (index, index, port))
            continue
        chains.append({"chain": index, "length": flops, "parity": inversions % 2})
        chained.update(names)
    registers = registers_of(modules, top)
    off = [(name.replace("\\", ""), cell) for name, cell in registers if name not in chained]

    generator = random.Random(SEED)
    shift = max([chain["length"] for chain in chains] + [0]) + EXTRA_BITS
    for chain in chains:
        chain["pattern"] = "".join(generator.choice("01") for _ in range(shift))
    summary = {"top": top, "netlists": netlists, "chains": chains, "errors": errors, "shift": shift,
               "outputs": len(outputs), "scan_flops": count_scan_flops(modules, top), "registers": len(registers),
               "off_chains": [[name, cell] for name, cell in off if not UNSCANNABLE.match(cell)],
               "unscannable": [[name, cell] for name, cell in off if UNSCANNABLE.match(cell)]}
    with open(os.path.join(out_dir, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    lines = ["`timescale 1ns/1ps", "module scan_bench;", ""]
    for port, (direction, high, low) in module["ports"].items():
        width = "" if high is None else "[%d:%d] " % (high, low)
        lines.append("  logic %s%s;" % (width, port))
    lines += ["", "  %s dut (" % top]
    lines.append(",\n".join("    .%s(%s)" % (port, port) for port in module["ports"]))
    lines += ["  );", ""]

    # Every clock port carries the test clock, as in the shift mode.
    half = SCAN_PERIOD_NS // 2
    clocks = [port for port in module["ports"] if port in CLOCKS]
    lines.append("  always begin")
    lines.append("    #%d;" % half)
    for port in clocks:
        lines.append("    %s = ~%s;" % (port, port))
    lines.append("  end")
    lines.append("")

    lines.append("  initial begin")
    for port, (direction, high, low) in module["ports"].items():
        if direction != "input" or port == "scan_in":
            continue
        value = 1 if port in TIED_INPUTS or RESETS.match(port) else 0
        lines.append("    %s = '%d;" % (port, value))
    lines.append("    scan_in = '0;")
    for chain in chains:
        lines.append("    run_chain(%d, %d, %d, %d'b%s);" % (chain["chain"], chain["length"], chain["parity"],
                                                           shift, chain["pattern"][::-1]))
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Bit n of the pattern enters before edge n and leaves, possibly
    # inverted, after edge n + length.
    lines += [
        "  task automatic run_chain(input int chain, input int length, input int parity,",
        "                           input logic [%d:0] pattern);" % (shift - 1),
        "    int mismatches;",
        "    int unknown;",
        "    int checked;",
        "    logic expected;",
        "    logic seen;",
        "    mismatches = 0;",
        "    unknown = 0;",
        "    checked = 0;",
        "    @(negedge %s);" % clocks[0],
        "    scan_in[chain] = pattern[0];",
        "    for (int n = 1; n < %d; n++) begin" % shift,
        "      @(negedge %s);" % clocks[0],
        "      seen = scan_out[chain];",
        "      if (n >= length) begin",
        "        expected = pattern[n - length] ^ parity[0];",
        "        checked++;",
        "        if ($isunknown(seen))",
        "          unknown++;",
        "        else if (seen !== expected)",
        "          mismatches++;",
        "      end",
        "      scan_in[chain] = pattern[n];",
        "    end",
        "    $display(\"SCAN chain %0d length %0d parity %0d checked %0d mismatches %0d unknown %0d\",",
        "             chain, length, parity, checked, mismatches, unknown);",
        "  endtask",
        "",
        "endmodule",
    ]
    with open(os.path.join(out_dir, "scan_bench.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for error in errors:
        print("FAIL  %s" % error)
    print("%d of %d chains traced, %d scan flops on them of %d, shift of %d cycles"
          % (len(chains), len(outputs), sum(chain["length"] for chain in chains), summary["scan_flops"], shift))


# -----------------------------------------------------------------------------
# Judgement of the simulation
# -----------------------------------------------------------------------------
def judge(out_dir, log, every_register):
    with open(os.path.join(out_dir, "chains.json")) as handle:
        summary = json.load(handle)
    with open(log) as handle:
        text = handle.read()
    seen = {}
    for found in re.finditer(r"^SCAN chain (\d+) length (\d+) parity (\d+) checked (\d+) mismatches (\d+) unknown (\d+)",
                             text, re.M):
        seen[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    done = re.search(r"^SCAN DONE", text, re.M) is not None

    failed = 0
    for error in summary["errors"]:
        print("FAIL  scan/%s  %s" % (summary["top"], error))
        failed += 1
    for chain in summary["chains"]:
        name = "scan/%s/chain%d" % (summary["top"], chain["chain"])
        result = seen.get(chain["chain"])
        if result is None:
            print("FAIL  %s  no result in %s" % (name, log))
            failed += 1
            continue
        length, parity, checked, mismatches, unknown = result
        wanted = summary["shift"] - length
        passed = checked == wanted and mismatches == 0 and unknown == 0
        print("%s  %s  %d flops, parity %d, %d bits checked of %d, %d wrong, %d unknown (limit 0)"
              % ("PASS" if passed else "FAIL", name, length, parity, checked, wanted, mismatches, unknown))
        failed += not passed
    if not done:
        print("FAIL  scan/%s  the simulation did not finish (%s)" % (summary["top"], log))
        failed += 1
    off = summary["scan_flops"] - sum(chain["length"] for chain in summary["chains"])
    print("INFO  scan/%s  %d scan flops, %d off the traced chains" % (summary["top"], summary["scan_flops"], off))

    # Registers of any kind on no chain
    name = "scan/%s/registers" % summary["top"]
    unscannable = summary["unscannable"]
    if unscannable:
        print("INFO  %s  %d flops with an asynchronous reset, which have no scan twin, on no chain: %s"
              % (name, len(unscannable), " ".join(register for register, _ in unscannable)))
    loose = summary["off_chains"]
    if every_register:
        print("%s  %s  %d of %d registers on no chain (limit 0)%s"
              % ("FAIL" if loose else "PASS", name, len(loose), summary["registers"],
                 ": " + " ".join(register for register, _ in loose) if loose else ""))
        failed += len(loose) > 0
    elif loose:
        print("INFO  %s  %d of %d registers on no chain: %s"
              % (name, len(loose), summary["registers"], " ".join(register for register, _ in loose)))
    return 1 if failed else 0


if len(sys.argv) >= 5 and sys.argv[1] == "bench":
    try:
        write_bench(sys.argv[2], sys.argv[3], sys.argv[4:])
    except (OSError, ChainError) as error:
        sys.exit("FAIL  %s" % error)
elif len(sys.argv) in (4, 5) and sys.argv[1] == "judge" and sys.argv[2:-2] in ([], ["--every-register"]):
    try:
        sys.exit(judge(sys.argv[-2], sys.argv[-1], len(sys.argv) == 5))
    except (OSError, ValueError) as error:
        sys.exit("FAIL  %s" % error)
else:
    sys.exit(__doc__)

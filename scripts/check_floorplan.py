#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed design held to the floorplan and scan targets
# =============================================================================
"""Usage: check_floorplan.py LEVEL DEF CONFIG [LEF ...] [--final DEF]

LEVEL is lane or timc. The platform's LEFs are read from $FLOW_HOME; further
LEFs (the lane's abstract at the top) follow the config. The config is read
by make, with the files that it includes. --final gives the lane's final
layout, whose utilization after hold repair is given beside the placed one.
Prints one line per check and a final 'N passed, N failed'; exits 1 on any
failure that signoff/pending does not list."""

import glob
import os
import re
import subprocess
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
LANE_UTILIZATION = 58.0
# Taps and placement repair add cells after the die is sized, so the
# utilization at global placement may lie a few points off the setting.
UTILIZATION_TOLERANCE = 3.0
LANE_ASPECT = 0.5
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX_UM = 12.0
HALO_UM = 2.0
EDGE_TOLERANCE_UM = 1.0

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "lane": {
        "max_layer": "M5",
        "supply_layer": "M5",
        "chains": 2,
        "edges": [
            (r"win_", "west"),
            (r"(out_|coef_|rep_|acc_|rst_|scan_|clk_)", "east"),
        ],
    },
    "timc": {
        "max_layer": "M7",
        "supply_layer": "M9",
        "chains": 4,
        "edges": [
            (r"in_(data|valid)", "west"),
            (r"(dac_|clk_dac$|rst_dac_n$)", "east"),
            (r"(obs_|clk_obs$|rst_obs_n$)", "north"),
            (r"(ring_|clk_ring$|rst_ring_n$|scan_)", "south"),
        ],
    },
}

# DEF orientation of each macro kind at the top: banks and the west reference
# SRAM mirrored about the y axis (FN), so their pins face east.
BANK_ORIENT = "FN"


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


# A grade's config includes the released level's and overrides a few
# settings, so make itself reads it and prints every variable that a file set.
PRINTER = """
print-settings:
	@:$(foreach name,$(.VARIABLES),$(if $(filter file,$(origin $(name))),$(info $(name)=$($(name)))))
	@:$(info MAKEFILE_LIST=$(MAKEFILE_LIST))
"""


def read_config(path):
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS", "MAKEFILES")}
    done = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "-f", "-", "print-settings"],
                          input=PRINTER, capture_output=True, text=True, env=environment)
    if done.returncode != 0:
        raise ValueError("make cannot read %s: %s" % (path, done.stderr.strip().splitlines()[-1:]))
    settings = {}
    for line in done.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    root = os.getcwd() + os.sep
    # The printer, read from standard input, comes last.
    settings["files"] = [os.path.relpath(name) if os.path.abspath(name).startswith(root) else name
                         for name in settings.get("MAKEFILE_LIST", "").split()[:-1]]
    return settings


def statements(text, section):
    """Statements of one DEF section, each without its leading '-' and final ';'."""
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    body = found.group(1)
    return [part.strip() for part in re.split(r";\s*\n\s*-|^\s*-", body, flags=re.M) if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / scale for value in die.groups())

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x) * float(step_x) / scale))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.replace(";", " ").split()
        name, master = words[0], words[1]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            components[name] = (master, float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[0]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", text[text.find("\nNETS"):]))
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Result:
    """A failed check whose key (floorplan-LEVEL-CHECK) stands in the pending
    list is printed as OPEN with that row's reason and not counted as failed."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def report(self, name, ok, detail):
        key = "floorplan-%s-%s" % (self.level, name)
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif key in self.pending:
            verdict = "OPEN"
            detail += " [open: %s]" % self.pending[key]
            self.open += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print("%-5s %-22s %s" % (verdict, name, detail))

    def info(self, name, detail):
        print("%-5s %-22s %s" % ("INFO", name, detail))

    def summary(self):
        if self.open:
            print("%d open" % self.open)
        print("%d passed, %d failed" % (self.passed, self.failed))


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def box_of(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_of(design, point):
    x0, y0, x1, y1 = design["die"]
    x, y = point
    distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distance, key=distance.get)
    return edge if distance[edge] <= EDGE_TOLERANCE_UM else "inside"


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def check_pins(design, level, result):
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = None
        for pattern, edge in LEVELS[level]["edges"]:
            if re.match(pattern, name):
                wanted = edge
                break
        if wanted is None:
            misplaced.append("%s (no edge assigned)" % name)
            continue
        if pin["at"] is None:
            misplaced.append("%s (unplaced)" % name)
            continue
        edge = edge_of(design, pin["at"])
        if edge != wanted:
            misplaced.append("%s on %s, wanted %s" % (name, edge, wanted))
    signal = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    result.report("pin_edges", not misplaced and signal,
                  "%d signal pins on their edges" % len(signal) if not misplaced
                  else "; ".join(misplaced[:6]) + (" and %d more" % (len(misplaced) - 6) if len(misplaced) > 6 else ""))


def check_layers(design, config, level, result):
    limit = LEVELS[level]["max_layer"]
    setting = config.get("MAX_ROUTING_LAYER")
    result.report("routing_setting", setting == limit,
                  "MAX_ROUTING_LAYER = %s, target %s" % (setting, limit))

    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and layer_index(pin["layer"]) > layer_index(limit)]
    wires = sorted(layer for layer in design["wire_layers"] if layer_index(layer) > layer_index(limit))
    result.report("routing_layers", not high and not wires,
                  "signal pins and wires at or below %s" % limit if not high and not wires
                  else "above %s: pins %s, wires on %s" % (limit, high[:4], wires))

    supply = LEVELS[level]["supply_layer"]
    supply_pins = [pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    wrong = [layer for layer in supply_pins if layer != supply]
    result.report("supply_pins", supply_pins and not wrong,
                  "%d supply pins on %s" % (len(supply_pins), supply) if supply_pins and not wrong
                  else "supply pins on %s, target %s" % (sorted(set(supply_pins)) or "nothing", supply))


def core_box(design):
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    row_height = sorted(set(round(row[1], 3) for row in rows))
    pitch = min(b - a for a, b in zip(row_height, row_height[1:])) if len(row_height) > 1 else 0.27
    core_y1 = max(row[1] for row in rows) + pitch
    return core_x0, core_y0, core_x1, core_y1


# Filler and decap cells fill the rows after routing and are left out.
FILL = re.compile(r"^(FILLER|DECAP)")


def cell_utilization(design, sizes):
    """Placed cell area over core area in %, the core area, and masters without a size."""
    core_x0, core_y0, core_x1, core_y1 = core_box(design)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    masters = [master for master, *_ in design["components"].values() if not FILL.match(master)]
    missing = sorted({master for master in masters if master not in sizes})
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters if master in sizes)
    return 100.0 * cell_area / core_area, core_area, cell_area, missing


def check_utilization(design, sizes, config, result, final=None):
    if not design["rows"]:
        result.report("utilization", False, "no rows in the DEF")
        return
    core_x0, core_y0, core_x1, core_y1 = core_box(design)
    utilization, core_area, cell_area, missing = cell_utilization(design, sizes)
    if missing:
        result.report("utilization", False, "no LEF size for %s" % ", ".join(missing[:5]))
        return
    setting = float(config.get("CORE_UTILIZATION", "nan"))
    ok = abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE and setting == LANE_UTILIZATION
    result.report("utilization", ok, "%.1f%% of %.1f um2, setting %s, target %.0f +/- %.0f"
                  % (utilization, core_area, config.get("CORE_UTILIZATION"), LANE_UTILIZATION, UTILIZATION_TOLERANCE))

    # After hold repair the figure is given, not judged.
    if final is not None:
        if not final["rows"]:
            result.report("utilization_final", False, "no rows in the final DEF")
            return
        routed, routed_core, routed_cells, missing = cell_utilization(final, sizes)
        if missing:
            result.report("utilization_final", False, "no LEF size for %s" % ", ".join(missing[:5]))
        elif abs(routed_core - core_area) > 1e-3:
            result.report("utilization_final", False, "core of %.1f um2 in the final DEF, %.1f um2 when placed"
                          % (routed_core, core_area))
        else:
            result.info("utilization_final", "%.1f%% of %.1f um2 after hold repair (%.1f um2 of cells, %+.1f um2 "
                        "since placement)" % (routed, routed_core, routed_cells, routed_cells - cell_area))

    aspect = (core_y1 - core_y0) / (core_x1 - core_x0)
    result.report("aspect", abs(aspect - LANE_ASPECT) <= ASPECT_TOLERANCE * LANE_ASPECT / 0.5,
                  "core %.2f x %.2f um, height to width %.3f, target %.2f"
                  % (core_x1 - core_x0, core_y1 - core_y0, aspect, LANE_ASPECT))


def check_top_macros(design, sizes, result):
    components = design["components"]
    lanes = ["u_lane%d" % index for index in range(4)]
    absent = [name for name in lanes if name not in components or components[name][1] is None]
    if absent:
        result.report("lane_column", False, "lanes not placed: %s" % ", ".join(absent))
        return
    boxes = [box_of(design, sizes, name) for name in lanes]
    lined = all(abs(box[0] - boxes[0][0]) < 0.5 for box in boxes)
    north_first = all(boxes[index][1] > boxes[index + 1][1] for index in range(3))
    result.report("lane_column", lined and north_first,
                  "x %s, lane 0 to the north" % ", ".join("%.2f" % box[0] for box in boxes)
                  if lined and north_first else "lanes not in one column in order from the north")

    channels = [boxes[index][1] - boxes[index + 1][3] for index in range(3)]
    result.report("channels", all(0 < width <= CHANNEL_MAX_UM for width in channels),
                  "%s um, at most %.0f" % (", ".join("%.2f" % width for width in channels), CHANNEL_MAX_UM))

    orients = [components[name][3] for name in lanes]
    result.report("lane_mirroring", orients == ["N", "FS", "N", "FS"],
                  "orientations %s" % " ".join(orients))

    banks = sorted(name for name, entry in components.items() if entry[0] == "fakeram_256x64")
    wrong = [name for name in banks if components[name][3] != BANK_ORIENT]
    beside = []
    for name, lane in zip(banks, boxes):
        box = box_of(design, sizes, name)
        centre = (box[1] + box[3]) / 2.0
        if not (lane[1] <= centre <= lane[3] and box[0] >= lane[2]):
            beside.append(name)
    result.report("tap_banks", len(banks) == 4 and not wrong and not beside,
                  "4 banks beside their lanes, pins to the east" if len(banks) == 4 and not wrong and not beside
                  else "%d banks, mirrored wrong: %s, not beside their lane: %s" % (len(banks), wrong, beside))

    macros = [name for name, entry in components.items() if entry[0] in sizes and entry[0].startswith(("fake", "timc_lane"))]
    x0, y0, x1, y1 = design["die"]
    outside = [name for name in macros
               if not (x0 <= box_of(design, sizes, name)[0] and box_of(design, sizes, name)[2] <= x1
                       and y0 <= box_of(design, sizes, name)[1] and box_of(design, sizes, name)[3] <= y1)]
    result.report("macros_inside", not outside and len(macros) == 12,
                  "%d macros inside the die" % len(macros) if not outside else "outside: %s" % outside)


def check_halos(design, sizes, result):
    macro_boxes = [box_of(design, sizes, name) for name, entry in design["components"].items()
                   if entry[1] is not None and (entry[0].startswith("fake") or entry[0] == "timc_lane")]
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master.startswith("fake") or master == "timc_lane" or master not in sizes:
            continue
        cell = box_of(design, sizes, name)
        for box in macro_boxes:
            if (cell[0] < box[2] + HALO_UM - 1e-3 and cell[2] > box[0] - HALO_UM + 1e-3 and
                    cell[1] < box[3] + HALO_UM - 1e-3 and cell[3] > box[1] - HALO_UM + 1e-3):
                intruders.append(name)
                break
    result.report("halos", not intruders and macro_boxes,
                  "no cell within %.1f um of %d macros" % (HALO_UM, len(macro_boxes)) if not intruders
                  else "%d cells inside a halo, e.g. %s" % (len(intruders), ", ".join(intruders[:4])))


def check_chains(design, level, result):
    wanted = LEVELS[level]["chains"]
    pin_to_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_to_net[(owner, pin)] = net
    scan_flops = [name for name, entry in design["components"].items() if entry[0].startswith("SDF")]
    inputs = sorted((name for name in design["pins"] if re.match(r"scan_in\[\d+\]$", name)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    if level == "timc":
        inputs = [name for name in inputs if int(re.search(r"\d+", name).group()) >= 8]

    # Repair puts buffers and inverters into the chain's nets, so each step
    # searches through them for the next scan input or scan output.
    def reach(net, seen):
        queue, visited = [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in design["nets"][current]:
                if pin == "SI" and owner not in seen:
                    return ("flop", owner)
                if owner == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
            for owner, pin in design["nets"][current]:
                master = design["components"].get(owner, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    queue.append(pin_to_net.get((owner, "Y")))
        return (None, None)

    chains = []
    seen = set()
    for port in inputs:
        net = pin_to_net.get(("PIN", port))
        length = 0
        ends = False
        while net is not None:
            kind, owner = reach(net, seen)
            if kind != "flop":
                ends = kind == "port"
                break
            seen.add(owner)
            length += 1
            net = pin_to_net.get((owner, "QN")) or pin_to_net.get((owner, "Q"))
        if length:
            chains.append((port, length, ends))
    complete = [chain for chain in chains if chain[2]]
    loose = len(scan_flops) - len(seen)
    ok = len(complete) == wanted and loose == 0
    result.report("scan_chains", ok,
                  "%d of %d chains, %s flops, %d scan flops off every chain"
                  % (len(complete), wanted, "+".join(str(chain[1]) for chain in chains) or "no", loose))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main(arguments):
    final_path = None
    if "--final" in arguments:
        index = arguments.index("--final")
        final_path = arguments[index + 1] if index + 1 < len(arguments) else ""
        arguments = arguments[:index] + arguments[index + 2:]
    if len(arguments) < 3 or arguments[0] not in LEVELS or final_path == "":
        print(__doc__)
        print("0 passed, 1 failed")
        return 1
    level, def_path, config_path = arguments[:3]
    lefs = arguments[3:]
    result = Result(level, read_pending(PENDING))
    for path in [def_path, config_path] + lefs + ([final_path] if final_path else []):
        if not os.path.exists(path):
            result.report("inputs", False, "%s does not exist" % path)
    if result.failed:
        result.summary()
        return 1

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = read_lef_sizes(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")) + lefs)
    design = read_def(def_path)
    try:
        config = read_config(config_path)
    except (OSError, ValueError) as error:
        result.report("config", False, str(error))
        result.summary()
        return 1
    result.info("inputs", "%s, settings of %s" % (def_path, " with ".join(config["files"])))

    check_pins(design, level, result)
    check_layers(design, config, level, result)
    if level == "lane":
        check_utilization(design, sizes, config, result, read_def(final_path) if final_path else None)
    else:
        check_top_macros(design, sizes, result)
        check_halos(design, sizes, result)
    check_chains(design, level, result)

    result.summary()
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

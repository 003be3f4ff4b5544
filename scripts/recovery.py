#!/usr/bin/env python3
# =============================================================================
# recovery.py  Leakage recovery by threshold swaps within timing guards
# =============================================================================
"""Usage: recovery.py run   STAGE OUT_DIR SETTING=VALUE ...
       recovery.py check STAGE OUT_DIR SETTING=VALUE ...
       recovery.py probe STAGE OUT_DIR guards=FILE SETTING=VALUE ...

STAGE is lane or top. Settings, each given once:
  timer, timer_setup (optional), sdc_dir, slow_libs, fast_libs, sram_libs, lefs
  base_lane_netlist, base_lane_spef, base_top_netlist, base_top_spef,
  base_view_slow, base_view_fast           release 1.3's files
  lane_netlist, lane_spef, top_netlist, top_spef, view_slow, view_fast
                                           the files that the passes time
  swaps                                    check: swaps forced into the design
  jobs, passes

run writes OUT_DIR/swaps.tsv and the pass tables, check judges every guard
on the written files and exits 1 if one is broken, and probe runs the check
with the cells of least setup room forced to RVT and exits 1 unless it fails."""

import gzip
import os
import re
import shutil
import subprocess
import sys
import time

# -----------------------------------------------------------------------------
# Guards
# -----------------------------------------------------------------------------
# Margins in ps in the router's timer, each taken as the smaller of the figure
# and the endpoint's release 1.3 slack (Wollongong-TIMC Specification,
# section 10.10). The tolerance keeps an endpoint at exactly its release 1.3
# slack within its guard, and guards are kept to 0.1 fs, as the sessions
# read them.
GUARDS = {
    "lane": {"setup": {"all": 60.0}, "hold": {"all": 20.0}},
    "top":  {"setup": {"all": 20.0, "sram": 60.0}, "hold": {"all": 20.0, "sram": 20.0}},
    "flat": {"setup": {"all": 20.0, "sram": 60.0, "lane_pin": 45.0},
             "hold":  {"all": 20.0, "sram": 20.0, "lane_pin": 20.0}},
}
TOLERANCE_PS = 0.001

# Each pass may spend this share of a path's margin, the rest is left for the
# swaps that the estimate misses. A path under its guard gives back its
# pass's swaps by their estimated delay, from the fourth round all of them,
# and after the last round the whole pass is undone.
BUDGET_SHARE = 0.5
UNDO_FACTOR = 1.5
FULL_UNDO_ROUND = 4
MOST_ROUNDS = 10
SESSION_TIME = 900

NEXT = {"SL": "L", "L": "R"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNCHRONIZER = re.compile(r"(^|[./])u_\w+_sync\.")
LANE_PREFIX = re.compile(r"^u_lane\d+/")


class Fault(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_twins(paths):
    """Masters that differ from their twins only in the threshold implant layers."""
    bodies = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            name = match.group(1)
            found = CELL_NAME.match(name)
            if not found:
                continue
            body = match.group(2).replace(name, "<name>")
            body = re.sub(r"\bLAYER (S?L|R)VT([NP])\b", r"LAYER VT\2", body)
            bodies[name] = body
    twins, refused = {}, {}
    for name in bodies:
        base, flavour = CELL_NAME.match(name).groups()
        if flavour not in NEXT:
            continue
        target = "%s_ASAP7_75t_%s" % (base, NEXT[flavour])
        if target not in bodies:
            refused[name] = "no %s master" % target
        elif bodies[target] != bodies[name]:
            refused[name] = "LEF differs from %s beyond the implant layers" % target
        else:
            twins[name] = target
    return twins, refused


def table_centre(block):
    rows = re.findall(r'"([^"]*)"', block.split("values", 1)[1]) if "values" in block else []
    values = [[float(value) for value in row.replace(",", " ").split()] for row in rows]
    if not values or not values[0]:
        return None
    row = values[len(values) // 2]
    return row[len(row) // 2]


def liberty_cells(paths):
    """Leakage in nW (mean over states), mean delay at the tables' centres and mean hold requirement."""
    cells = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?([a-zA-Z]+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(unit.group(1) if unit else "", None)
        if scale is None:
            raise Fault("%s: unknown leakage unit" % path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            # Each state is given once for each supply pin, and groups
            # without a condition are no state, so values are summed by state
            # before the mean is taken.
            by_state = {}
            for group in re.findall(r'leakage_power\s*\(\s*\)\s*\{([^{}]*)\}', body):
                value = re.search(r'value\s*:\s*"?([-\d.eE+]+)', group)
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                if value and when:
                    state = " ".join(when.group(1).split())
                    by_state[state] = by_state.get(state, 0.0) + float(value.group(1))
            states = list(by_state.values())
            if not states:
                states = [float(value) for value in re.findall(r'cell_leakage_power\s*:\s*([-\d.eE+]+)', body)]
            delays = [table_centre(block) for block in
                      re.findall(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}', body, re.S)]
            delays = [value for value in delays if value is not None]
            holds = []
            for part in re.split(r'\btiming\s*\(\s*\)', body)[1:]:
                if re.search(r'timing_type\s*:\s*"?hold_rising', part):
                    holds += [table_centre(block) for block in
                              re.findall(r'(?:rise|fall)_constraint\s*\([^)]*\)\s*\{(.*?)\}', part, re.S)]
            holds = [value for value in holds if value is not None]
            cells[name] = {
                "leakage": scale * sum(states) / len(states) if states else None,
                "delay": sum(delays) / len(delays) if delays else None,
                "hold": max(holds) if holds else None,
            }
    return cells


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def sdcs(settings, design, mode):
    names = {
        ("lane", "func"): ["lane_func_case.sdc", "lane_func.sdc"],
        ("lane", "shift"): ["lane_shift.sdc"],
        ("top", "func"): ["timc_func_case.sdc", "timc_func.sdc", "timc_views.sdc"],
        ("top", "shift"): ["timc_shift.sdc", "timc_views.sdc"],
        ("flat", "func"): ["timc_func_case.sdc", "timc_func.sdc", "timc_func_flat.sdc"],
        ("flat", "shift"): ["timc_shift.sdc"],
    }[(design, mode)]
    return " ".join(os.path.join(settings["sdc_dir"], name) for name in names)


def session_env(settings, design, mode, corner, side):
    """The environment of one session; side is base or current."""
    prefix = "base_" if side == "base" else ""
    cell_libs = settings["slow_libs" if corner == "slow" else "fast_libs"]
    env = dict(os.environ, CLK_DAC_PERIOD="888", DEF="", LEFS="", BLOCK="", BLOCK_SPEF="", VIEWS="",
               SDCS=sdcs(settings, design, mode), ROLE="setup" if corner == "slow" else "hold")
    if design == "lane":
        env.update(LEVEL="lane", TOP="timc_lane", NETLISTS=settings[prefix + "lane_netlist"],
                   SPEF=settings[prefix + "lane_spef"], LIBS=cell_libs)
    elif design == "top":
        view = settings[prefix + ("view_slow" if corner == "slow" else "view_fast")]
        env.update(LEVEL="timc", TOP="timc", NETLISTS=settings[prefix + "top_netlist"],
                   SPEF=settings[prefix + "top_spef"], VIEWS="timc_lane",
                   LIBS=" ".join([cell_libs, view, settings["sram_libs"]]))
    else:
        env.update(LEVEL="timc", TOP="timc",
                   NETLISTS=settings[prefix + "top_netlist"] + " " + settings[prefix + "lane_netlist"],
                   SPEF=settings[prefix + "top_spef"], BLOCK="timc_lane",
                   BLOCK_SPEF=settings[prefix + "lane_spef"], LIBS=cell_libs + " " + settings["sram_libs"])
    return env


def run_sessions(settings, sessions, folder, side, swaps, guards):
    """Runs the sessions side by side and reads their tables."""
    os.makedirs(folder, exist_ok=True)
    swap_file = os.path.join(folder, "swaps.tsv")
    with open(swap_file, "w") as handle:
        for (scope, name), master in sorted(swaps.items()):
            handle.write("%s\t%s\t%s\n" % (scope, name, master))
    pending = list(sessions)
    running = []
    results = {}
    while pending or running:
        while pending and len(running) < int(settings.get("jobs", "8")):
            design, mode, corner = pending.pop(0)
            name = "%s_%s_%s" % (design, mode, corner)
            out = os.path.join(folder, name)
            for suffix in (".ends", ".cells", ".paths", ".done"):
                if os.path.exists(out + suffix):
                    os.remove(out + suffix)
            guard_file = ""
            if guards is not None:
                guard_file = out + ".guards"
                with open(guard_file, "w") as handle:
                    for (kind, end), guard in sorted(guards[name].items()):
                        handle.write("%s\t%s\t%.4f\n" % (kind, end, guard))
            env = session_env(settings, design, mode, corner, side)
            env.update(SWAPS=swap_file, GUARDS=guard_file, OUT=out, TIMER_SETUP=settings.get("timer_setup", ""))
            log = open(out + ".log", "w")
            process = subprocess.Popen(["timeout", str(SESSION_TIME), settings["timer"], "-threads", "1",
                                        "-no_splash", "-exit", "scripts/recovery_timing.tcl"],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
            running.append((name, out, process, log))
        time.sleep(1)
        for entry in list(running):
            name, out, process, log = entry
            if process.poll() is None:
                continue
            log.close()
            running.remove(entry)
            if process.returncode != 0 or not os.path.exists(out + ".done"):
                raise Fault("session %s failed (exit %d, %s.log)" % (name, process.returncode, out))
            results[name] = read_session(out)
    return results


def read_session(out):
    ends, cells, paths = {}, {}, []
    with open(out + ".ends") as handle:
        for line in handle:
            kind, end, slack, start = line.rstrip("\n").split("\t")
            ends[(kind, end)] = float(slack)
    with open(out + ".cells") as handle:
        for line in handle:
            name, worst, sram, lane_pin, clock, delay = line.rstrip("\n").split("\t")
            cells[name] = {"all": float(worst), "sram": float(sram), "lane_pin": float(lane_pin),
                           "clock": clock == "1", "delay": float(delay) if delay else None}
    if os.path.exists(out + ".paths"):
        with open(out + ".paths") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                paths.append(fields)
    return {"ends": ends, "cells": cells, "paths": paths}


# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------
def stage_sessions(stage):
    designs = ["lane", "flat"] if stage == "lane" else ["top", "flat"]
    return [(design, mode, corner) for design in designs for mode in ("func", "shift")
            for corner in ("slow", "fast")]


def make_guards(base):
    guards = {}
    for name, result in base.items():
        design, mode, corner = name.split("_")
        figures = GUARDS[design]["setup" if corner == "slow" else "hold"]
        guards[name] = {(kind, end): round(min(figures[kind], slack) - TOLERANCE_PS, 4)
                        for (kind, end), slack in result["ends"].items()}
    return guards


def broken(guards, results):
    """Endpoints under their guards: (session, kind, end, slack, guard)."""
    found = []
    for name, table in guards.items():
        ends = results[name]["ends"]
        for key, guard in table.items():
            slack = ends.get(key)
            if slack is None or slack < guard:
                found.append((name, key[0], key[1], slack, guard))
    return found


def own_name(stage, session, name):
    """A cell of a session's design as the stage's level names it, or None."""
    design = session.split("_")[0]
    if design != "flat":
        return name if design == stage else None
    lane = LANE_PREFIX.match(name)
    if stage == "lane":
        return name[lane.end():] if lane else None
    return None if lane else name


class Recovery:
    def __init__(self, stage, out_dir, settings):
        self.stage = stage
        self.out = out_dir
        self.settings = settings
        self.scope = "lane" if stage == "lane" else "top"
        self.sessions = stage_sessions(stage)
        twins, refused = lef_twins(settings["lefs"].split())
        self.twins = twins
        self.refused = refused
        self.slow = liberty_cells(settings["slow_libs"].split())
        self.fast = liberty_cells(settings["fast_libs"].split())

    # Per cell of the level, the worst of each figure over the sessions and
    # lane instances
    def cell_figures(self, results):
        figures = {}
        for name, result in results.items():
            design, mode, corner = name.split("_")
            role = "setup" if corner == "slow" else "hold"
            for cell, values in result["cells"].items():
                own = own_name(self.stage, name, cell)
                if own is None:
                    continue
                entry = figures.setdefault(own, {"clock": False, "delay": None, "terms": [], "hold": float("inf")})
                entry["clock"] = entry["clock"] or values["clock"]
                if role == "setup":
                    if design in ("lane", "top") and values["delay"] is not None:
                        entry["delay"] = max(entry["delay"] or 0.0, values["delay"])
                    for kind, figure in GUARDS[design]["setup"].items():
                        slack = values[kind]
                        if slack != float("inf"):
                            entry["terms"].append((slack - figure, name, kind, round(slack, 3)))
                else:
                    entry["hold"] = min(entry["hold"], values["all"] - GUARDS[design]["hold"]["all"])
        return figures

    def master_of(self, results):
        """Masters of the level's cells, from the level's own netlist."""
        return Recovery.master_of_file(self.settings["lane_netlist" if self.stage == "lane" else "top_netlist"],
                                       "timc_lane" if self.stage == "lane" else "timc")

    @staticmethod
    def master_of_file(path, module):
        masters = {}
        text = read_text(path)
        body = re.search(r"^module %s\b(.*?)^endmodule" % module, text, re.S | re.M)
        if not body:
            raise Fault("%s: no module %s" % (path, module))
        for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", body.group(1), re.M):
            masters[name.lstrip("\\")] = master
        return masters

    def excluded(self, figures, masters):
        groups = {}
        for cell, master in masters.items():
            if PHYSICAL.match(master):
                continue
            reason = None
            if figures.get(cell, {}).get("clock"):
                if "_delay" in cell:
                    reason = "clock network: delay chain"
                elif "sram_clock" in cell:
                    reason = "clock network: SRAM clock buffer"
                elif "clkbuf" in cell or "clkload" in cell:
                    reason = "clock network: tree buffer or inverter"
                elif "gate" in cell:
                    reason = "clock network: clock gate"
                elif "_mux" in cell:
                    reason = "clock network: clock mux"
                else:
                    reason = "clock network: port or repair buffer"
            elif SYNCHRONIZER.search(cell):
                reason = "synchronizer"
            elif master in self.refused:
                reason = "refused: " + self.refused[master]
            if reason:
                groups[cell] = reason
        return groups

    def candidates(self, figures, masters, excluded, swaps, undone):
        chosen = []
        for cell, master in masters.items():
            if cell in excluded or undone.get(cell, 0) >= 2:
                continue
            current = swaps.get((self.scope, cell), master)
            target = self.twins.get(current)
            if not target or cell not in figures:
                continue
            entry = figures[cell]
            saved = self.slow[current]["leakage"] - self.slow[target]["leakage"]
            if saved <= 0:
                continue
            cost = 0.5
            if self.slow[current]["delay"] and self.slow[target]["delay"]:
                ratio = self.slow[target]["delay"] / self.slow[current]["delay"]
                delay = entry["delay"] if entry["delay"] is not None else self.slow[current]["delay"]
                cost = max(cost, delay * (ratio - 1.0))
            margin, binding = float("inf"), None
            for term in entry["terms"]:
                if term[0] < margin:
                    margin, binding = term[0], term[1:]
            if margin < cost:
                continue
            # A register's own hold requirement rises with its threshold
            if self.fast[current]["hold"] is not None and self.fast[target]["hold"] is not None:
                hold_rise = max(0.0, self.fast[target]["hold"] - self.fast[current]["hold"])
                if entry["hold"] < UNDO_FACTOR * hold_rise + 1.0:
                    continue
            chosen.append({"cell": cell, "from": current, "to": target, "saved": saved, "cost": cost,
                           "margin": margin, "binding": binding})
        chosen.sort(key=lambda item: -item["saved"] / item["cost"])
        budget = {}
        taken = []
        for item in chosen:
            key = item["binding"]
            if key is None:
                taken.append(item)
                continue
            left = budget.setdefault(key, BUDGET_SHARE * item["margin"])
            if item["cost"] <= left:
                budget[key] = left - item["cost"]
                taken.append(item)
        return chosen, taken

    def run(self):
        start = time.time()
        folder = os.path.join(self.out, "sessions")
        base = run_sessions(self.settings, self.sessions, os.path.join(folder, "base"), "base", {}, None)
        guards = make_guards(base)
        write_guards(os.path.join(self.out, "guards.tsv"), guards)
        swaps = {}
        # The passes time the stage's current files, which at the top carry
        # the recovered lane.
        results = run_sessions(self.settings, self.sessions, os.path.join(folder, "pass0"), "current", swaps,
                               guards)
        before = broken(guards, results)
        if before:
            write_broken(os.path.join(self.out, "pass0_broken.tsv"), before)
            raise Fault("%d guards broken before the first swap (pass0_broken.tsv)" % len(before))
        masters = self.master_of(results)
        figures = self.cell_figures(results)
        excluded = self.excluded(figures, masters)
        write_table(os.path.join(self.out, "excluded.tsv"), ["cell", "master", "reason"],
                    [[cell, masters[cell], reason] for cell, reason in sorted(excluded.items())])
        history = []
        kept_by = {}
        undone = {}
        for number in range(1, int(self.settings.get("passes", "6")) + 1):
            began = time.time()
            chosen, taken = self.candidates(figures, masters, excluded, swaps, undone)
            trial = dict(swaps)
            for item in taken:
                trial[(self.scope, item["cell"])] = item["to"]
            pass_cells = {item["cell"]: item for item in taken}
            undone_here = 0
            rounds = 0
            while True:
                rounds += 1
                results = run_sessions(self.settings, self.sessions,
                                       os.path.join(folder, "pass%d_round%d" % (number, rounds)), "current",
                                       trial, guards)
                found = broken(guards, results)
                if not found:
                    break
                if rounds >= MOST_ROUNDS:
                    for cell in list(pass_cells):
                        undo(trial, swaps, self.scope, cell)
                        undone[cell] = undone.get(cell, 0) + 1
                        undone_here += 1
                    pass_cells = {}
                    results = run_sessions(self.settings, self.sessions,
                                           os.path.join(folder, "pass%d_final" % number), "current", trial, guards)
                    if broken(guards, results):
                        raise Fault("pass %d: guards broken with every swap of the pass undone" % number)
                    break
                for cell in self.to_undo(found, results, pass_cells, rounds):
                    undo(trial, swaps, self.scope, cell)
                    undone[cell] = undone.get(cell, 0) + 1
                    del pass_cells[cell]
                    undone_here += 1
            saved = sum(item["saved"] for item in pass_cells.values())
            for cell, item in pass_cells.items():
                kept_by[cell] = number
            swaps = trial
            figures = self.cell_figures(results)
            history.append([number, len(chosen), len(taken), undone_here, len(pass_cells), rounds,
                            "%.1f" % saved, "%.0f" % (time.time() - began)])
            print("pass %d: %d candidates, %d taken, %d undone, %d kept in %d rounds, %.1f nW at SS, %.0f s"
                  % (number, len(chosen), len(taken), undone_here, len(pass_cells), rounds, saved,
                     time.time() - began), flush=True)
            if not pass_cells:
                break
        write_table(os.path.join(self.out, "passes.tsv"),
                    ["pass", "candidates", "taken", "undone", "kept", "rounds", "saved_ss_nw", "seconds"], history)
        rows = []
        for (scope, cell), master in sorted(swaps.items()):
            rows.append([scope, cell, masters[cell], master, kept_by.get(cell, "")])
        write_table(os.path.join(self.out, "swaps.tsv"), ["scope", "cell", "from", "to", "pass"], rows)
        # Cells left at SLVT, each with the term that kept it
        left = []
        for cell, master in sorted(masters.items()):
            current = swaps.get((self.scope, cell), master)
            if not current.endswith("_SL") or PHYSICAL.match(current):
                continue
            entry = figures.get(cell, {"terms": [], "hold": float("inf")})
            reason = excluded.get(cell)
            if not reason:
                terms = sorted(entry["terms"])
                reason = ("margin %.1f ps, %s %s" % (terms[0][0], terms[0][1], terms[0][2])) if terms \
                    else "no timed pin"
            left.append([cell, current, reason])
        write_table(os.path.join(self.out, "slvt_left.tsv"), ["cell", "master", "kept by"], left)
        print("recovery of %s: %d swaps in %d passes, %.0f s" % (self.stage, len(swaps), len(history),
                                                                 time.time() - start))

    def to_undo(self, found, results, pass_cells, rounds):
        """The pass's swaps to take back from the paths under their guards.

        The swaps on the worst path go back by their estimated delay, or all
        of them from the fourth round. Where the path holds none, every swap
        of the pass in the endpoint's fan-in cone goes back, and where the
        cone holds none either, the whole pass."""
        chosen = set()
        for name, kind, end, slack, guard in found:
            rows = {row[0]: row for row in results[name]["paths"] if row[1] == kind and row[2] == end}
            if slack is None or "path" not in rows:
                return set(pass_cells)
            cells = [own_name(self.stage, name, cell) for cell in rows["path"][4:]]
            on_path = sorted((pass_cells[cell] for cell in set(cells) if cell in pass_cells),
                             key=lambda item: item["saved"] / item["cost"])
            if not on_path:
                cone = {own_name(self.stage, name, cell) for cell in rows.get("cone", [])[4:]}
                in_cone = [cell for cell in cone if cell in pass_cells]
                if not in_cone:
                    return set(pass_cells)
                chosen.update(in_cone)
                continue
            need = UNDO_FACTOR * rounds * (guard - slack) + 1.0
            if rounds >= FULL_UNDO_ROUND:
                need = float("inf")
            for item in on_path:
                if need <= 0:
                    break
                chosen.add(item["cell"])
                need -= item["cost"]
        return chosen


def undo(trial, swaps, scope, cell):
    key = (scope, cell)
    if key in swaps:
        trial[key] = swaps[key]
    else:
        trial.pop(key, None)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def write_guards(path, guards):
    rows = []
    for name, table in sorted(guards.items()):
        for (kind, end), guard in sorted(table.items()):
            rows.append([name, kind, end, "%.4f" % guard])
    write_table(path, ["session", "kind", "endpoint", "guard_ps"], rows)


def read_guards(path):
    guards = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, kind, end, guard = line.rstrip("\n").split("\t")
            guards.setdefault(name, {})[(kind, end)] = float(guard)
    return guards


def write_broken(path, found):
    write_table(path, ["session", "kind", "endpoint", "slack_ps", "guard_ps"],
                [[name, kind, end, "untimed" if slack is None else "%.4f" % slack, "%.4f" % guard]
                 for name, kind, end, slack, guard in found])


# -----------------------------------------------------------------------------
# Check of the written files
# -----------------------------------------------------------------------------
def check(stage, out_dir, settings):
    """Every guard on the written files; forced swaps may be added for a probe."""
    guards = read_guards(os.path.join(out_dir, "guards.tsv"))
    forced = {}
    if settings.get("swaps"):
        with open(settings["swaps"]) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    scope, cell, master = line.split()[:3]
                    forced[(scope, cell)] = master
    results = run_sessions(settings, stage_sessions(stage), os.path.join(out_dir, "check"), "current", forced,
                           guards)
    found = broken(guards, results)
    count = sum(len(table) for table in guards.values())
    write_broken(os.path.join(out_dir, "check_broken.tsv"), found)
    lines = []
    for name in sorted(guards):
        misses = [item for item in found if item[0] == name]
        worst = min(((results[name]["ends"].get(key, float("-inf")) - guard, key)
                     for key, guard in guards[name].items()), default=(float("inf"), None))
        lines.append("%s  %-18s %6d guards, %d broken, least room %.1f ps%s"
                     % ("PASS" if not misses else "FAIL", name, len(guards[name]), len(misses), worst[0],
                        "" if worst[1] is None else " (%s %s)" % worst[1]))
    for name, kind, end, slack, guard in found[:20]:
        lines.append("FAIL  %s %s %s: %s ps against a guard of %.1f ps"
                     % (name, kind, end, "untimed" if slack is None else "%.1f" % slack, guard))
    lines.append("%s  %d guards in %d sessions, %d broken%s"
                 % ("PASS" if not found else "FAIL", count, len(guards), len(found),
                    ", with %d forced swaps" % len(forced) if forced else ""))
    with open(os.path.join(out_dir, "check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not found else 1


def probe(stage, out_dir, settings):
    """The check on the written level with the least-room cells forced to RVT; it must fail."""
    shutil.copy(settings["guards"], os.path.join(out_dir, "guards.tsv"))
    tables = os.path.join(os.path.dirname(settings["guards"]), "check", "%s_func_slow" % stage)
    cells = read_session(tables)["cells"]
    chosen = []
    for name, values in sorted(cells.items(), key=lambda item: item[1]["all"]):
        if values["clock"] or SYNCHRONIZER.search(name):
            continue
        chosen.append(name)
        if len(chosen) == 3:
            break
    masters = Recovery.master_of_file(settings["%s_netlist" % ("lane" if stage == "lane" else "top")],
                                      "timc_lane" if stage == "lane" else "timc")
    forced = os.path.join(out_dir, "forced.tsv")
    with open(forced, "w") as handle:
        handle.write("# cells with the least setup room, forced to RVT\n")
        for name in chosen:
            base, flavour = CELL_NAME.match(masters[name]).groups()
            handle.write("%s\t%s\t%s_ASAP7_75t_R\t%s\n" % ("lane" if stage == "lane" else "top", name, base,
                                                             masters[name]))
    settings = dict(settings, swaps=forced)
    status = check(stage, out_dir, settings)
    print("%s  the check %s with %d cells forced to RVT"
          % ("PASS" if status else "FAIL", "failed" if status else "passed", len(chosen)))
    return 0 if status else 1


def main(argv):
    if len(argv) < 3 or argv[0] not in ("run", "check", "probe") or argv[1] not in ("lane", "top"):
        print(__doc__)
        return 2
    settings = {}
    for item in argv[3:]:
        key, _, value = item.partition("=")
        settings[key] = value
    needed = ["timer", "sdc_dir", "slow_libs", "fast_libs", "sram_libs", "lefs", "lane_netlist", "lane_spef",
              "top_netlist", "top_spef"]
    if argv[1] == "top":
        needed += ["view_slow", "view_fast"]
    if argv[0] == "run":
        needed += ["base_" + key for key in ("lane_netlist", "lane_spef", "top_netlist", "top_spef")]
        if argv[1] == "top":
            needed += ["base_view_slow", "base_view_fast"]
    for key in needed:
        if not settings.get(key):
            print("FAIL  no setting %s" % key)
            return 2
        for path in settings[key].split() if key not in ("timer", "jobs", "passes") else []:
            if not os.path.exists(path):
                print("FAIL  %s: missing %s" % (key, path))
                return 2
    os.makedirs(argv[2], exist_ok=True)
    try:
        if argv[0] == "run":
            Recovery(argv[1], argv[2], settings).run()
            return 0
        if argv[0] == "probe":
            return probe(argv[1], argv[2], settings)
        return check(argv[1], argv[2], settings)
    except Fault as fault:
        print("FAIL  %s" % fault)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# =============================================================================
# report.py  Figures of the ECO against its start
# =============================================================================
"""Usage: report.py START.def FINAL.def TIMING_DIR REPORT

Fill and decap cells are left out, because the ECO fills the rows anew. The
script fails when a start cell moved or changed its master, or when a timing
table is missing from TIMING_DIR.
"""

import collections
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))


def read_def(path):
    cells = {}
    nets = {}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("- "):
                words = line.split()
                place = PLACE.search(line)
                cells[words[1]] = (words[2], place.groups() if place else None)
            elif section == "NETS":
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    entry = " ".join(text)
                    text = []
                    name = entry.split()[1]
                    head, _, tail = entry.partition(" + ")
                    nets[name] = (frozenset(PIN.findall(head)), tail)
    return cells, nets


def read_table(path):
    """Worst slack by (check, scope), with the endpoint and startpoint."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3:
                continue
            check, scope, slack = words[:3]
            where = " ".join(words[3:])
            rows[(check, scope)] = (None if slack == "-" else float(slack), where)
    return rows


def slack_text(row):
    return "-" if row[0] is None else f"{row[0]:.1f}"


def main():
    start_path, final_path, timing_dir, report_path = sys.argv[1:5]
    start_cells, start_nets = read_def(start_path)
    final_cells, final_nets = read_def(final_path)

    def logic(cells):
        return {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}

    start_logic = logic(start_cells)
    final_logic = logic(final_cells)

    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = sorted(set(start_logic) & set(final_logic))
    resized = [name for name in kept if start_logic[name][0] != final_logic[name][0]]
    moved = [name for name in kept if start_logic[name][1] != final_logic[name][1]]

    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    repinned = []
    rewired = []
    for name in sorted(set(start_nets) & set(final_nets)):
        if start_nets[name][0] != final_nets[name][0]:
            repinned.append(name)
        elif start_nets[name][1] != final_nets[name][1]:
            rewired.append(name)
    rerouted = len(new_nets) + len(gone_nets) + len(repinned) + len(rewired)

    missing = []
    timing = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            for side in ("start", "eco"):
                path = os.path.join(timing_dir, f"{side}_{mode}_{corner}.txt")
                if not os.path.exists(path):
                    missing.append(path)
                    continue
                timing[(side, mode, corner)] = read_table(path)

    masters = collections.Counter(final_logic[name][0] for name in added)
    out = []
    out.append("ECO layout figures")
    out.append("==================")
    out.append("")
    out.append(f"start  {start_path}")
    out.append(f"final  {final_path}")
    out.append("")
    out.append("Cells and nets against the start, fill and decaps aside:")
    out.append("")
    out.append(f"  cells_added       {len(added):6d}")
    out.append(f"  cells_removed     {len(removed):6d}")
    out.append(f"  cells_resized     {len(resized):6d}")
    out.append(f"  cells_moved       {len(moved):6d}")
    out.append(f"  nets_added        {len(new_nets):6d}")
    out.append(f"  nets_removed      {len(gone_nets):6d}")
    out.append(f"  nets_repinned     {len(repinned):6d}")
    out.append(f"  nets_rewired      {len(rewired):6d}   (same pins, other wires)")
    out.append(f"  nets_rerouted     {rerouted:6d}   (added, removed, repinned and rewired)")
    out.append("")
    out.append("Cells added by master:")
    out.append("")
    for master, count in sorted(masters.items()):
        out.append(f"  {master:32} {count:4d}")
    out.append("")
    out.append("Worst slack in ps of each mode and corner, on the start and after the ECO.")
    out.append("The last column counts only paths through a cell or pin of the ECO.")
    out.append("")
    out.append(f"  {'mode':6} {'corner':6} {'check':6} {'start':>8} {'eco':>8} {'eco new':>8}")
    for mode in MODES:
        for corner, label in CORNERS:
            start = timing.get(("start", mode, corner))
            eco = timing.get(("eco", mode, corner))
            for check in ("setup", "hold"):
                columns = []
                for table, scope in ((start, "all"), (eco, "all"), (eco, "new")):
                    row = table.get((check, scope)) if table else None
                    columns.append(slack_text(row) if row else "?")
                out.append(f"  {mode:6} {label:6} {check:6} {columns[0]:>8} {columns[1]:>8} {columns[2]:>8}")
    out.append("")
    out.append("Worst endpoints after the ECO:")
    out.append("")
    for mode in MODES:
        for corner, label in CORNERS:
            eco = timing.get(("eco", mode, corner), {})
            for check in ("setup", "hold"):
                for scope in ("all", "new"):
                    row = eco.get((check, scope))
                    if row and row[0] is not None:
                        out.append(f"  {mode:5} {label} {check:5} {scope:3} {slack_text(row):>8}  {row[1]}")
    out.append("")
    for path in missing:
        out.append(f"missing timing table {path}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized),
                        ("moved", moved), ("net_added", new_nets), ("net_removed", gone_nets),
                        ("net_repinned", repinned), ("net_rewired", rewired)):
        for name in names:
            out.append(f"{kind:12} {name}")

    with open(report_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    failed = bool(moved or resized or missing)
    if failed:
        print(f"{report_path}: {len(moved)} start cells moved, {len(resized)} resized, "
              f"{len(missing)} timing tables missing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

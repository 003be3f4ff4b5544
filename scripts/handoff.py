#!/usr/bin/env python3
# =============================================================================
# handoff.py  Hand-off folder and its manifest
# =============================================================================
"""Usage: handoff.py RUN BUILD OUT_DIR ENTRY ...

ENTRY is LEVEL|VIEW|CORNER|SOURCE|NAME|SAME. NAME is the file's name in
OUT_DIR, or - for a file that is only checked. SAME lists files, joined by +,
that must be identical to SOURCE, and may be empty. VIEW signoff writes a
summary of a sign-off report.json, and VIEW checks adds the verdict lines of a
check's log to NAME. Every other view is copied. A missing or changed input
fails the run and leaves no folder. The sign-off reports name their inputs
under build/, which stands for BUILD. HANDOFF_RELEASE names the release in
the manifest, and HANDOFF_NOTE, where set, adds a note to its head."""

import hashlib
import json
import os
import re
import shutil
import sys


class Refused(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# -----------------------------------------------------------------------------
# Summaries
# -----------------------------------------------------------------------------
def signoff_summary(path, level, run):
    with open(path) as handle:
        report = json.load(handle)
    lines = ["Sign-off of %s, %s" % (level, run), "",
             "verdict   %s" % report.get("verdict"),
             "release   %s" % report.get("release"),
             "version   %s" % report.get("version"),
             "not run   %s" % (", ".join(report.get("not_run", [])) or "none"), "", "Checks", ""]
    for name, check in report.get("checks", {}).items():
        failing = [item.get("text", "") for item in check.get("items", []) if item.get("status") not in ("pass",)]
        lines.append("%-12s %-8s %s" % (name, check.get("status"), "; ".join(failing)))
    lines += ["", "Figures", ""]
    for name, value in sorted(report.get("figures", {}).items()):
        value = value.get("value") if isinstance(value, dict) else value
        lines.append("%-36s %s" % (name, "%.6g" % value if isinstance(value, float) else value))
    return "\n".join(lines) + "\n", report


def check_lines(path):
    """The verdict lines of one check's log, each once, in order."""
    seen, lines = set(), []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if re.match(r"^(PASS|FAIL|INFO|NOTE)\s", line) and line not in seen:
                seen.add(line)
                lines.append(line)
    if not lines:
        lines.append("FAIL  no verdict in %s" % path)
    return lines


# -----------------------------------------------------------------------------
# Collection
# -----------------------------------------------------------------------------
def collect(run, build, out_dir, entries):
    staging = out_dir.rstrip("/") + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)

    rows, reports, checks, notes = [], {}, {}, []
    for entry in entries:
        fields = entry.split("|")
        if len(fields) != 6:
            raise Refused("entry '%s' has not six fields" % entry)
        level, view, corner, source, name, same = fields
        if not os.path.isfile(source):
            raise Refused("%s %s %s: %s is missing" % (level, view, corner, source))
        for other in filter(None, same.split("+")):
            if not os.path.isfile(other):
                raise Refused("%s %s: %s is missing" % (level, view, other))
            if digest(other) != digest(source):
                raise Refused("%s %s: %s differs from %s, so they are not of one build" % (level, view, source, other))

        target = os.path.join(staging, name)
        if name != "-":
            os.makedirs(os.path.dirname(target), exist_ok=True)
        if view == "signoff":
            text, report = signoff_summary(source, level, run)
            reports[level] = (source, report)
            with open(target, "w") as handle:
                handle.write(text)
        elif view == "report":
            with open(source) as handle:
                found = re.search(r"\(RUN=([^)]*)\)", handle.readline())
            if not found or found.group(1) != run:
                raise Refused("%s was written for run %s, not %s" % (source, found.group(1) if found else "none", run))
            shutil.copyfile(source, target)
        elif view == "checks":
            checks.setdefault(name, []).append((level, corner, source))
            continue
        elif name == "-":
            rows.append((None, level, view, corner, digest(source), source))
            continue
        else:
            shutil.copyfile(source, target)
        rows.append((name, level, view, corner, digest(target), source))

    for name, logs in checks.items():
        text = []
        for level, check, source in logs:
            lines = check_lines(source)
            verdict = "FAIL" if any(line.startswith("FAIL") for line in lines) else "PASS"
            text.append("%s  %s" % (verdict, check))
            text.extend("      " + line for line in lines)
            text.append("")
        target = os.path.join(staging, name)
        with open(target, "w") as handle:
            handle.write("Own checks, %s\n\n" % run + "\n".join(text))
        rows.append((name, "design", "own checks", "all", digest(target), os.path.dirname(logs[0][2])))

    # Every input that a sign-off run read must be the file that it read, and
    # each level's layout must be among them.
    for level, (path, report) in reports.items():
        signed = {os.path.normpath(re.sub(r"^build/", build.rstrip("/") + "/", key)): sha
                  for key, sha in report.get("inputs", {}).items()}
        found = set()
        for name, level_, view, corner, sha, source in rows:
            if view in ("signoff", "own checks") or os.path.normpath(source) not in signed:
                continue
            if signed[os.path.normpath(source)] != sha:
                raise Refused("%s differs from the file that the sign-off in %s read" % (source, path))
            if level_ == level:
                found.add(view)
        for view in ("GDS", "DEF"):
            if view not in found:
                raise Refused("the %s of %s is not among the inputs of %s" % (view, level, path))

    # The sign-off extracts each corner from one layout. Where the corners'
    # files are identical, the RC is the same at every corner, which is said.
    for level in sorted({row[1] for row in rows}):
        spefs = [row for row in rows if row[1] == level and row[2] == "SPEF"]
        if spefs:
            notes.append("%s: the SPEF handed off is the one that sign-off timed, from %s"
                         % (level, os.path.dirname(spefs[0][5])))
        if len(spefs) > 1 and len({row[4] for row in spefs}) == 1:
            figures = reports.get(level, (None, {}))[1].get("figures", {})
            capacitance = [figures.get("wire_capacitance_%s_pf" % row[3]) for row in spefs]
            capacitance = [value.get("value") if isinstance(value, dict) else value for value in capacitance]
            notes.append("%s: the SPEF of %s is one extraction with one rule set, identical at every corner, "
                         "so the RC is the same at each (wire capacitance %s pF)"
                         % (level, ", ".join(row[3] for row in spefs),
                            ", ".join("%.2f" % value for value in capacitance if value is not None) or "not given"))

    manifest = os.path.join(staging, "MANIFEST.tsv")
    with open(manifest, "w") as handle:
        release = os.environ.get("HANDOFF_RELEASE")
        if not release:
            raise Refused("the release is not named (HANDOFF_RELEASE)")
        handle.write("# Hand-off of Wollongong-TIMC %s, run %s. Written by scripts/handoff.py (make handoff).\n"
                     % (release, run))
        if os.environ.get("HANDOFF_NOTE"):
            notes.insert(0, os.environ["HANDOFF_NOTE"])
        for note in notes:
            handle.write("# %s\n" % note)
        handle.write("file\tlevel\tview\tcorner or mode\tsha256\tsource\trun\n")
        for name, level, view, corner, sha, source in rows:
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (name or "(checked, not handed off)", level, view,
                                                           corner, sha, source, run))

    shutil.rmtree(out_dir, ignore_errors=True)
    os.rename(staging, out_dir)
    return rows, notes


def main(arguments):
    if len(arguments) < 4:
        print(__doc__)
        return 2
    run, build, out_dir, entries = arguments[0], arguments[1], arguments[2], arguments[3:]
    try:
        rows, notes = collect(run, build, out_dir, entries)
    except (Refused, OSError, ValueError) as error:
        shutil.rmtree(out_dir.rstrip("/") + ".partial", ignore_errors=True)
        print("FAIL  handoff  %s" % error)
        return 1
    for note in notes:
        print("NOTE  handoff  %s" % note)
    print("PASS  handoff  %d files in %s, listed in MANIFEST.tsv" % (sum(1 for row in rows if row[0]), out_dir))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

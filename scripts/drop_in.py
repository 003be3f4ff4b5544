#!/usr/bin/env python3
# =============================================================================
# drop_in.py  Layout against the released one it replaces
# =============================================================================
"""Usage: drop_in.py REFERENCE DEF [REFERENCE DEF ...]

Compares each DEF with the released REFERENCE: design name, die outline,
every pin's ports (position, orientation, layers, shapes), direction and use,
the pin order along each edge, the place and orientation of every macro, the
supply pins and special nets, and the supply grid on M8 and M9. Prints one
line per difference and exits 1 on any."""

import os
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUPPLY_USES = ("POWER", "GROUND")
GRID_LAYERS = ("M8", "M9")
LISTED = 200


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------
def section(text, name):
    """Statements of one DEF section, each as a list of tokens."""
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not found:
        return None
    body = found.group(1).replace("(", " ( ").replace(")", " ) ")
    statements = []
    for part in re.split(r";\s*(?=-\s|$)", body.strip()):
        tokens = part.replace(";", " ").split()
        if tokens and tokens[0] == "-":
            statements.append(tokens[1:])
    return statements


def number(token, scale):
    return round(float(token) / scale, 4)


def transform(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_pin(tokens, scale):
    pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
        elif keyword == "USE":
            pin["use"] = tokens[index]
        elif keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED",
                                                                   "COVER")):
            port = {"shapes": [], "at": None, "orient": "N", "status": None}
            pin["ports"].append(port)
            if keyword != "PORT":
                index -= 2
                continue
        if keyword in ("LAYER", "POLYGON", "VIA"):
            layer = tokens[index]
            values = []
            inside = False
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] in ("(", ")"):
                    inside = tokens[index] == "("
                elif inside:
                    values.append(number(tokens[index], scale))
                index += 1
            port["shapes"].append((keyword, layer, tuple(values)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            port["status"] = keyword
            port["at"] = (number(tokens[index + 1], scale), number(tokens[index + 2], scale))
            port["orient"] = tokens[index + 4]

    # Shapes are compared where they lie in the die, whatever the port's origin.
    for port in pin["ports"]:
        placed = []
        origin = port["at"] or (0.0, 0.0)
        for kind, layer, values in port["shapes"]:
            points = [transform(values[index:index + 2], port["orient"]) for index in range(0, len(values) - 1, 2)]
            points = [(round(origin[0] + x, 4), round(origin[1] + y, 4)) for x, y in points]
            if kind == "LAYER" and len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            placed.append((kind, layer, tuple(points)))
        port["placed"] = sorted(placed)
    return pin


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise ValueError("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    values = [number(value, scale) for value in re.findall(r"-?\d+", die.group(1))]
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design = {"die": [tuple(values[index:index + 2]) for index in range(0, len(values), 2)],
              "name": name.group(1) if name else None}

    pins = section(text, "PINS")
    components = section(text, "COMPONENTS")
    if pins is None or components is None:
        raise ValueError("%s: no PINS or COMPONENTS section" % path)
    design["pins"] = {tokens[0]: read_pin(tokens, scale) for tokens in pins}

    macros = {}
    for tokens in components:
        if STANDARD_CELL.search(tokens[1]):
            continue
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (token, (number(tokens[index + 2], scale), number(tokens[index + 3], scale)),
                         tokens[index + 5])
        macros[tokens[0]] = {"master": tokens[1], "place": place}
    design["macros"] = macros

    special = section(text, "SPECIALNETS") or []
    design["special"] = {}
    design["grid"] = {}
    for tokens in special:
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else None
        design["special"][tokens[0]] = use

        # Wires and vias of the grid, one segment from each ROUTED or NEW
        segment = None
        for token in tokens[1:] + ["NEW"]:
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if segment and segment[0] in GRID_LAYERS:
                    key = (tokens[0],) + tuple(segment)
                    design["grid"][key] = design["grid"].get(key, 0) + 1
                segment = []
            elif segment is not None:
                segment.append(token)
    return design


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def edge_of(die, pin):
    """The die edge nearest the pin's shapes, and the place along it."""
    points = [point for port in pin["ports"] for _, _, shape in port["placed"] for point in shape]
    if not points:
        return None, None
    x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2.0
    y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2.0
    x0, y0 = min(point[0] for point in die), min(point[1] for point in die)
    x1, y1 = max(point[0] for point in die), max(point[1] for point in die)
    distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distance, key=distance.get)
    return edge, (y if edge in ("west", "east") else x)


def pin_order(design):
    edges = {}
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        edge, place = edge_of(design["die"], pin)
        edges.setdefault(edge, []).append((place, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def port_text(port):
    at = "(%g, %g) um" % port["at"] if port["at"] else "no place"
    layers = ",".join(sorted({layer for _, layer, _ in port["placed"]})) or "no layer"
    return "%s %s on %s, %d shapes" % (at, port["orient"], layers, len(port["placed"]))


# A signal pin's net takes its driver's name inside the block, so only the
# supply pins' nets are compared.
def compare_pins(name, reference, design, differences):
    fields = ("net", "special", "direction", "use") if reference["use"] in SUPPLY_USES else ("direction", "use")
    for field in fields:
        if reference[field] != design[field]:
            differences.append("%s: %s %s, reference %s" % (name, field, design[field], reference[field]))
    if len(reference["ports"]) != len(design["ports"]):
        differences.append("%s: %d ports, reference %d" % (name, len(design["ports"]), len(reference["ports"])))
        return
    for index, (old, new) in enumerate(zip(reference["ports"], design["ports"])):
        where = name if len(reference["ports"]) == 1 else "%s port %d" % (name, index)
        if old["at"] != new["at"] or old["orient"] != new["orient"]:
            differences.append("%s: at %s, reference %s" % (where, port_text(new), port_text(old)))
        elif old["placed"] != new["placed"]:
            moved = [shape for shape in new["placed"] if shape not in old["placed"]]
            differences.append("%s: shapes %s, reference %s%s"
                               % (where, port_text(new), port_text(old),
                                  "; first changed %s %s" % (moved[0][1], moved[0][2]) if moved else ""))


def compare(reference_path, path):
    label = "drop-in/%s" % os.path.basename(os.path.dirname(os.path.abspath(path)))
    results = []
    try:
        reference, design = read_def(reference_path), read_def(path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        return [("FAIL", label, "cannot read: %s" % error)]
    results.append(("INFO", label, "%s against %s" % (path, reference_path)))

    # Name
    name = label + "/name"
    results.append(("PASS" if design["name"] == reference["name"] and design["name"] else "FAIL", name,
                     "design %s, reference %s" % (design["name"], reference["name"])))

    # Outline
    name = label + "/outline"
    if design["die"] == reference["die"]:
        results.append(("PASS", name, "die %s um" % " ".join("(%g, %g)" % point for point in design["die"])))
    else:
        results.append(("FAIL", name, "die %s um, reference %s um"
                        % (" ".join("(%g, %g)" % point for point in design["die"]),
                           " ".join("(%g, %g)" % point for point in reference["die"]))))

    # Signal pins and supply pins
    for part, wanted in (("pins", False), ("supply_pins", True)):
        name = "%s/%s" % (label, part)
        old = {pin: entry for pin, entry in reference["pins"].items() if (entry["use"] in SUPPLY_USES) == wanted}
        new = {pin: entry for pin, entry in design["pins"].items() if (entry["use"] in SUPPLY_USES) == wanted}
        differences = ["%s: missing" % pin for pin in sorted(set(old) - set(new))]
        differences += ["%s: not in the reference" % pin for pin in sorted(set(new) - set(old))]
        for pin in sorted(set(old) & set(new)):
            compare_pins(pin, old[pin], new[pin], differences)
        for text in differences[:LISTED]:
            results.append(("FAIL", name, text))
        if len(differences) > LISTED:
            results.append(("FAIL", name, "and %d more differences" % (len(differences) - LISTED)))
        if not differences and not new:
            results.append(("FAIL", name, "no pins of this kind in either"))
        elif not differences:
            shapes = sum(len(port["placed"]) for entry in new.values() for port in entry["ports"])
            results.append(("PASS", name, "%d pins, %d shapes, at the reference's places, layers and shapes, with "
                                          "its directions and uses" % (len(new), shapes)))

    # Order along each edge
    name = label + "/pin_order"
    old, new = pin_order(reference), pin_order(design)
    differences = []
    for edge in sorted(set(old) | set(new), key=str):
        first, second = old.get(edge, []), new.get(edge, [])
        if first == second:
            continue
        index = next((number for number, (a, b) in enumerate(zip(first, second)) if a != b),
                     min(len(first), len(second)))
        differences.append("%s edge: %d pins, reference %d, first difference at position %d (%s, reference %s)"
                           % (edge, len(second), len(first), index, second[index] if index < len(second) else "end",
                              first[index] if index < len(first) else "end"))
    for text in differences:
        results.append(("FAIL", name, text))
    if not differences:
        results.append(("PASS", name, ", ".join("%s %d" % (edge, len(pins)) for edge, pins in sorted(new.items(), key=str))
                        + " pins in the reference's order"))

    # Macros
    name = label + "/macros"
    differences = ["%s: missing" % macro for macro in sorted(set(reference["macros"]) - set(design["macros"]))]
    differences += ["%s (%s): not in the reference" % (macro, design["macros"][macro]["master"])
                    for macro in sorted(set(design["macros"]) - set(reference["macros"]))]
    for macro in sorted(set(reference["macros"]) & set(design["macros"])):
        first, second = reference["macros"][macro], design["macros"][macro]
        if first["master"] != second["master"]:
            differences.append("%s: master %s, reference %s" % (macro, second["master"], first["master"]))
        if second["place"] is None or first["place"] is None:
            differences.append("%s: unplaced" % macro)
        elif first["place"][1:] != second["place"][1:]:
            differences.append("%s: at (%g, %g) %s, reference (%g, %g) %s"
                               % ((macro,) + second["place"][1] + (second["place"][2],) + first["place"][1]
                                  + (first["place"][2],)))
    for text in differences:
        results.append(("FAIL", name, text))
    if not differences:
        masters = {}
        for entry in design["macros"].values():
            masters[entry["master"]] = masters.get(entry["master"], 0) + 1
        listed = ", ".join("%d %s" % (count, master) for master, count in sorted(masters.items()))
        results.append(("PASS", name, "%s at the reference's places and orientations" % listed if listed
                        else "no macros in either"))

    # Special nets
    name = label + "/special_nets"
    if design["special"] == reference["special"] and design["special"]:
        results.append(("PASS", name, " ".join("%s (%s)" % item for item in sorted(design["special"].items()))))
    else:
        results.append(("FAIL", name, "%s, reference %s"
                        % (" ".join("%s (%s)" % item for item in sorted(design["special"].items())) or "none",
                           " ".join("%s (%s)" % item for item in sorted(reference["special"].items())) or "none")))

    # Supply grid
    name = label + "/grid"
    old, new = reference["grid"], design["grid"]
    missing = sorted(key for key in old if new.get(key, 0) < old[key])
    added = sorted(key for key in new if old.get(key, 0) < new[key])
    for kind, keys in (("missing", missing), ("not in the reference", added)):
        for key in keys[:LISTED]:
            results.append(("FAIL", name, "%s %s: %s" % (key[0], " ".join(key[1:]), kind)))
        if len(keys) > LISTED:
            results.append(("FAIL", name, "and %d more %s" % (len(keys) - LISTED, kind)))
    if not missing and not added:
        count = sum(new.values())
        layers = " and ".join(GRID_LAYERS)
        text = ("%d wires and vias of the special nets on %s, as the reference's" % (count, layers) if count
                else "no special wiring on %s in either" % layers)
        results.append(("PASS", name, text))
    return results


def main(arguments):
    if not arguments or len(arguments) % 2:
        print(__doc__)
        return 2
    failed = 0
    for index in range(0, len(arguments), 2):
        for verdict, name, text in compare(arguments[index], arguments[index + 1]):
            print("%-4s  %-30s %s" % (verdict, name, text))
            failed += verdict == "FAIL"
    print("%d difference%s" % (failed, "" if failed == 1 else "s") if failed else "no differences")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

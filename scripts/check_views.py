#!/usr/bin/env python3
# Hand-off views check

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

# Largest difference allowed between a model figure and flat timing, in ns. The model gives each output the
# table of its driving cell, which leaves out the resistance of the wire to the pin under the external load.
TOLERANCE_NS = {"setup": 0.005, "hold": 0.005, "clock_to_output_max": 0.040}

CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
SHIFT_PERIOD = 40.0
OUTPUT_LOAD_PF = 0.020

failures = []


def report(ok, text):
    print(f"check_views: {'ok  ' if ok else 'FAIL'} {text}", flush=True)
    if not ok:
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) \{?([^{}]*)\}?\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


# Abstract

def parse_lef(path):
    lef = {"pins": {}, "obstructions": {}, "size": None}
    header = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS")
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(" ;").split()
        if words[0] in header or line in ("END UNITS", "END LIBRARY"):
            continue
        if words[0] == "MACRO":
            lef["name"] = words[1]
            section = "macro"
        elif words[0] == "SIZE" and section == "macro":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section == "macro":
            pin = {"name": words[1], "rects": [], "gate": 0.0, "diffusion": 0.0}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "ANTENNAMODEL" and section == "pin":
            pass
        elif words[0] == "ANTENNAGATEAREA" and section == "pin":
            pin["gate"] += float(words[1])
        elif words[0] == "ANTENNADIFFAREA" and section == "pin":
            pin["diffusion"] += float(words[1])
        elif words[0] == "PORT" and section == "pin":
            section = "port"
        elif words[0] == "OBS" and section == "macro":
            section = "obstructions"
        elif words[0] == "LAYER" and section in ("port", "obstructions"):
            layer = words[1]
        elif words[0] == "RECT" and section == "port":
            pin["rects"].append((layer, tuple(float(word) for word in words[1:5])))
        elif words[0] == "RECT" and section == "obstructions":
            lef["obstructions"].setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
        elif line == "END" and section == "port":
            section = "pin"
        elif line == "END" and section == "obstructions":
            section = "macro"
        elif words == ["END", pin["name"] if pin else ""] and section == "pin":
            section = "macro"
        elif words == ["END", lef.get("name")] and section == "macro":
            section = None
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if lef["size"] is None or not lef["pins"]:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return lef


def group_of(name, groups):
    for index, pattern in enumerate(groups):
        if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern):
            return index
    return None


def check_lef(lef, settings, ports):
    width, height = lef["size"]
    edges = {
        "west": (settings["west_pins"], settings["horizontal_pin_layer"][0]),
        "east": (settings["east_pins"], settings["horizontal_pin_layer"][0]),
        "south": (settings["south_pins"], settings["vertical_pin_layer"][0]),
    }
    supply_layer = settings["supply_top_layer"][0]
    chip_layer = settings["chip_layer"][0]

    # Make every port of the model a pin of the abstract
    pins = set(lef["pins"])
    report(pins == set(ports), f"{len(pins)} abstract pins, {len(ports)} model ports"
           + (f"; only in the abstract {', '.join(sorted(pins - set(ports))[:4])}" if pins - set(ports) else "")
           + (f"; only in the model {', '.join(sorted(set(ports) - pins)[:4])}" if set(ports) - pins else ""))
    signal = {name: pin for name, pin in lef["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}

    # Put every signal pin on its stated edge and layer
    spans = {edge: {} for edge in edges}
    misplaced = []
    for name, pin in sorted(signal.items()):
        found = [(edge, group_of(name, patterns)) for edge, (patterns, _) in edges.items()]
        found = [(edge, index) for edge, index in found if index is not None]
        if len(found) != 1 or not pin["rects"]:
            misplaced.append(f"{name} matches {len(found)} edges")
            continue
        edge, index = found[0]
        layer = edges[edge][1]
        for rect_layer, (x0, y0, x1, y1) in pin["rects"]:
            touches = {"west": abs(x0) < 1e-6, "east": abs(x1 - width) < 1e-6, "south": abs(y0) < 1e-6}[edge]
            if rect_layer != layer or not touches:
                misplaced.append(f"{name} on {rect_layer} at ({x0}, {y0}) is not on the {edge} edge on {layer}")
            along = (y0 + y1) / 2 if edge != "south" else (x0 + x1) / 2
            low, high = spans[edge].get(index, (along, along))
            spans[edge][index] = (min(low, along), max(high, along))
    report(not misplaced, f"{len(signal) - len(misplaced)} of {len(signal)} signal pins on their stated edge and layer"
           + (f"; {'; '.join(misplaced[:4])}" if misplaced else ""))

    # Keep the stated order of the groups along each edge
    for edge, (patterns, _) in edges.items():
        order = [spans[edge][index] for index in sorted(spans[edge])]
        if edge == "south":
            ordered = all(first[1] < second[0] for first, second in zip(order, order[1:]))
            direction = "west to east"
        else:
            ordered = all(first[0] > second[1] for first, second in zip(order, order[1:]))
            direction = "north to south"
        report(ordered and len(order) == len(patterns),
               f"{edge} pins in the order {' '.join(patterns)} from {direction}")

    # Give every signal pin its antenna areas
    bare = [name for name, pin in signal.items()
            if (pin["direction"] == "INPUT" and pin["gate"] <= 0) or (pin["direction"] == "OUTPUT" and pin["diffusion"] <= 0)]
    report(not bare, f"antenna areas on every signal pin (gate on inputs, diffusion on outputs)"
           + (f"; missing on {', '.join(sorted(bare)[:4])}" if bare else ""))

    # Cover the whole die with obstructions on the signal layers
    for layer in settings["track_layers"]:
        covered = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in lef["obstructions"].get(layer, []))
        report(covered, f"obstruction on {layer} over the whole block, 0 0 {width} {height}")

    # Put the supply pins on the stated top layer as regular stripes
    stripe_width, stripe_pitch = (float(value) for value in settings["topmetal1_stripe"][:2])
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin.get("use") != use:
            report(False, f"supply pin {name} with USE {use}")
            continue
        layers = {layer for layer, _ in pin["rects"]}
        rects = sorted(rect for _, rect in pin["rects"])
        widths = {round(x1 - x0, 3) for x0, _, x1, _ in rects}
        pitches = {round(second[0] - first[0], 3) for first, second in zip(rects, rects[1:])}
        report(layers == {supply_layer} and widths == {stripe_width} and pitches == {stripe_pitch},
               f"{name}: {len(rects)} stripes on {' '.join(sorted(layers))}, width {' '.join(map(str, sorted(widths)))} um, "
               f"pitch {' '.join(map(str, sorted(pitches)))} um, stated {supply_layer} {stripe_width} um at {stripe_pitch} um")

    # Leave the chip's layer empty
    on_chip_layer = [name for name, pin in lef["pins"].items() if any(layer == chip_layer for layer, _ in pin["rects"])]
    report(not on_chip_layer and chip_layer not in lef["obstructions"],
           f"nothing on {chip_layer}" + (f"; pins {', '.join(on_chip_layer[:4])}" if on_chip_layer else "")
           + ("; an obstruction" if chip_layer in lef["obstructions"] else ""))


# Timing models

def parse_liberty(path):
    root = {"type": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        group = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if group:
            child = {"type": group.group(1), "args": [arg.strip().strip('"') for arg in group.group(2).split(",")],
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1]["attributes"][complex_.group(1)] = complex_.group(2)
        elif line == "}" and len(stack) > 1:
            stack.pop()
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups not closed")
    return root


def numbers(attribute):
    return [float(value) for value in attribute.strip().strip('"').replace('"', "").replace(" ", "").split(",") if value]


def table_value(table, load):
    values = numbers(table["attributes"]["values"])
    if "index_1" not in table["attributes"]:
        if len(values) != 1:
            raise ValueError(f"table without index has {len(values)} values")
        return values[0]
    index = numbers(table["attributes"]["index_1"])
    if len(index) != len(values):
        raise ValueError("index_1 and values differ in length")
    position = 1
    while position < len(index) - 1 and index[position] < load:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_figures(library):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(child for child in group["groups"] if child["type"] == "pin")
    figures = {}
    names = set()
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output_max"}
    tables = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
    for pin in pins:
        name = pin["args"][0]
        names.add(name)
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind not in kinds or timing["attributes"].get("related_pin") != "clk":
                raise ValueError(f"{name}: arc {kind} from {timing['attributes'].get('related_pin')} not known")
            for table in timing["groups"]:
                if table["type"] in tables:
                    figures[(name, kinds[kind], tables[table["type"]])] = table_value(table, OUTPUT_LOAD_PF)
    return names, figures


def check_liberty(corner, library, flat, flat_ocv):
    attributes = library["groups"][0]["attributes"] if library["groups"] else {}
    voltage, temperature = CORNERS[corner]
    report(abs(float(attributes.get("nom_voltage", "nan")) - voltage) < 1e-6
           and abs(float(attributes.get("nom_temperature", "nan")) - temperature) < 1e-6,
           f"pimd_{corner}.lib is at {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C, "
           f"stated {voltage} V and {temperature} C")
    names, model = model_figures(library["groups"][0])

    # Hold every model figure to the flat one without derates, as write_timing_model works
    worst = {}
    missing = []
    for key, value in flat.items():
        if key[1] == "clock_to_output_min":
            continue
        if key not in model:
            missing.append(" ".join(key))
            continue
        difference = model[key] - value
        if key[1] not in worst or abs(difference) > abs(worst[key[1]][0]):
            worst[key[1]] = (difference, key, model[key], value)
    extra = sorted(" ".join(key) for key in set(model) - set(flat))
    report(not missing and not extra, f"{corner}: {len(model)} model figures, {len(flat) - len(missing)} flat figures matched"
           + (f"; no model arc for {', '.join(missing[:4])}" if missing else "")
           + (f"; no flat path for {', '.join(extra[:4])}" if extra else ""))
    for kind in ("setup", "hold", "clock_to_output_max"):
        if kind not in worst:
            report(False, f"{corner}: no {kind} figure compared")
            continue
        difference, key, model_value, flat_value = worst[kind]
        report(abs(difference) <= TOLERANCE_NS[kind],
               f"{corner}: {kind} largest difference {difference * 1000:+.1f} ps at {key[0]} ({key[2]}), "
               f"model {model_value:.4f} ns, flat {flat_value:.4f} ns, tolerance {TOLERANCE_NS[kind] * 1000:.0f} ps")

    # Show what the model leaves to the chip: on-chip variation, and the early clock-to-output
    for kind in ("setup", "hold", "clock_to_output_max"):
        gaps = sorted((value - model[key], key[0]) for key, value in flat_ocv.items() if key[1] == kind and key in model)
        if gaps:
            print(f"check_views: note {corner}: with 5% derates the flat {kind} lies {gaps[0][0]:+.3f} to "
                  f"{gaps[-1][0]:+.3f} ns from the model's, most at {gaps[-1][1]}", flush=True)
    for label, figures in (("without", flat), ("with", flat_ocv)):
        gaps = sorted((model[(name, "clock_to_output_max", edge)] - value, name)
                      for (name, kind, edge), value in figures.items()
                      if kind == "clock_to_output_min" and (name, "clock_to_output_max", edge) in model)
        if gaps:
            print(f"check_views: note {corner}: {label} derates the model's clock-to-output lies {gaps[0][0]:+.3f} to "
                  f"{gaps[-1][0]:+.3f} ns from the flat early one, most at {gaps[-1][1]}", flush=True)
    return names


def read_flat(path):
    flat = {}
    with open(path, newline="") as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no figures")
    for row in rows:
        flat.setdefault((row["corner"], row["derate"]), {})[(row["port"], row["figure"], row["edge"])] = float(row["ns"])
    return flat


# Other views

def check_files(views, gds, periods):
    expected = ["pimd.lef", "pimd.v", "pimd_func.sdc", "pimd_shift.sdc"]
    expected += [f"pimd_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    for name in expected:
        path = views / name
        report(path.is_file() and path.stat().st_size > 0, f"{path} is there")
    report(Path(gds).is_file() and Path(gds).stat().st_size > 0, f"{gds} is there")
    for mode, period in periods.items():
        path = views / f"pimd_{mode}.sdc"
        text = path.read_text() if path.is_file() else ""
        match = re.search(r"create_clock -name clk -period ([\d.]+) \[get_ports \{clk\}\]", text)
        report(bool(match) and abs(float(match.group(1)) - period) < 1e-6,
               f"pimd_{mode}.sdc clocks clk at {match.group(1) if match else 'no'} ns, stated {period} ns")
        report("set_input_delay" in text and "set_output_delay" in text and "set_driving_cell" in text,
               f"pimd_{mode}.sdc has port delays and drivers")
    for corner in CORNERS:
        path = views / f"pimd_{corner}.spef"
        head = path.open().read(2000) if path.is_file() else ""
        report(head.startswith("*SPEF") and '*DESIGN "pimd"' in head, f"pimd_{corner}.spef begins with a SPEF header for pimd")
    path = views / "pimd.v"
    found = False
    if path.is_file():
        with path.open() as channel:
            found = any(line.startswith("module pimd") for line in channel)
    report(found, "pimd.v holds module pimd")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/pimd/views")
    parser.add_argument("--gds", default="build/pimd/final.gds")
    parser.add_argument("--flat", default="build/pimd/reports/port_timing.tsv")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--func-period", type=float, required=True)
    arguments = parser.parse_args()
    views = Path(arguments.views)
    print(f"check_views: {views} against {arguments.flat}", flush=True)

    try:
        check_files(views, arguments.gds, {"func": arguments.func_period, "shift": SHIFT_PERIOD})
        settings = read_settings(arguments.settings)
        needed = ["west_pins", "east_pins", "south_pins", "horizontal_pin_layer", "vertical_pin_layer",
                  "supply_top_layer", "chip_layer", "track_layers", "topmetal1_stripe"]
        absent = [key for key in needed if key not in settings]
        if absent:
            raise ValueError(f"{arguments.settings}: no {', '.join(absent)}")
        flat = read_flat(arguments.flat)
        ports = None
        for corner in CORNERS:
            for derate in ("none", "ocv"):
                if (corner, derate) not in flat:
                    raise ValueError(f"{arguments.flat}: no figures at the {corner} corner with derate {derate}")
            names = check_liberty(corner, parse_liberty(views / f"pimd_{corner}.lib"), flat[(corner, "none")],
                                  flat[(corner, "ocv")])
            if ports is not None:
                report(names == ports, f"{corner}: the same ports as the slow model")
            ports = names if ports is None else ports
        check_lef(parse_lef(views / "pimd.lef"), settings, ports)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(False, f"could not finish: {error}")

    if failures:
        print(f"check_views: FAILED, {len(failures)} items", flush=True)
        return 1
    print("check_views: PASSED", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

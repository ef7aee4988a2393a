#!/usr/bin/env python3
"""Supply current density and static drop"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

SCALE = 1.25
DENSITY_SHARE = 0.60
DROP_LIMIT_PCT = 2.0

# Corners and their core supply
CORNERS = [("slow", "slow_1p08V_125C", 1.08), ("typ", "typ_1p20V_25C", 1.20), ("fast", "fast_1p32V_m40C", 1.32)]
POWER_CORNER = "typ"
FAST_SPEF = "fast_1p32V_m40C.spef"
POWER_MATCH = 0.005

# Busiest window of the workload
# make peak-window measures the factor on the same layout and writes it to this file.
WINDOW_FILE = "build/peak_window/window_factor.json"
WINDOW_RANGE = (1.0, 5.0)

# Lifetime derating of the kit's limits
# The LEF values are those of the SG13G2 Process Specification (section 2.15, Maximum Current Densities), which
# give 0.01% failures after 11 years at 105 C. The part must last 15 years, and its junction is taken at 125 C,
# the slow corner, because the cabinet's temperature is not specified. Black's equation with n = 2 and
# Ea = 0.7 eV, usual for aluminium lines, then gives a factor of 0.50.
REFERENCE_YEARS = 11.0
REFERENCE_KELVIN = 105.0 + 273.15
MISSION_YEARS = 15.0
MISSION_KELVIN = 125.0 + 273.15
ACTIVATION_EV = 0.7
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617e-5

CUT_LAYERS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
BIN_UM = 50.0
TOLERANCE_UM = 0.01
INNER_MARGIN_UM = 30.0


def fail(message):
    print(f"grid: FAIL {message}")
    sys.exit(1)


def read_window_factor(path, def_file):
    """Busiest window's core power over the whole run's, measured on the layout checked"""
    if not os.path.exists(path):
        fail(f"missing window factor {path}, run make peak-window")
    try:
        with open(path) as stream:
            result = json.load(stream)
        factor = float(result["window_factor"])
        digest = result["def_sha256"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the window factor in {path}: {error}")
    if not math.isfinite(factor) or not WINDOW_RANGE[0] <= factor <= WINDOW_RANGE[1]:
        fail(f"window factor {factor} in {path} lies outside {WINDOW_RANGE[0]} to {WINDOW_RANGE[1]}")
    if def_digest(def_file) != digest:
        fail(f"the window factor in {path} was measured on another layout than {def_file}, run make peak-window")
    print(f"grid: window factor {factor:.3f} from {path}, {result.get('busiest_window', '?')} at the "
          f"{result.get('corner', '?')} corner")
    return factor, result


def lifetime_derate():
    temperature = math.exp(ACTIVATION_EV / BOLTZMANN_EV * (1.0 / MISSION_KELVIN - 1.0 / REFERENCE_KELVIN))
    return (REFERENCE_YEARS / MISSION_YEARS * temperature) ** (1.0 / CURRENT_EXPONENT)


def read_limits(lef_path):
    """DC limits in mA per um of width (wires) or mA per cut (vias)"""
    # The process specification gives the cut layers' values per via. LEF would read them per square micron,
    # which would be about 28 times tighter for Via1, so they are applied per cut.
    if not os.path.exists(lef_path):
        fail(f"missing technology LEF {lef_path}")
    limits = {}
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            start = re.match(r"^LAYER\s+(\S+)", line)
            if start:
                layer = start.group(1)
                continue
            if re.match(r"^END\s+", line):
                layer = None
                continue
            density = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if density and layer:
                limits[layer] = float(density.group(1))
    for layer in ["Metal1", "Metal5", "TopMetal1", "TopMetal2", "Via1", "TopVia1", "TopVia2"]:
        if layer not in limits:
            fail(f"{lef_path} gives no DCCURRENTDENSITY for {layer}")
    return limits


def read_shapes(path):
    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "W" and len(fields) == 7:
                    net, layer = fields[1], fields[2]
                    box = tuple(float(value) for value in fields[3:7])
                    wires[net][layer].append(box)
                elif fields[0] == "V" and len(fields) == 11:
                    net, cut = fields[1], fields[2]
                    box = tuple(float(value) for value in fields[5:9])
                    vias[net][cut].append({"box": box, "cuts": int(fields[9]), "current": 0.0, "segments": 0})
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"cannot read line {number} of {path}: {line.strip()}")
    return wires, vias


def bin_index(boxes_by_layer, grow):
    """Spatial bins of boxes for each layer"""
    index = {}
    for layer, boxes in boxes_by_layer.items():
        bins = defaultdict(list)
        for item in boxes:
            box = item["box"] if isinstance(item, dict) else item
            for column in range(int((box[0] - grow) // BIN_UM), int((box[2] + grow) // BIN_UM) + 1):
                for row in range(int((box[1] - grow) // BIN_UM), int((box[3] + grow) // BIN_UM) + 1):
                    bins[(column, row)].append(item)
        index[layer] = bins
    return index


def inside(box, x, y, grow):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


def read_rows(path, columns):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if header != columns:
            fail(f"{path} has columns {header}, expected {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"cannot read line {number} of {path}: {row}")
            yield number, row


def number_of(text, path, number):
    try:
        value = float(text)
    except ValueError:
        fail(f"cannot read the number '{text}' on line {number} of {path}")
    if not math.isfinite(value):
        fail(f"value '{text}' on line {number} of {path}")
    return value


CORNER_POWER_TCL = """\
source {views}
read_layout_lefs
read_corner_liberty {corner}
read_layout_def {definition}
read_spef {spef}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {ports}
# sign-off's activity file keeps its values in the so namespace
namespace eval ::so {{}}
source {activity}
report_power -digits 6
"""


def corner_power(arguments, signoff):
    """Core and pad power in mW at each corner, from sign-off's parasitics and workload activity"""
    views = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_views.tcl")
    inputs = {"ports": os.path.join(signoff, "power", "ports.sdc"), "activity": os.path.join(signoff, "activity", "activity.tcl")}
    runs = {}
    for corner, name, _ in CORNERS:
        spef = os.path.join(signoff, "parasitics", f"{name}.spef")
        for path in [spef, *inputs.values()]:
            if not os.path.exists(path):
                fail(f"missing {path}")
        script = os.path.join(arguments.out, f"power_{corner}.tcl")
        with open(script, "w") as stream:
            stream.write(CORNER_POWER_TCL.format(views=views, corner=corner, definition=os.path.abspath(arguments.def_file),
                                                 spef=os.path.abspath(spef), **{key: os.path.abspath(value) for key, value in inputs.items()}))
        log = open(os.path.join(arguments.out, f"power_{corner}.log"), "w")
        runs[corner] = (subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                         stdout=log, stderr=subprocess.STDOUT), log)

    # Total and pad rows of each report
    power = {}
    for corner, (process, log) in runs.items():
        status = process.wait()
        log.close()
        rows = {}
        with open(log.name) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 5 and fields[0] in ("Pad", "Total"):
                    rows[fields[0]] = float(fields[4]) * 1e3
        if status != 0 or "Total" not in rows:
            fail(f"the power run at the {corner} corner failed (exit {status}), see {log.name}")
        power[corner] = (rows["Total"], rows.get("Pad", 0.0))
    return power


def def_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def window_activity(window_path, result):
    """Activity file and pin list of the busiest window, written by the same window run"""
    folder = os.path.dirname(os.path.abspath(window_path))
    pins = os.path.join(folder, "pins.txt")
    if not os.path.exists(pins):
        fail(f"missing pin list {pins}, run make peak-window")
    try:
        start, stop = round(float(result["busiest_from_us"]) * 1e6), round(float(result["busiest_to_us"]) * 1e6)
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{window_path} gives no busiest window: {error}")
    activity = os.path.join(folder, "activity")
    names = sorted(os.listdir(activity)) if os.path.isdir(activity) else []
    for name in names:
        if not name.endswith(".txt"):
            continue
        with open(os.path.join(activity, name)) as stream:
            fields = stream.readline().split()
        if len(fields) >= 3 and fields[0] == "#" and fields[-2:] == [str(start), str(stop)]:
            return pins, os.path.join(activity, name)
    fail(f"no activity file of the busiest window ({start / 1e6:.3f} to {stop / 1e6:.3f} us) in {activity}, run make peak-window")


def window_solve(arguments, window_path, result, signoff):
    """Grid solved with every instance's own power in the busiest window, at the fast corner"""
    spef = os.path.join(signoff, "parasitics", FAST_SPEF)
    report = os.path.join(signoff, "report.json")
    for path in (spef, report):
        if not os.path.exists(path):
            fail(f"missing {path}")
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    if def_digest(arguments.def_file) not in inputs.values():
        fail(f"sign-off in {signoff} was not run on {arguments.def_file}, so its extraction is of another layout")
    pins, activity = window_activity(window_path, result)
    print(f"grid: activity {activity}, parasitics {spef}")

    # Solve both rails in one layout run
    for net in ("VDD", "VSS"):
        for kind in ("current", "voltage"):
            path = os.path.join(arguments.out, f"{net}.{kind}.csv")
            if os.path.exists(path):
                os.remove(path)
    environment = dict(os.environ, GRID_DEF=arguments.def_file, GRID_SPEF=spef, GRID_SDC=arguments.sdc, GRID_PINS=pins,
                       GRID_ACTIVITY=activity, GRID_OUT=arguments.out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grid_window.tcl")
    log_path = os.path.join(arguments.out, "window_solve.log")
    print(f"grid: solving the grid in the busiest window, log {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    core_ma = None
    finished = False
    with open(log_path) as stream:
        for line in stream:
            if line.startswith(("grid:", "layout:")):
                print(line.rstrip())
            found = re.match(r"^grid: window core power ([0-9.]+) mW .*, ([0-9.]+) mA at", line)
            if found:
                core_ma = float(found.group(2))
            finished |= line.strip() == "grid: window solve done"
            if re.match(r"^(Error|\[ERROR)", line):
                print(f"grid: {line.rstrip()}")
    if status != 0 or not finished or core_ma is None:
        fail(f"the window solve failed (exit {status}), see {log_path}")
    return core_ma


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", nargs="?", help="folder with NET.current.csv and NET.voltage.csv of the sign-off IR run, "
                        "for the scaled method")
    parser.add_argument("--method", choices=["window", "scaled"], default="window",
                        help="solve the grid with each instance's power in the busiest window, or scale sign-off's average run")
    parser.add_argument("--sdc", default="constraints/sandfish_func.sdc")
    parser.add_argument("--def", dest="def_file", default="build/flow/results/ihp-sg13g2/sandfish/base/6_final.def")
    parser.add_argument("--signoff", help="sign-off folder with report.json, parasitics, power and activity (default: above the "
                        "ir folder, or build/signoff/sandfish)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2, help="VDD of the IR run in volts")
    parser.add_argument("--window-factor", default=WINDOW_FILE, help="result of make peak-window")
    parser.add_argument("--out", default="build/checks/grid")
    parser.add_argument("--pixels", type=int, default=800)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = 0

    if not os.path.exists(arguments.def_file):
        fail(f"missing DEF {arguments.def_file}")
    window_factor, window = read_window_factor(arguments.window_factor, arguments.def_file)
    volts = {corner: supply for corner, _, supply in CORNERS}

    if arguments.method == "window":
        # Each instance's own current in the busiest window
        signoff = arguments.signoff or "build/signoff/sandfish"
        core_ma = window_solve(arguments, arguments.window_factor, window, signoff)
        arguments.ir = arguments.out
        supply = volts["fast"]
        peak_corner = drop_corner = "fast"
        peak_ma = core_ma
        current_scale = drop_scale = 1.0
        power = {}
        print(f"grid: peak core current {peak_ma:.2f} mA in the busiest window at the fast corner, each instance's current "
              f"solved at {SCALE} times its own")
    else:
        if not arguments.ir:
            fail("the scaled method needs the folder of sign-off's IR run")
        supply = arguments.supply

        # Workload power behind the currents
        signoff = arguments.signoff or os.path.dirname(os.path.abspath(arguments.ir.rstrip("/")))
        report_path = os.path.join(signoff, "report.json")
        if not os.path.exists(report_path):
            fail(f"missing sign-off report {report_path}")
        with open(report_path) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{report_path} has no power_mw figure")
        print(f"grid: sign-off's workload power {float(figures['power_mw']):.2f} mW at the {POWER_CORNER} corner")

        # Supply current at each corner
        # The IR run's currents come from the typical corner's power. The core current of each corner, from the same
        # activity, scales them, and the largest one times the busiest window's factor is the peak. The scaling takes
        # every cell's current to move by one factor. At the fast corner the memories' current rises by 1.44 against
        # 1.12 for the whole core, but the memories draw 3% of it on average.
        print("grid: computing power at every corner with sign-off's parasitics and activity")
        power = corner_power(arguments, signoff)
        if abs(power[POWER_CORNER][0] / float(figures["power_mw"]) - 1.0) > POWER_MATCH:
            fail(f"the {POWER_CORNER} corner gives {power[POWER_CORNER][0]:.3f} mW, sign-off {float(figures['power_mw']):.3f} mW, "
                 f"so the corner runs do not match sign-off's")
        core_ma = {corner: (total - pads) / volts[corner] for corner, (total, pads) in power.items()}
        for corner, name, corner_supply in CORNERS:
            total, pads = power[corner]
            print(f"grid: {name} {total:.2f} mW with pads, core {total - pads:.2f} mW, {core_ma[corner]:.2f} mA at {corner_supply:.2f} V")
        peak_corner = max(core_ma, key=core_ma.get)
        drop_corner = max(core_ma, key=lambda corner: core_ma[corner] / volts[corner])
        peak_ma = window_factor * core_ma[peak_corner]
        current_scale = SCALE * peak_ma / core_ma[POWER_CORNER]
        drop_scale = SCALE * window_factor * core_ma[drop_corner] / core_ma[POWER_CORNER]
        print(f"grid: peak core current {peak_ma:.2f} mA, the {peak_corner} corner's times {window_factor:.2f} for the busiest "
              f"window, so the IR run's currents are scaled by {current_scale:.3f} ({SCALE} times peak)")
        print(f"grid: drop judged at the {drop_corner} corner, {volts[drop_corner]:.2f} V, where the drop is the largest share of "
              f"the supply, the IR run's drop scaled by {drop_scale:.3f}")

    # Limits
    derate = lifetime_derate()
    lef_limits = read_limits(arguments.lef)
    print(f"grid: lifetime derating {derate:.3f} (11 years at 105 C to {MISSION_YEARS:.0f} years at {MISSION_KELVIN - 273.15:.0f} C), "
          f"limit {DENSITY_SHARE:.0%} of the derated LEF value")
    limits = {layer: DENSITY_SHARE * derate * value for layer, value in lef_limits.items()}

    # Supply shapes from the layout
    shapes_path = os.path.join(arguments.out, "shapes.txt")
    environment = dict(os.environ, GRID_DEF=arguments.def_file, GRID_SHAPES=shapes_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grid_shapes.tcl")
    print(f"grid: reading supply shapes of {arguments.def_file}")
    if os.path.exists(shapes_path):
        os.remove(shapes_path)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("grid:", "layout:")):
            print(line)
    if result.returncode != 0 or not os.path.exists(shapes_path):
        fail(f"reading the layout failed with exit code {result.returncode}")
    wires, vias = read_shapes(shapes_path)

    extent = [math.inf, math.inf, -math.inf, -math.inf]
    for net in wires:
        for boxes in wires[net].values():
            for box in boxes:
                extent = [min(extent[0], box[0]), min(extent[1], box[1]), max(extent[2], box[2]), max(extent[3], box[3])]
    if not math.isfinite(extent[0]):
        fail("the layout has no supply wires")
    size = max(extent[2] - extent[0], extent[3] - extent[1])
    pixel_um = size / arguments.pixels

    def pixel(x, y):
        column = min(arguments.pixels - 1, max(0, int((x - extent[0]) / pixel_um)))
        row = min(arguments.pixels - 1, max(0, int((y - extent[1]) / pixel_um)))
        return row, column

    density_map = numpy.full((arguments.pixels, arguments.pixels), numpy.nan)
    maps = {}
    summary = {}
    for net in ["VDD", "VSS"]:
        if net not in wires:
            fail(f"the layout has no wires on {net}")

        # Wires: current over width, each segment inside the widest grid shape that holds both ends
        wire_index = bin_index(wires[net], TOLERANCE_UM)
        via_index = bin_index(vias[net], TOLERANCE_UM)
        worst = {}
        judged = defaultdict(int)
        outside = defaultdict(int)
        inner_judged = defaultdict(int)
        inner_outside = defaultdict(int)
        grid_boxes = [box for layer in ("TopMetal1", "TopMetal2") for box in wires[net].get(layer, [])]
        if not grid_boxes:
            fail(f"the layout has no TopMetal1 or TopMetal2 wires on {net}")
        inner = (min(box[0] for box in grid_boxes) + INNER_MARGIN_UM, min(box[1] for box in grid_boxes) + INNER_MARGIN_UM,
                 max(box[2] for box in grid_boxes) - INNER_MARGIN_UM, max(box[3] for box in grid_boxes) - INNER_MARGIN_UM)
        over = 0
        path = os.path.join(arguments.ir, f"{net}.current.csv")
        print(f"grid: reading {path}")
        columns = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]
        for number, row in read_rows(path, columns):
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = (number_of(row[index], path, number) for index in (1, 2, 4, 5))
            current = abs(number_of(row[6], path, number)) * 1e3 * current_scale
            if layer0 == layer1:
                key = (int(x0 // BIN_UM), int(y0 // BIN_UM))
                width = 0.0
                for box in wire_index.get(layer0, {}).get(key, []):
                    if inside(box, x0, y0, TOLERANCE_UM) and inside(box, x1, y1, TOLERANCE_UM):
                        if abs(y1 - y0) < TOLERANCE_UM:
                            across = box[3] - box[1]
                        elif abs(x1 - x0) < TOLERANCE_UM:
                            across = box[2] - box[0]
                        else:
                            across = min(box[2] - box[0], box[3] - box[1])
                        width = max(width, across)
                central = inside(inner, x0, y0, 0.0) and inside(inner, x1, y1, 0.0)
                if width == 0.0:
                    outside[layer0] += 1
                    inner_outside[layer0] += central
                    continue
                inner_judged[layer0] += central
                if layer0 not in limits:
                    fail(f"no DC limit for {layer0}")
                ratio = current / width / limits[layer0]
                judged[layer0] += 1
                if ratio > worst.get(layer0, (0.0,))[0]:
                    worst[layer0] = (ratio, current / width, width, x0, y0, x1, y1)
                if ratio > 1.0:
                    over += 1
                    if over <= 10:
                        print(f"grid: {net} {layer0} at ({x0:.2f}, {y0:.2f}) carries {current / width:.3f} mA/um, "
                              f"limit {limits[layer0]:.3f}")
                spot = pixel((x0 + x1) / 2, (y0 + y1) / 2)
                density_map[spot] = numpy.nanmax([density_map[spot], ratio])
                continue

            # Vias: all segments between two layers that land in one via array add up
            cut = CUT_LAYERS.get((layer0, layer1)) or CUT_LAYERS.get((layer1, layer0))
            if cut is None:
                fail(f"segment between {layer0} and {layer1} on line {number} of {path} joins no adjacent layers")
            found = None
            for x, y in ((x0, y0), (x1, y1)):
                for via in via_index.get(cut, {}).get((int(x // BIN_UM), int(y // BIN_UM)), []):
                    if inside(via["box"], x, y, TOLERANCE_UM):
                        found = via
                        break
                if found:
                    break
            if found is None:
                outside[cut] += 1
                continue
            found["current"] += current
            found["segments"] += 1

        for cut, items in vias[net].items():
            if cut not in limits:
                fail(f"no DC limit for {cut}")
            for via in items:
                if via["segments"] == 0:
                    continue
                judged[cut] += 1
                allowed = limits[cut] * via["cuts"]
                ratio = via["current"] / allowed
                box = via["box"]
                if ratio > worst.get(cut, (0.0,))[0]:
                    worst[cut] = (ratio, via["current"], via["cuts"], box[0], box[1], box[2], box[3])
                if ratio > 1.0:
                    over += 1
                    if over <= 10:
                        print(f"grid: {net} {cut} array of {via['cuts']} at ({box[0]:.2f}, {box[1]:.2f}) carries "
                              f"{via['current']:.3f} mA, limit {allowed:.3f}")
                spot = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                density_map[spot] = numpy.nanmax([density_map[spot], ratio])

        # Results by layer
        for layer in sorted(judged, key=lambda name: list(lef_limits).index(name) if name in lef_limits else 99):
            ratio = worst.get(layer, (0.0,))[0]
            passed = ratio <= 1.0
            failures += not passed
            if layer.startswith(("Via", "TopVia")):
                detail = (f"{judged[layer]} arrays, worst {worst[layer][1]:.3f} mA through {worst[layer][2]} cuts"
                          if layer in worst else f"{judged[layer]} arrays, no current")
            else:
                detail = (f"{judged[layer]} segments, worst {worst[layer][1]:.3f} mA/um on {worst[layer][2]:.2f} um"
                          if layer in worst else f"{judged[layer]} segments, no current")
            print(f"grid: {'PASS' if passed else 'FAIL'} {net} {layer} current density: {ratio:.1%} of the limit "
                  f"({limits[layer]:.3f} {'mA per cut' if layer.startswith(('Via', 'TopVia')) else 'mA/um'}), {detail}")
        skipped = sum(outside.values())
        print(f"grid: {net} {skipped} segments lie inside cell, pad or memory pins and are not judged: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(outside.items())))
        # Match the current file to the layout
        # Away from the pads, every top-metal segment of the same layout lies on a grid wire.
        for layer in ["Metal1", "TopMetal1", "TopMetal2"]:
            share = inner_judged[layer] / max(1, inner_judged[layer] + inner_outside[layer])
            if judged.get(layer, 0) == 0 or layer != "Metal1" and share < 0.99:
                fail(f"{net} {layer}: only {share:.1%} of the segments of the current file inside the core ring lie on "
                     f"grid wires of {arguments.def_file}, so the two are not of the same layout")

        # Static drop at 1.25 times peak
        path = os.path.join(arguments.ir, f"{net}.voltage.csv")
        print(f"grid: reading {path}")
        drop_map = numpy.full((arguments.pixels, arguments.pixels), numpy.nan)
        worst_drop = (-1.0, "")
        pins = 0
        for number, row in read_rows(path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]):
            x, y, voltage = (number_of(row[index], path, number) for index in (3, 4, 5))
            if net == "VDD":
                if voltage > supply + 1e-6:
                    fail(f"{row[0]}/{row[1]} is at {voltage} V, above the {supply} V supply")
                drop = (supply - voltage) * drop_scale
            else:
                if voltage < -1e-6:
                    fail(f"{row[0]}/{row[1]} is at {voltage} V, below ground")
                drop = voltage * drop_scale
            pins += 1
            spot = pixel(x, y)
            drop_map[spot] = numpy.nanmax([drop_map[spot], 1e3 * drop])
            if drop > worst_drop[0]:
                worst_drop = (drop, f"{row[0]}/{row[1]}")
        if pins == 0:
            fail(f"{path} lists no pin")
        percent = 100.0 * worst_drop[0] / volts[drop_corner]
        passed = percent <= DROP_LIMIT_PCT
        failures += not passed
        print(f"grid: {'PASS' if passed else 'FAIL'} {net} static drop at {SCALE} times peak: {1e3 * worst_drop[0]:.2f} mV "
              f"({percent:.2f}% of {volts[drop_corner]:.2f} V) at {worst_drop[1]}, over {pins} pins, limit {DROP_LIMIT_PCT}%")
        maps[f"{net}_drop_mv"] = drop_map
        summary[f"{net}_drop_mv"] = 1e3 * worst_drop[0]

    # Map data for the pictures
    maps["current_density"] = density_map
    summary.update(method=arguments.method, peak_corner=peak_corner, peak_ma=peak_ma, window_factor=window_factor, scale=SCALE,
                   drop_corner=drop_corner, supply_v=volts[drop_corner], drop_limit_mv=10.0 * DROP_LIMIT_PCT * volts[drop_corner],
                   density_worst=numpy.nanmax(density_map) if numpy.isfinite(density_map).any() else 0.0,
                   x0_um=extent[0], y0_um=extent[1], pixel_um=pixel_um, power_mw={corner: power[corner] for corner in power})
    path = os.path.join(arguments.out, "maps.npz")
    numpy.savez_compressed(path, summary=json.dumps(summary), **maps)
    print(f"grid: map data {path}, {pixel_um:.1f} um per pixel")

    if failures:
        print(f"grid: {failures} checks failed")
        sys.exit(1)
    print("grid: every check passed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pad ring supply drop and current"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Keep the solve on one thread, because the ring's matrix is small and further threads only spin.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_grid_density import DENSITY_SHARE, DROP_LIMIT_PCT, SCALE, lifetime_derate, read_limits  # noqa: E402

IOVDD_VOLTS = 3.3
BOARD_LOAD_PF = 10.0
CORE_PERIOD_NS = 8.51

# Fastest change of each pad, in transitions per ns
# Outputs change only on the clk edges at which out_clk rises, and out_clk itself twice in that time. ring_dout
# changes once per ring_clk period, the ADC bus on both adc_clk edges, and the encoder inputs last at least 40 ns.
OUT_BEAT_NS = 2 * CORE_PERIOD_NS
TRANSITIONS_PER_NS = [
    (r"out_clk", 2.0 / OUT_BEAT_NS),
    (r"out_data_\d+|out_valid", 1.0 / OUT_BEAT_NS),
    (r"ring_dout", 1.0 / 100.0),
    (r"clk", 2.0 / CORE_PERIOD_NS),
    (r"adc_clk", 2.0 / 20.0),
    (r"adc_data_\d+|adc_frame", 1.0 / 10.0),
    (r"ring_clk", 2.0 / 100.0),
    (r"ring_din|ring_update", 1.0 / 100.0),
    (r"enc_index|enc_step", 1.0 / 40.0),
    (r"out_stop", 1.0 / OUT_BEAT_NS),
    (r"rst_n|adc_rst_n|ring_rst_n|test_mode|scan_en", 1.0 / 1000.0),
]

RING_NETS = {"iovdd": ("sg13g2_IOPadIOVdd", IOVDD_VOLTS), "iovss": ("sg13g2_IOPadIOVss", 0.0)}
PAD_PIN_LAYER = "TopMetal2"


def fail(message):
    print(f"io: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return stream.read()


def read_sheet_resistance(path):
    """Ohms per square of every routing layer"""
    resistance = {}
    layer = None
    for line in read_text(path).splitlines():
        line = line.split("#")[0].strip()
        start = re.match(r"^LAYER\s+(\S+)", line)
        if start:
            layer = start.group(1)
        found = re.match(r"^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;", line)
        if found and layer:
            resistance[layer] = float(found.group(1))
    return resistance


def read_pad_lef(path):
    """Width of each pad ring cell and the bars of its iovdd and iovss pins that cross it"""
    masters = {}
    macro = pin = layer = None
    for line in read_text(path).splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
            masters[macro] = {"width": None, "bars": defaultdict(list), "pad_pin": defaultdict(float)}
        elif fields[0] == "SIZE" and macro:
            masters[macro]["width"] = float(fields[1])
        elif fields[0] == "PIN" and macro:
            pin = fields[1]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif fields[0] == "LAYER" and macro:
            layer = fields[1]
        elif fields[0] == "RECT" and macro and pin in RING_NETS:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            width = masters[macro]["width"]
            if width is not None and x0 <= 0.0 and x1 >= width and y1 - y0 > 0.0 and y0 > 0.0:
                masters[macro]["bars"][pin].append((layer, y1 - y0, (y0 + y1) / 2))
            elif y0 == 0.0 and y1 > 0.0:
                masters[macro]["pad_pin"][(pin, layer)] += x1 - x0
    return masters


def read_corner_lef(path):
    """Bars of the corner cell's iovdd and iovss pins, as their depth from the die edge and width"""
    text = read_text(path)
    found = re.search(r"^MACRO sg13g2_Corner\b(.*?)^END sg13g2_Corner", text, re.M | re.S)
    if not found:
        fail(f"{path} has no sg13g2_Corner")
    bars = defaultdict(list)
    for pin, body in re.findall(r"PIN (\w+)(.*?)END \1", found.group(1), re.S):
        if pin not in RING_NETS:
            continue
        for layer, rects in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", rects):
                x0, y0, x1, y1 = (float(value) for value in rect)
                if x0 >= 178.0:
                    bars[pin].append((layer, y1 - y0, (y0 + y1) / 2))
    return bars


def liberty_cell(text, cell):
    start = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)\s*\{", text)
    if not start:
        fail(f"the pad Liberty has no cell {cell}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start.end():position]
    fail(f"cannot read cell {cell} of the pad Liberty")


def table(body, name):
    found = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
    if not found:
        return None
    part = found.group(1)
    numbers = [[float(value) for value in group.split(",")] for group in re.findall(r'"([^"]+)"', part)]
    index = dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]+)\"", part))
    if "index_2" not in index:
        return None
    loads = [float(value) for value in index["index_2"].split(",")]
    rows = [row for row in numbers if len(row) == len(loads)][-len(index["index_1"].split(",")):]
    return loads, numpy.array(rows)


def pad_energy(text, cell, load_pf):
    """Largest internal energy per rising and falling transition on iovdd in pJ, and leakage in mW"""
    body = liberty_cell(text, cell)
    rise = fall = 0.0
    for block in re.split(r"internal_power\s*\(\s*\)", body)[1:]:
        if not re.search(r"related_pg_pin\s*:\s*iovdd\s*;", block.split("internal_power")[0]):
            continue
        for name in ("rise_power", "fall_power"):
            found = table(block, name)
            if found is None:
                continue
            loads, values = found
            at_load = max(numpy.interp(load_pf, loads, row) for row in values) if cell.startswith("sg13g2_IOPadOut") \
                else float(values.max())
            if name == "rise_power":
                rise = max(rise, at_load)
            else:
                fall = max(fall, at_load)
    leakage = 0.0
    for block in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
        if re.search(r"related_pg_pin\s*:\s*iovdd", block):
            value = re.search(r"value\s*:\s*([0-9.eE+-]+)", block)
            leakage = max(leakage, float(value.group(1)) * 1e-9 if value else 0.0)
    return rise, fall, leakage


def read_ring(path, masters):
    """Pad ring cells of the DEF by edge, and the die size"""
    if not os.path.exists(path):
        fail(f"missing DEF {path}")
    units = die = None
    cells = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in masters:
                    cells.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
    if units is None or die is None:
        fail(f"{path} gives no units or die area")
    size = (die[2] - die[0]) / units
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in cells], size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/results/ihp-sg13g2/sandfish/base/6_final.def")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef/sg13g2_tech.lef"))
    parser.add_argument("--pad-lef", default=os.path.join(platform, "lef/sg13g2_io.lef"))
    parser.add_argument("--pad-liberty", default=os.path.join(platform, "lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    parser.add_argument("--load-pf", type=float, default=BOARD_LOAD_PF, help="board load on every output")
    parser.add_argument("--out", default="build/checks/io_supply")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = 0

    # Limits and layers
    derate = lifetime_derate()
    limits = {layer: DENSITY_SHARE * derate * value for layer, value in read_limits(arguments.tech_lef).items()}
    ohms = read_sheet_resistance(arguments.tech_lef)
    masters = read_pad_lef(arguments.pad_lef)
    corner_bars = read_corner_lef(arguments.pad_lef)
    liberty = read_text(arguments.pad_liberty)
    drop_limit = DROP_LIMIT_PCT / 100.0 * IOVDD_VOLTS
    print(f"io: limits {DENSITY_SHARE:.0%} of the LEF DC limit derated by {derate:.3f}, drop {DROP_LIMIT_PCT}% of "
          f"{IOVDD_VOLTS} V ({1e3 * drop_limit:.0f} mV)")

    # Pad ring cells by edge
    cells, die = read_ring(arguments.def_file, masters)
    if not cells:
        fail(f"{arguments.def_file} has no pad ring cells")
    centre = die / 2
    edges = defaultdict(list)
    corners = {}
    for name, master, x, y, orient in cells:
        width = masters[master]["width"]
        if master == "sg13g2_Corner":
            corners[("south" if y < centre else "north", "west" if x < centre else "east")] = (x, y)
            continue
        if orient in ("N", "S", "FN", "FS"):
            edges["south" if y < centre else "north"].append((x, x + width, name, master))
        else:
            edges["west" if x < centre else "east"].append((y, y + width, name, master))
    if len(corners) != 4:
        fail(f"the pad ring has {len(corners)} corner cells, not 4")
    print(f"io: {len(cells)} pad ring cells on a {die:.2f} um die")

    # Check that each edge is closed from corner to corner
    corner_size = masters["sg13g2_Corner"]["width"]
    spans = {"south": (corners[("south", "west")][0] + corner_size, corners[("south", "east")][0]),
             "north": (corners[("north", "west")][0] + corner_size, corners[("north", "east")][0]),
             "west": (corners[("south", "west")][1] + corner_size, corners[("north", "west")][1]),
             "east": (corners[("south", "east")][1] + corner_size, corners[("north", "east")][1])}
    for edge, (low, high) in spans.items():
        reach = low
        for start, stop, name, master in sorted(edges[edge]):
            if start > reach + 1e-3:
                fail(f"the pad ring's rails are open on the {edge} edge from {reach:.3f} to {start:.3f} um, before {name}")
            if start < reach - 1e-3:
                fail(f"{name} overlaps the cell before it on the {edge} edge at {start:.3f} um")
            for net in RING_NETS:
                if not masters[master]["bars"][net]:
                    fail(f"{name} ({master}) carries no {net} rail across its width, so the ring is open there")
            reach = stop
        if abs(reach - high) > 1e-3:
            fail(f"the pad ring's rails are open on the {edge} edge from {reach:.3f} to {high:.3f} um")

    # Peak current of each signal pad
    # A rising output draws its load's charge from IOVDD and a falling one sends it to IOVSS, so over the beats both
    # rails carry the same current: the load charge and the pad's own energy at the fastest toggle rate.
    currents = {}
    table_rows = []
    for edge in edges.values():
        for _, _, name, master in edge:
            if not master.startswith(("sg13g2_IOPadIn", "sg13g2_IOPadOut")):
                continue
            port = re.sub(r"^u_pad_", "", name)
            rate = next((value for pattern, value in TRANSITIONS_PER_NS if re.fullmatch(pattern, port)), None)
            if rate is None:
                fail(f"no toggle rate for pad {name}")
            rise, fall, leakage = pad_energy(liberty, master, arguments.load_pf)
            load = arguments.load_pf if master.startswith("sg13g2_IOPadOut") else 0.0
            # pJ per ns is mW
            power_mw = rate / 2 * (load * IOVDD_VOLTS ** 2 + rise + fall) + leakage
            milliamps = SCALE * power_mw / IOVDD_VOLTS
            currents[name] = milliamps
            table_rows.append((name, master, rate * 1e3, milliamps))
    total = sum(currents.values())
    outputs = sum(value for name, value in currents.items() if any(row[0] == name and "Out" in row[1] for row in table_rows))
    print(f"io: {len(currents)} signal pads draw {total:.2f} mA at {SCALE} times peak, {outputs:.2f} mA of it in the outputs "
          f"({arguments.load_pf:g} pF each at {IOVDD_VOLTS} V)")
    with open(os.path.join(arguments.out, "pads.txt"), "w") as stream:
        stream.write(f"{'pad':<24} {'cell':<22} {'MHz':>8} {'mA':>8}\n")
        for name, master, rate, milliamps in sorted(table_rows):
            stream.write(f"{name:<24} {master:<22} {rate / 2:>8.2f} {milliamps:>8.3f}\n")

    # Loop of the ring, south edge west to east, then east, north and west
    order = [("south", False, ("south", "east")), ("east", False, ("north", "east")),
             ("north", True, ("north", "west")), ("west", True, ("south", "west"))]
    summary = {"load_pf": arguments.load_pf, "scale": SCALE, "signal_ma": total, "output_ma": outputs, "rails": {}}
    for net, (supply_master, volts) in RING_NETS.items():
        nodes = 1
        resistors = []
        taps = {}
        sources = {}

        def add(length_bars):
            nonlocal nodes
            resistors.append((nodes - 1, nodes, length_bars))
            nodes += 1

        for edge, backwards, corner in order:
            for start, stop, name, master in sorted(edges[edge], reverse=backwards):
                half = [(layer, width, (stop - start) / 2) for layer, width, _ in masters[master]["bars"][net]]
                add(half)
                if master == supply_master:
                    sources[name] = nodes - 1
                elif name in currents:
                    taps[name] = nodes - 1
                add(half)
            add([(layer, width, 2 * (corner_size - depth)) for layer, width, depth in corner_bars[net]])
        # The last node is the first one.
        resistors = [(a, b % (nodes - 1), bars) for a, b, bars in resistors]
        count = nodes - 1
        if not sources:
            fail(f"the pad ring has no {supply_master}")

        conductance = numpy.zeros((count, count))
        for a, b, bars in resistors:
            if not bars:
                fail(f"a stretch of the {net} rail has no bars")
            siemens = sum(width / (ohms[layer] * length) for layer, width, length in bars)
            conductance[a, a] += siemens
            conductance[b, b] += siemens
            conductance[a, b] -= siemens
            conductance[b, a] -= siemens
        injected = numpy.zeros(count)
        sign = -1.0 if volts > 0 else 1.0
        for name, node in taps.items():
            injected[node] += sign * currents[name] * 1e-3
        fixed = sorted(set(sources.values()))
        free = [node for node in range(count) if node not in fixed]
        voltage = numpy.full(count, volts)
        matrix = conductance[numpy.ix_(free, free)]
        right = injected[free] - conductance[numpy.ix_(free, fixed)] @ voltage[fixed]
        voltage[free] = numpy.linalg.solve(matrix, right)

        # Drop along the rail
        drop = numpy.abs(voltage - volts)
        worst = int(numpy.argmax(drop))
        where = next((name for name, node in taps.items() if node == worst), f"node {worst}")
        percent = 100.0 * drop[worst] / IOVDD_VOLTS
        passed = percent <= DROP_LIMIT_PCT
        failures += not passed
        print(f"io: {'PASS' if passed else 'FAIL'} {net.upper()} drop along the pad ring at {SCALE} times peak: "
              f"{1e3 * drop[worst]:.3f} mV ({percent:.3f}% of {IOVDD_VOLTS} V) near {where}, limit {DROP_LIMIT_PCT}%")

        # Current density in each stretch of the rail
        worst_density = (0.0, "", 0.0)
        for a, b, bars in resistors:
            siemens = [width / (ohms[layer] * length) for layer, width, length in bars]
            amps = abs(voltage[a] - voltage[b]) * sum(siemens)
            for (layer, width, _), share in zip(bars, siemens):
                density = 1e3 * amps * share / sum(siemens) / width
                ratio = density / limits[layer]
                if ratio > worst_density[0]:
                    worst_density = (ratio, layer, density)
        passed = worst_density[0] <= 1.0
        failures += not passed
        print(f"io: {'PASS' if passed else 'FAIL'} {net.upper()} rail current density: {worst_density[0]:.2%} of the limit, "
              f"{worst_density[2]:.4f} mA/um on {worst_density[1]}")

        # Current of each supply pad
        pads = {}
        for name, node in sources.items():
            amps = 0.0
            for a, b, bars in resistors:
                siemens = sum(width / (ohms[layer] * length) for layer, width, length in bars)
                if a == node:
                    amps += (voltage[a] - voltage[b]) * siemens
                elif b == node:
                    amps += (voltage[b] - voltage[a]) * siemens
            pads[name] = abs(amps) * 1e3
        if abs(sum(pads.values()) - total) > 1e-3 * max(total, 1e-9):
            fail(f"the {net} pads supply {sum(pads.values()):.3f} mA against {total:.3f} mA drawn, so the solve is wrong")
        pin_width = masters[supply_master]["pad_pin"][(net, PAD_PIN_LAYER)]
        if pin_width <= 0.0:
            fail(f"{supply_master} has no {net} pin on {PAD_PIN_LAYER} at its pad edge")
        allowed = pin_width * limits[PAD_PIN_LAYER]
        for name, milliamps in sorted(pads.items()):
            passed = milliamps <= allowed
            failures += not passed
            print(f"io: {'PASS' if passed else 'FAIL'} {name} carries {milliamps:.3f} mA, limit {allowed:.1f} mA "
                  f"({pin_width:.0f} um of {PAD_PIN_LAYER} at its pad edge)")
        summary["rails"][net] = {"drop_mv": 1e3 * float(drop[worst]), "drop_pct": percent, "density": worst_density[0],
                                 "density_layer": worst_density[1], "pads_ma": pads, "pad_limit_ma": allowed}

    # Decoupling for one beat
    # Every output but ring_dout can switch on the same clk edge, and the board must give that charge at once.
    beat_pc = SCALE * sum(arguments.load_pf * IOVDD_VOLTS for name in currents
                          if re.fullmatch(r"u_pad_(out_data_\d+|out_valid|out_clk)", name))
    summary["beat_charge_pc"] = beat_pc
    summary["decoupling_nf"] = beat_pc / (1e3 * drop_limit)
    print(f"io: one beat of every output at {SCALE} times moves {beat_pc:.0f} pC, so IOVDD needs {summary['decoupling_nf']:.1f} nF "
          f"at the pads to stay within {1e3 * drop_limit:.0f} mV")
    with open(os.path.join(arguments.out, "io_supply.json"), "w") as stream:
        json.dump(summary, stream, indent=1)

    if failures:
        print(f"io: {failures} checks failed")
        sys.exit(1)
    print("io: every check passed")


if __name__ == "__main__":
    main()

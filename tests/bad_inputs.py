#!/usr/bin/env python3
"""Faulty inputs for the layout checks"""

import argparse
import csv
import json
import os
import re
import shutil
import sys


def fail(message):
    print(f"bad inputs: {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"bad inputs: wrote {path}")


def swapped_pads(definition):
    """Two ADC pads on the west edge trade places, so the bus is out of order"""
    places = {}
    for name in ("u_pad_adc_data_10", "u_pad_adc_data_12"):
        match = re.search(rf"^(\s*- {name} \S+ \+ FIXED )(\( \d+ \d+ \) \S+)", definition, re.M)
        if not match:
            fail(f"no placement of {name}")
        places[name] = match
    first, second = places["u_pad_adc_data_10"], places["u_pad_adc_data_12"]
    definition = definition.replace(first.group(0), first.group(1) + "@SECOND@")
    definition = definition.replace(second.group(0), second.group(1) + first.group(2))
    return definition.replace("@SECOND@", second.group(2))


def close_strap(definition):
    """A second TopMetal2 strap 4 um beside the first one, over its whole length"""
    match = re.search(r"^(\s*NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \d+ \))", definition, re.M)
    if not match:
        fail("no TopMetal2 strap in the DEF")
    width, start, y, end = (int(value) for value in match.group(2, 3, 4, 5))
    shifted = y + width + 4000
    extra = f"\n      NEW TopMetal2 {width} + SHAPE STRIPE ( {start} {shifted} ) ( {end} {shifted} )"
    return definition.replace(match.group(1), match.group(1) + extra, 1)


def signal_on_top_metal(definition):
    """A TopMetal2 wire on the first signal net"""
    match = re.search(r"^NETS \d+ ;\n(\s*- \S+ .*?)( \+ USE SIGNAL ;)", definition, re.M | re.S)
    if not match:
        fail("no signal net in the DEF")
    wire = " + ROUTED TopMetal2 ( 1000000 1000000 ) ( 1200000 * )"
    return definition.replace(match.group(0), match.group(0).replace(match.group(2), wire + match.group(2)), 1)


def narrow_trunks(definition):
    """The clock nets lose their double-width rule, so their wires are read at minimum width"""
    changed, count = re.subn(r"( \+ USE CLOCK) \+ NONDEFAULTRULE \S+", r"\1", definition)
    if count == 0:
        fail("no clock net with a non-default rule in the DEF")
    return changed


def moved_bond_pad(pinout):
    """The pinout puts the out_clk bond pad 5 um north of where the layout has it"""
    match = re.search(r"^(     - )([\d.]+), ([\d.]+)\n((?:     - .*\n){2}     - out_clk\n)", pinout, re.M)
    if not match:
        fail("no out_clk row in the pinout")
    moved = f"{match.group(1)}{match.group(2)}, {float(match.group(3)) + 5.0:.1f}\n{match.group(4)}"
    return pinout.replace(match.group(0), moved, 1)


def heavy_straps(source, target):
    """Every TopMetal2 segment of VDD carries a hundred times its current"""
    os.makedirs(target, exist_ok=True)
    for net in ("VDD", "VSS"):
        for kind in ("current", "voltage"):
            name = f"{net}.{kind}.csv"
            if not os.path.exists(os.path.join(source, name)):
                fail(f"missing {os.path.join(source, name)}")
            if (net, kind) != ("VDD", "current"):
                shutil.copy(os.path.join(source, name), os.path.join(target, name))
    with open(os.path.join(source, "VDD.current.csv"), newline="") as stream:
        rows = list(csv.reader(stream))
    changed = 0
    for row in rows[1:]:
        if row[0] == row[3] == "TopMetal2":
            row[6] = f"{100 * float(row[6]):.4e}"
            changed += 1
    if changed == 0:
        fail("no TopMetal2 segment in VDD.current.csv")
    with open(os.path.join(target, "VDD.current.csv"), "w", newline="") as stream:
        csv.writer(stream).writerows(rows)
    print(f"bad inputs: wrote {target}")


def heavy_window(source, target):
    """The busiest window toggles every pin ten times as often"""
    result = os.path.join(source, "window_factor.json")
    for name in ("window_factor.json", "pins.txt"):
        if not os.path.exists(os.path.join(source, name)):
            fail(f"missing {os.path.join(source, name)}")
    with open(result) as stream:
        window = json.load(stream)
    start, stop = round(window["busiest_from_us"] * 1e6), round(window["busiest_to_us"] * 1e6)
    found = None
    folder = os.path.join(source, "activity")
    for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        with open(os.path.join(folder, name)) as stream:
            if stream.readline().split()[-2:] == [str(start), str(stop)]:
                found = os.path.join(folder, name)
                break
    if found is None:
        fail(f"no activity file of the busiest window in {folder}")
    for kind, scale in (("heavy_window", 10.0), ("no_window_activity", None)):
        folder = os.path.join(target, kind)
        os.makedirs(os.path.join(folder, "activity"), exist_ok=True)
        for name in ("window_factor.json", "pins.txt"):
            shutil.copy(os.path.join(source, name), folder)
        for old in os.listdir(os.path.join(folder, "activity")):
            os.remove(os.path.join(folder, "activity", old))
        if scale is None:
            continue
        with open(found) as stream, open(os.path.join(folder, "activity", os.path.basename(found)), "w") as output:
            output.write(stream.readline())
            for line in stream:
                density, duty = line.split()
                output.write(f"{scale * float(density):.6g} {duty}\n")
        print(f"bad inputs: wrote {folder}")


def open_pad_ring(definition):
    """A filler cell of the south edge is missing, so the pad ring's rails are cut there"""
    match = re.search(r"^\s*- IO_FILL_IO_SOUTH_\S+ sg13g2_Filler\d+ .*\n", definition, re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", definition, re.M)
    if not match or not count:
        fail("no filler on the south edge of the pad ring")
    definition = definition.replace(match.group(0), "", 1)
    return definition.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--pinout", default="doc/pinout.rst")
    parser.add_argument("--peak-window", default="build/peak_window")
    parser.add_argument("--out", default="build/checks/bad")
    arguments = parser.parse_args()

    definition = read(arguments.def_file)
    write(os.path.join(arguments.out, "swapped_pads.def"), swapped_pads(definition))
    write(os.path.join(arguments.out, "close_strap.def"), close_strap(definition))
    write(os.path.join(arguments.out, "signal_on_top_metal.def"), signal_on_top_metal(definition))
    write(os.path.join(arguments.out, "narrow_trunks.def"), narrow_trunks(definition))
    write(os.path.join(arguments.out, "moved_bond_pad.rst"), moved_bond_pad(read(arguments.pinout)))
    write(os.path.join(arguments.out, "open_pad_ring.def"), open_pad_ring(definition))
    heavy_window(arguments.peak_window, arguments.out)
    heavy_straps(arguments.ir, os.path.join(arguments.out, "ir", "ir"))
    report = os.path.join(os.path.dirname(os.path.abspath(arguments.ir.rstrip("/"))), "report.json")
    shutil.copy(report, os.path.join(arguments.out, "ir", "report.json"))

    # Link sign-off's parasitics and activity for the grid check's corner runs
    for folder in ("parasitics", "power", "activity"):
        link = os.path.join(arguments.out, "ir", folder)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(os.path.dirname(report), folder), link)

    # Add a clock slew limit that no tree meets
    folder = os.path.join(arguments.out, "constraints")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(arguments.constraints):
        if name.endswith(".sdc"):
            shutil.copy(os.path.join(arguments.constraints, name), folder)
    with open(os.path.join(folder, "sandfish_func.sdc"), "a") as stream:
        stream.write("\n# Clock tree slew\nset_max_transition 0.01 -clock_path [get_clocks {clk adc_clk}]\n")
    print(f"bad inputs: wrote {folder}")


if __name__ == "__main__":
    main()

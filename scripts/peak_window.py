#!/usr/bin/env python3
"""Busiest window of the workload"""

import argparse
import array
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

CORNER = "fast"
FAST_SPEF = "fast_1p32V_m40C.spef"
OUTPUT_PINS = {"Q", "Q_N", "GCLK", "X", "Y"}


def fail(message):
    print(f"window: FAIL {message}")
    sys.exit(1)


def lef_directions(paths):
    """Output pins of every macro in the LEF files, and the bus widths"""
    outputs = defaultdict(set)
    widths = defaultdict(lambda: defaultdict(int))
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                    bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                    if bus:
                        widths[macro][bus.group(1)] = max(widths[macro][bus.group(1)], int(bus.group(2)) + 1)
                elif fields[0] == "DIRECTION" and macro and pin and fields[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs, widths


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, widths):
    """Instances as (cell, name, [(pin bit, net)])"""
    if not os.path.exists(path):
        fail(f"missing netlist {path}")
    with open(path) as stream:
        text = stream.read()
    instances = []
    body = text.split(";")
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for part in body:
        part = re.sub(r"//[^\n]*", "", part)
        found = statement.match(part)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, inner = found.group(1), plain(found.group(2)), found.group(3)
        pins = []
        for pin, net in connection.findall(inner):
            net = net.strip()
            if net.startswith("{"):
                nets = [plain(item) for item in re.split(r",\s*", net[1:-1].strip()) if item.strip()]
                width = widths.get(cell, {}).get(pin, len(nets))
                for position, item in enumerate(nets):
                    pins.append((f"{pin}[{width - 1 - position}]", item))
            elif net:
                bit = pin if widths.get(cell, {}).get(pin) is None else f"{pin}[0]"
                pins.append((bit, plain(net)))
        instances.append((cell, name, pins))
    return instances


def read_vcd_header(stream, scope):
    """Bits of every variable under the scope, by code, with the names that synthesis may give them"""
    path = []
    variables = []
    prefix = scope.split(".")
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            path.append(fields[2])
        elif fields[0] == "$upscope":
            path.pop()
        elif fields[0] == "$var" and path[:len(prefix)] == prefix:
            bus = re.match(r"^\[(-?\d+)(?::(-?\d+))?\]$", fields[5]) if len(fields) > 6 else None
            element = re.match(r"^(.*?)((?:\[\d+\])+)$", fields[4])
            base, indices = (element.group(1), [int(item) for item in re.findall(r"\d+", element.group(2))]) if element else (fields[4], [])
            variables.append((fields[3], int(fields[2]), ".".join(path[len(prefix):] + [base]), indices, bus))
        elif fields[0] == "$enddefinitions":
            break
    else:
        fail("the VCD has no $enddefinitions")

    # Find the sizes of the unpacked dimensions
    sizes = defaultdict(list)
    for _, _, base, indices, _ in variables:
        known = sizes[base]
        for level, index in enumerate(indices):
            if level == len(known):
                known.append(0)
            known[level] = max(known[level], index + 1)

    bits = defaultdict(list)
    for code, width, base, indices, bus in variables:
        ranged = bus is not None and bus.group(2) is not None
        left = int(bus.group(1)) if bus else width - 1
        right = int(bus.group(2)) if ranged else left - width + 1
        step = -1 if left >= right else 1
        for position in range(width):
            bit = left + step * position
            labels = [base + "".join(f"[{index}]" for index in indices) + (f"[{bit}]" if ranged or width > 1 else "")]
            if width == 1 and ranged:
                labels.append(base + "".join(f"[{index}]" for index in indices))
            # Synthesis keeps the first dimensions and counts the rest out as one.
            for kept in range(len(indices)):
                flat = 0
                for level in range(kept, len(indices)):
                    flat = flat * sizes[base][level] + indices[level]
                labels.append(base + "".join(f"[{index}]" for index in indices[:kept]) + f"[{flat * width + abs(bit - right)}]")
            for label in labels:
                bits[code].append((abs(bit - right), label))
    return bits


def read_vcd_changes(stream, wanted):
    """Change times and values of the wanted bits, and the end time"""
    times = {key: array.array("q") for key in wanted}
    values = {key: array.array("b") for key in wanted}
    last = {}
    vectors = defaultdict(list)
    scalars = set()
    for code, position in wanted:
        if position == 0:
            scalars.add(code)
        vectors[code].append(position)
    now = 0
    for line in stream:
        first = line[0]
        if first == "#":
            now = int(line[1:])
        elif first == "b" or first == "B":
            value, code = line[1:].split()
            positions = vectors.get(code)
            if positions is None:
                continue
            for position in positions:
                digit = value[-1 - position] if position < len(value) else ("0" if value[0] in "01" else value[0])
                level = 1 if digit == "1" else 0
                key = (code, position)
                if last.get(key) != level:
                    last[key] = level
                    times[key].append(now)
                    values[key].append(level)
        elif first in "01xzXZ":
            code = line[1:].strip()
            if code in scalars:
                level = 1 if first == "1" else 0
                key = (code, 0)
                if last.get(key) != level:
                    last[key] = level
                    times[key].append(now)
                    values[key].append(level)
    return times, values, now


def window_activity(times, values, starts, ends):
    """Toggles and time high of one bit in each window"""
    changes = numpy.frombuffer(times, dtype=numpy.int64)
    levels = numpy.frombuffer(values, dtype=numpy.int8).astype(numpy.int64)
    if len(changes) == 0:
        return numpy.zeros(len(starts)), numpy.zeros(len(starts))
    # The first record is the start value, not a toggle.
    toggles = numpy.searchsorted(changes[1:], ends, side="left") - numpy.searchsorted(changes[1:], starts, side="left")
    high = numpy.concatenate([[0], numpy.cumsum(levels[:-1] * numpy.diff(changes))])

    def high_until(moments):
        index = numpy.searchsorted(changes, moments, side="right") - 1
        before = index < 0
        index = numpy.maximum(index, 0)
        result = high[index] + levels[index] * (moments - changes[index])
        return numpy.where(before, 0, result)

    return toggles.astype(float), (high_until(ends) - high_until(starts)).astype(float)


def def_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="VCD of the workload run")
    parser.add_argument("--scope", default="sandfish_tb.dut")
    parser.add_argument("--def", dest="def_file", default="build/flow/results/ihp-sg13g2/sandfish/base/6_final.def")
    parser.add_argument("--netlist", help="netlist of the same layout (default: 6_final.v beside the DEF)")
    parser.add_argument("--spef", help="parasitics of the layout at the fast corner")
    parser.add_argument("--signoff", default="build/signoff/sandfish", help="sign-off folder whose fast extraction is used if it is of the same DEF")
    parser.add_argument("--sdc", default="constraints/sandfish_func.sdc")
    parser.add_argument("--window-ns", type=float, default=1000.0)
    parser.add_argument("--step-ns", type=float, default=250.0)
    parser.add_argument("--candidates", type=int, default=32, help="short windows computed in full, ranked by toggles")
    parser.add_argument("--sample", type=int, default=12, help="short windows computed in full, drawn at random")
    parser.add_argument("--window-at", action="append", default=[], metavar="FROM_US:TO_US", help="a further window")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/peak_window")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()
    result_path = os.path.join(arguments.out, "window_factor.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    here = os.path.dirname(os.path.abspath(__file__))

    # Find the parasitics of the same layout
    spef = arguments.spef
    if not spef:
        report = os.path.join(arguments.signoff, "report.json")
        candidate = os.path.join(arguments.signoff, "parasitics", FAST_SPEF)
        same = False
        if os.path.exists(report) and os.path.exists(candidate):
            with open(report) as stream:
                inputs = json.load(stream).get("inputs", {})
            same = def_hash(arguments.def_file) in inputs.values()
        if same:
            spef = candidate
        else:
            spef = os.path.splitext(arguments.def_file)[0] + ".spef"
            print(f"window: sign-off's fast extraction is not of {arguments.def_file}, using the router's {spef}")
    if not os.path.exists(spef):
        fail(f"missing parasitics {spef}")
    print(f"window: parasitics {spef}")

    # Read the output pins and buses of the cells
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef")]
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")] if os.path.isdir(sram) else []
    outputs, widths = lef_directions(lefs)
    macros = {cell for cell in outputs if cell.startswith("RM_")}

    # Read the netlist
    netlist = arguments.netlist or os.path.splitext(arguments.def_file)[0] + ".v"
    print(f"window: reading {netlist}")
    instances = read_netlist(netlist, widths)
    drivers = {}
    loads = defaultdict(int)
    for cell, name, pins in instances:
        for pin, net in pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in outputs.get(cell, OUTPUT_PINS):
                drivers[net] = f"{name}/{pin}"
            else:
                loads[net] += 1

    # Read the bits of the run
    print(f"window: reading the header of {arguments.vcd}")
    if not os.path.exists(arguments.vcd):
        fail(f"missing {arguments.vcd}")
    with open(arguments.vcd) as stream:
        bits = read_vcd_header(stream, arguments.scope)
    by_name = {}
    for code, items in bits.items():
        for position, label in items:
            by_name.setdefault(label, (code, position))
    if not by_name:
        fail(f"the VCD has no variables under {arguments.scope}")

    # Set register and clock gate outputs, memory and pad pins and ports from the run
    # Everything else takes the activity that the timer propagates from these.
    targets = {}
    counts = defaultdict(int)
    for cell, name, pins in instances:
        sequential = cell.startswith("sg13g2_") and any(pin in ("Q", "GCLK") for pin, _ in pins)
        for pin, net in pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            if cell in macros or cell.startswith("sg13g2_IOPad"):
                source = by_name.get(f"{name}.{pin}")
                if base in outputs[cell]:
                    kind = "macro" if cell in macros else "pad"
                    if source:
                        targets[f"{name}/{pin}"] = (source, 0, f"{name}.{pin}")
                        counts[kind] += 1
                    else:
                        counts[f"{kind} unmatched"] += 1
                elif cell in macros and net in drivers and source:
                    targets.setdefault(drivers[net], (source, loads[net], f"{name}.{pin}"))
                    counts["memory input"] += 1
            elif sequential and base in ("Q", "GCLK"):
                label = next((item for item in (net, re.sub(r"\$.*$", "", name), f"{name}.{pin}") if item in by_name), None)
                if label:
                    targets[f"{name}/{pin}"] = (by_name[label], loads[net], label)
                    counts["register" if base == "Q" else "clock gate"] += 1
                else:
                    counts["register unmatched"] += 1
    ports = {}
    with open(netlist) as stream:
        for line in stream:
            declared = re.match(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if declared:
                if declared.group(1):
                    for bit in range(int(declared.group(3)), int(declared.group(2)) + 1):
                        ports[f"{declared.group(4)}[{bit}]"] = by_name.get(f"{declared.group(4)}[{bit}]")
                else:
                    ports[declared.group(4)] = by_name.get(declared.group(4))
    if any(source is None for source in ports.values()):
        fail(f"ports missing from the VCD: {', '.join(sorted(name for name, source in ports.items() if source is None))}")
    print("window: pins set from the run: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if counts["register"] == 0 or counts["register unmatched"] > 0.05 * (counts["register"] + counts["register unmatched"]):
        fail(f"{counts['register unmatched']} of {counts['register'] + counts['register unmatched']} register outputs have no "
             f"bit in the VCD, so the run and {netlist} do not match")

    # Read the changes of those bits
    wanted = {source for source, _, _ in targets.values()} | set(ports.values())
    print(f"window: reading the changes of {len(wanted)} bits")
    with open(arguments.vcd) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        times, values, end = read_vcd_changes(stream, wanted)
    print(f"window: run of {end / 1e6:.2f} us, read in {time.time() - started:.0f} s")

    # Cut the run into windows: the whole run, each rotation, short windows at a fixed step and at each index
    index_key = ports["enc_index"]
    index_times = numpy.frombuffer(times[index_key], dtype=numpy.int64)
    index_levels = numpy.frombuffer(values[index_key], dtype=numpy.int8)
    rises = [int(moment) for moment, level in zip(index_times[1:], index_levels[1:]) if level == 1]
    if len(rises) < 2:
        fail(f"the run has {len(rises)} index pulses, too few for rotations")
    windows = [("run", 0, end)]
    edges = [0] + rises + [end]
    for number in range(len(edges) - 1):
        label = "before the first index" if number == 0 else ("after the last index" if number == len(edges) - 2 else f"rotation {number}")
        windows.append((label, edges[number], edges[number + 1]))
    length = int(arguments.window_ns * 1000)
    step = int(arguments.step_ns * 1000)
    short = [(f"{start / 1e6:.3f} us", start, start + length) for start in range(0, end - length + 1, step)]
    short += [(f"index {number + 1}", rise, rise + length) for number, rise in enumerate(rises) if rise + length <= end]
    short += [(f"index {number + 1} + 1 us", rise + length, rise + 2 * length) for number, rise in enumerate(rises)
              if rise + 2 * length <= end]
    for text in arguments.window_at:
        try:
            low, high = (round(float(value) * 1e6) for value in text.split(":"))
        except ValueError:
            fail(f"cannot read the window {text}, give FROM_US:TO_US")
        if not 0 <= low < high <= end:
            fail(f"the window {text} lies outside the run")
        short.append((f"given {text} us", low, high))

    # Rank the short windows by toggles weighted by fanout, and by memory accesses
    starts = numpy.array([start for _, start, _ in short], dtype=numpy.int64)
    ends = numpy.array([stop for _, _, stop in short], dtype=numpy.int64)
    weight = numpy.zeros(len(short))
    for pin, (source, fanout, _) in targets.items():
        toggles, _ = window_activity(times[source], values[source], starts, ends)
        weight += toggles * (1 + fanout)
    memory = numpy.zeros(len(short))
    for pin, (source, _, label) in targets.items():
        if re.search(r"_MEN$", label):
            _, high = window_activity(times[source], values[source], starts, ends)
            memory += high
    chosen = set(numpy.argsort(-weight)[:arguments.candidates]) | set(numpy.argsort(-memory)[:arguments.candidates // 2])
    chosen |= {number for number, (label, _, _) in enumerate(short) if label.startswith(("index", "given"))}
    others = sorted(set(range(len(short))) - chosen)
    chosen |= set(numpy.random.default_rng(1).choice(others, size=min(arguments.sample, len(others)), replace=False).tolist())
    windows += [short[number] for number in sorted(chosen)]
    ranking = {short[number][0]: (weight[number], memory[number]) for number in range(len(short))}

    # List the pins and ports in the order of the activity files
    order = sorted(targets)
    with open(os.path.join(arguments.out, "pins.txt"), "w") as stream:
        for pin in order:
            stream.write(f"pin {pin}\n")
        for port in sorted(ports):
            stream.write(f"port {port}\n")
    keys = [targets[pin][0] for pin in order] + [ports[port] for port in sorted(ports)]
    folder = os.path.join(arguments.out, "activity")
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    settings = dict(os.environ, WINDOW_DEF=os.path.abspath(arguments.def_file), WINDOW_SPEF=os.path.abspath(spef),
                    WINDOW_SDC=os.path.abspath(arguments.sdc), WINDOW_CORNER=CORNER,
                    WINDOW_PINS=os.path.abspath(os.path.join(arguments.out, "pins.txt")))
    results = []

    def compute(batch):
        """Power of each window at the fast corner, the windows shared among the jobs"""
        first = len(results)
        window_starts = numpy.array([start for _, start, _ in batch], dtype=numpy.int64)
        window_ends = numpy.array([stop for _, _, stop in batch], dtype=numpy.int64)
        table = numpy.zeros((len(keys), len(batch), 2))
        for row, key in enumerate(keys):
            toggles, high = window_activity(times[key], values[key], window_starts, window_ends)
            table[row, :, 0] = toggles / ((window_ends - window_starts) / 1000.0)
            table[row, :, 1] = high / (window_ends - window_starts)
        for column, (label, start, stop) in enumerate(batch):
            with open(os.path.join(folder, f"{first + column:04d}.txt"), "w") as stream:
                stream.write(f"# {label} {start} {stop}\n")
                for row in range(len(keys)):
                    stream.write(f"{table[row, column, 0]:.6g} {table[row, column, 1]:.6g}\n")

        jobs = max(1, min(arguments.jobs, len(batch)))
        runs = []
        for job in range(jobs):
            listing = os.path.join(arguments.out, f"job{job}.txt")
            with open(listing, "w") as stream:
                for column in range(job, len(batch), jobs):
                    stream.write(os.path.join(folder, f"{first + column:04d}.txt") + "\n")
            log = open(os.path.join(arguments.out, f"job{job}.log"), "w")
            runs.append((subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                           os.path.join(here, "peak_window.tcl")], env=dict(settings, WINDOW_LIST=os.path.abspath(listing)),
                                          stdout=log, stderr=subprocess.STDOUT), log))
        print(f"window: computing {len(batch)} windows in {jobs} jobs")
        for process, log in runs:
            status = process.wait()
            log.close()
            missing = None
            with open(log.name) as stream:
                for line in stream:
                    found = re.match(r"^window: done, missing (\d+)", line)
                    if found:
                        missing = int(found.group(1))
            if status != 0 or missing is None:
                fail(f"a power job failed (exit {status}), see {log.name}")
            if missing:
                fail(f"{missing} pins of {os.path.join(arguments.out, 'pins.txt')} are not in the layout, see {log.name}")

        for column, (label, start, stop) in enumerate(batch):
            report = os.path.join(folder, f"{first + column:04d}.rpt")
            rows = {}
            if os.path.exists(report):
                with open(report) as stream:
                    for line in stream:
                        fields = line.split()
                        if len(fields) >= 5 and fields[0] in ("Pad", "Total"):
                            rows[fields[0]] = float(fields[4]) * 1e3
            if "Total" not in rows:
                fail(f"no power for the window {label} in {report}")
            total, pads = rows["Total"], rows.get("Pad", 0.0)
            results.append({"window": label, "from_us": start / 1e6, "to_us": stop / 1e6, "total_mw": total, "pad_mw": pads,
                            "core_mw": total - pads, "toggle_rank_weight": ranking.get(label, (None, None))[0]})

    print(f"window: {len(windows)} windows, {len(windows) - len(edges)} of {len(short)} short ones chosen by toggles, "
          f"memory accesses, index and at random")
    compute(windows)

    # Refine the two busiest short windows
    # Windows a little earlier or later can draw more than those on the step.
    done = {start for _, start, _ in windows[len(edges):]}
    best = sorted(results[len(edges):], key=lambda item: -item["core_mw"])[:2]
    shift = int(arguments.step_ns * 1000) // 5
    refined = []
    for item in best:
        centre = round(item["from_us"] * 1e6)
        for offset in range(-4, 5):
            start = centre + offset * shift
            if start not in done and 0 <= start and start + length <= end:
                done.add(start)
                refined.append((f"{start / 1e6:.3f} us", start, start + length))
    compute(refined)

    # Write the factor
    run = results[0]
    busiest = max(results[1:], key=lambda item: item["core_mw"])
    factor = busiest["core_mw"] / run["core_mw"]
    for item in results:
        item["ratio"] = item["core_mw"] / run["core_mw"]
    with open(os.path.join(arguments.out, "windows.txt"), "w") as stream:
        stream.write(f"{'window':<26} {'from us':>10} {'to us':>10} {'core mW':>9} {'pads mW':>9} {'ratio':>7}\n")
        for item in sorted(results, key=lambda item: item["from_us"]):
            stream.write(f"{item['window']:<26} {item['from_us']:>10.3f} {item['to_us']:>10.3f} {item['core_mw']:>9.3f} "
                         f"{item['pad_mw']:>9.3f} {item['ratio']:>7.3f}\n")
    summary = {"window_factor": round(factor, 4), "corner": CORNER, "busiest_window": busiest["window"],
               "busiest_from_us": busiest["from_us"], "busiest_to_us": busiest["to_us"], "busiest_core_mw": busiest["core_mw"],
               "run_core_mw": run["core_mw"], "window_ns": arguments.window_ns, "def": os.path.abspath(arguments.def_file),
               "def_sha256": def_hash(arguments.def_file), "spef": os.path.abspath(spef), "vcd": os.path.abspath(arguments.vcd),
               "pins_set": dict(counts), "windows": results}
    path = result_path
    with open(path, "w") as stream:
        json.dump(summary, stream, indent=1)
    for item in sorted(results, key=lambda item: -item["core_mw"])[:6]:
        print(f"window: {item['window']:<24} {item['from_us']:9.3f} to {item['to_us']:9.3f} us, core {item['core_mw']:.3f} mW")
    print(f"window: whole run {run['core_mw']:.3f} mW core at the {CORNER} corner, busiest window {busiest['window']} "
          f"{busiest['core_mw']:.3f} mW, factor {factor:.3f}")
    print(f"window: wrote {path} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

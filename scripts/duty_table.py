#!/usr/bin/env python3
# ----------------------------------------------------------------------
# duty_table.py
# Macro clock duty and the clock power it implies
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# Kit macro views: 1.345 pJ on each clock edge, two edges a cycle
ENERGY_PJ = 2.69
CLOCK_MHZ = 891.0
PIN_MW = ENERGY_PJ * CLOCK_MHZ * 1e-3

# Macro clock pins of the block, by wrapper kind and pin
EXPECTED_PINS = {
    ("sram_256x128", "clk"): 5,
    ("sram_256x64", "clk"): 8,
    ("rf_128x64", "wclk"): 8,
    ("rf_128x64", "rclk"): 8,
}
KIND_NAMES = {
    "sram_256x128": "256x128 SRAM",
    "sram_256x64": "256x64 SRAM",
    "rf_128x64": "128x64 RF",
}
PIN_ORDER = {"clk": 0, "wclk": 1, "rclk": 2}

# The frame of each run, which the bench holds to these sizes
RUNS = {
    "workload": "48 x 4 tiles",
    "frame8k": "960 x 540 tiles",
}

PROBE_LINE = re.compile(
    r"^DUTY (?P<instance>\S+) (?P<pin>clk|wclk|rclk) (?P<kind>\S+) access (?P<access>\d+) "
    r"cycles (?P<cycles>\d+) unknown (?P<unknown>\d+) window (?P<window>whole|\d+\.\d \d+\.\d)$")
BENCH_HEADER = re.compile(r"^hdr_recon_tb: test (\S+), clock period ([0-9.]+) ns")


class DutyError(Exception):
    pass


# ======================================================================
# Probe lines
# ======================================================================

def read_probe(path):
    pins = {}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise DutyError(f"{path}: {error.strerror}")
    for number, line in enumerate(text, 1):
        match = PROBE_LINE.match(line)
        if not match:
            raise DutyError(f"{path} line {number}: unparsed line '{line}'")
        key = (match["instance"], match["pin"])
        if key in pins:
            raise DutyError(f"{path} line {number}: {key[0]} {key[1]} counted twice")
        pins[key] = {
            "kind": match["kind"],
            "access": int(match["access"]),
            "cycles": int(match["cycles"]),
            "unknown": int(match["unknown"]),
            "window": match["window"],
        }

    found = {}
    for (instance, pin), count in pins.items():
        if count["cycles"] == 0:
            raise DutyError(f"{path}: {instance} {pin} counted no cycles")
        if count["unknown"]:
            raise DutyError(f"{path}: {instance} {pin} has an unknown enable in {count['unknown']} cycles")
        if count["access"] > count["cycles"]:
            raise DutyError(f"{path}: {instance} {pin} has more accesses than cycles")
        found[(count["kind"], pin)] = found.get((count["kind"], pin), 0) + 1
    for key in sorted(set(EXPECTED_PINS) | set(found)):
        expected = EXPECTED_PINS.get(key, 0)
        if found.get(key, 0) != expected:
            raise DutyError(f"{path}: {found.get(key, 0)} probe lines of {key[0]} {key[1]}, expected {expected}")

    cycles = {count["cycles"] for count in pins.values()}
    windows = {count["window"] for count in pins.values()}
    if len(cycles) != 1 or len(windows) != 1:
        raise DutyError(f"{path}: the pins disagree on the measured window ({len(windows)} windows, "
                        f"{len(cycles)} cycle counts)")
    return pins, cycles.pop(), windows.pop()


# ======================================================================
# Bench log
# ======================================================================

def read_log(path, test):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DutyError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "BENCH PASS":
        raise DutyError(f"{path}: the bench run did not end in BENCH PASS")
    header = [BENCH_HEADER.match(line) for line in lines]
    header = [match for match in header if match]
    if len(header) != 1 or header[0][1] != test:
        raise DutyError(f"{path}: not a log of the bench run {test}")
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    return float(header[0][2]), figures


def check_workload(pins, cycles, window, log):
    period, figures = read_log(log, "workload")
    start = figures.get("frame_start_ns")
    end = figures.get("frame_end_ns")
    if start is None or end is None:
        raise DutyError(f"{log}: no FIGURE frame_start_ns and frame_end_ns")
    if window != f"{start} {end}":
        raise DutyError(f"probe window {window} ns is not the frame {start} to {end} ns of {log}")
    frame_cycles = round((float(end) - float(start)) / period)
    if cycles != frame_cycles:
        raise DutyError(f"probes counted {cycles} cycles, the frame window holds {frame_cycles}")
    return f"window {start} to {end} ns (frame start to frame end), {cycles:,} cycles"


def check_frame8k(pins, cycles, window, log):
    period, figures = read_log(log, "frame8k")
    if window != "whole":
        raise DutyError(f"frame8k probes counted a window ({window} ns), expected the whole run")
    frame = figures.get("frame8k_cycles")
    if frame is None or not frame.isdigit():
        raise DutyError(f"{log}: no FIGURE frame8k_cycles")
    if cycles < int(frame):
        raise DutyError(f"probes counted {cycles} cycles, fewer than the frame's {frame}")
    return (f"whole run after core reset, {cycles:,} cycles, of which {int(frame):,} in the frame "
            f"(CYCLES register) and {cycles - int(frame):,} outside it")


# ======================================================================
# Table
# ======================================================================

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def common_prefix(names):
    first = min(names)
    last = max(names)
    size = 0
    for index, character in enumerate(first):
        if index >= len(last) or last[index] != character:
            break
        if character == ".":
            size = index + 1
    return first[:size]


def table(source, runs):
    workload, frame8k = runs
    keys = sorted(workload["pins"], key=lambda key: (natural(key[0]), PIN_ORDER[key[1]]))
    prefix = common_prefix([key[0] for key in keys])

    lines = [f"Written by scripts/duty_table.py from simulations of {source}.", ""]
    lines.append("Runs")
    for run in runs:
        lines.append(f"  {run['name']:<9} {RUNS[run['name']]}, {run['window']}")
    lines.append(f"Instances below {prefix.rstrip('.')}; each macro is u_macro inside the wrapper named.")
    lines.append(f"Clock power of a pin = duty x {ENERGY_PJ} pJ x {CLOCK_MHZ:.0f} MHz "
                 f"({PIN_MW:.3f} mW when free-running).")
    lines.append("Subtotals and the total give the mean duty of their pins and the sum of their power.")
    lines.append("")

    rows = []
    for key in keys:
        instance, pin = key
        duty = [run["pins"][key]["access"] / run["pins"][key]["cycles"] for run in runs]
        rows.append([instance[len(prefix):], pin, KIND_NAMES[workload["pins"][key]["kind"]],
                     f"{100 * duty[0]:.2f}", f"{100 * duty[1]:.2f}",
                     f"{duty[0] * PIN_MW:.3f}", f"{duty[1] * PIN_MW:.3f}"])

    # Subtotals by kind and pin
    summary = []
    for kind, pin in EXPECTED_PINS:
        group = [key for key in keys if key[1] == pin and workload["pins"][key]["kind"] == kind]
        power = [sum(run["pins"][key]["access"] / run["pins"][key]["cycles"] for key in group) * PIN_MW
                 for run in runs]
        mean = [value / (len(group) * PIN_MW) for value in power]
        summary.append([f"{len(group)} x {KIND_NAMES[kind]}", pin, "subtotal",
                        f"{100 * mean[0]:.2f}", f"{100 * mean[1]:.2f}", f"{power[0]:.2f}", f"{power[1]:.2f}"])
    total = [sum(run["pins"][key]["access"] / run["pins"][key]["cycles"] for key in keys) * PIN_MW for run in runs]
    summary.append([f"all {len(keys)} pins", "", "total", f"{100 * total[0] / (len(keys) * PIN_MW):.2f}",
                    f"{100 * total[1] / (len(keys) * PIN_MW):.2f}", f"{total[0]:.2f}", f"{total[1]:.2f}"])
    free = len(keys) * PIN_MW
    summary.append([f"all {len(keys)} pins free-running", "", "", "100.00", "100.00", f"{free:.2f}", f"{free:.2f}"])

    header = [["Instance", "Pin", "Kind", "Duty %", "Duty %", "Power mW", "Power mW"],
              ["", "", "", "workload", "frame8k", "workload", "frame8k"]]
    widths = [max(len(row[column]) for row in header + rows + summary) for column in range(7)]

    def text(row):
        cells = [row[column].ljust(widths[column]) if column < 3 else row[column].rjust(widths[column])
                 for column in range(7)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    lines.extend(text(row) for row in header)
    lines.append(rule)
    lines.extend(text(row) for row in rows)
    lines.append(rule)
    lines.extend(text(row) for row in summary)
    return "\n".join(lines) + "\n"


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="what the runs simulated")
    parser.add_argument("--workload", nargs=2, required=True, metavar=("PROBE", "LOG"))
    parser.add_argument("--frame8k", nargs=2, required=True, metavar=("PROBE", "LOG"))
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # A failed run must not leave the last table behind
    if os.path.exists(options.output):
        os.remove(options.output)

    runs = []
    try:
        for name, (probe, log), check in (("workload", options.workload, check_workload),
                                          ("frame8k", options.frame8k, check_frame8k)):
            pins, cycles, window = read_probe(probe)
            runs.append({"name": name, "pins": pins, "window": check(pins, cycles, window, log)})
        if set(runs[0]["pins"]) != set(runs[1]["pins"]):
            raise DutyError("the two runs probed different macro pins")
        for key in runs[0]["pins"]:
            if runs[0]["pins"][key]["kind"] != runs[1]["pins"][key]["kind"]:
                raise DutyError(f"{key[0]} {key[1]} has another kind in each run")
    except DutyError as error:
        print(f"FAIL duty table: {error}")
        return 1

    result = table(options.source, runs)
    with open(options.output, "w") as output:
        output.write(result)
    sys.stdout.write(result)
    print(f"PASS duty table: {len(runs[0]['pins'])} macro clock pins in both runs, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

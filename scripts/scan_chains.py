#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(SL|L|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(SL|L|R)$")
SYNC_FIRST = re.compile(r"_sync\.first")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;")


def clean(name):
    return name.strip()


def read_netlist(path):
    cells = {}
    aliases = {}
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            statement += line
            if not stripped.endswith(";"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                aliases[clean(assign.group(1))] = clean(assign.group(2))
            else:
                instance = INSTANCE.match(statement)
                if instance and instance.group(1) not in ("module", "input", "output", "wire", "inout"):
                    pins = {pin: clean(net) for pin, net in PIN.findall(instance.group(3) + " ")}
                    cells[clean(instance.group(2))] = (instance.group(1), pins)
            statement = ""
    if not cells:
        raise ValueError(f"no cell instance in {path}")
    return cells, aliases


def trace(cells, aliases):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if SCAN_FLOP.match(master) and pin == "SI":
                loads[net].append((name, "SI"))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                loads[net].append((name, "A"))
    port_of = {net: port for port, net in aliases.items()}

    # The next stage of a chain may sit behind buffers or inverters that
    # also carry the flop's functional fanout.
    def next_stages(net, inversions, depth=0):
        found = []
        port = port_of.get(net, net if net.startswith("scan_out[") else None)
        if port:
            found.append((port, None, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI":
                found.append((None, name, inversions))
            elif depth < 8 and pins.get("Y"):
                found += next_stages(pins["Y"], inversions + (1 if INVERTER.match(master) else 0), depth + 1)
        return found

    chains = []
    seen = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        fault = None
        while True:
            stages = next_stages(net, inversions)
            ports = [stage for stage in stages if stage[0] is not None]
            flops_next = [stage for stage in stages if stage[1] is not None]
            if not flops_next:
                if len(ports) == 1 and ports[0][0] == f"scan_out[{index}]":
                    inversions = ports[0][2]
                    break
                fault = f"ends on net {net}" + (f" at {ports[0][0]}" if ports else "")
                break
            if len(flops_next) != 1:
                fault = f"net {net} feeds {len(flops_next)} scan inputs"
                break
            name, inversions = flops_next[0][1], flops_next[0][2]
            if name in seen:
                fault = f"{name} is in two chains or a loop"
                break
            seen.add(name)
            flops.append(name)
            inversions += 1
            net = cells[name][1].get("QN")
            if net is None:
                fault = f"{name} drives nothing"
                break
        chains.append({"index": index, "flops": flops, "inverts": inversions % 2, "fault": fault})
    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    return chains, scan_flops - seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain lengths and polarity for the scan testbench")
    parser.add_argument("--trace", help="every chain's flops from scan in to scan out")
    args = parser.parse_args()

    try:
        cells, aliases = read_netlist(args.netlist)
        chains, unchained = trace(cells, aliases)
    except (OSError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    faults = []
    for chain in chains:
        if chain["fault"]:
            faults.append(f"chain {chain['index']} {chain['fault']}")
        elif not chain["flops"]:
            faults.append(f"chain {chain['index']} is empty")
        elif SYNC_FIRST.search(chain["flops"][-1]):
            faults.append(f"chain {chain['index']} ends on the synchronizer stage {chain['flops'][-1]}")
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[0]}")

    lengths = [len(chain["flops"]) for chain in chains]
    if args.table and not faults:
        with open(args.table, "w") as table:
            for chain in chains:
                table.write(f"{len(chain['flops']):05x}{chain['inverts']}\n")
    if args.trace:
        with open(args.trace, "w") as trace_file:
            for chain in chains:
                for position, name in enumerate(chain["flops"]):
                    trace_file.write(f"{chain['index']} {position} {name}\n")
    for fault in faults:
        print(f"  {fault}")

    # Spare flops are scanned like any other
    spares = [sum(1 for name in chain["flops"] if name.startswith("spare_")) for chain in chains]
    figure = f"{sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}"
    print(f"{'FAIL' if faults else 'PASS'} scan chains: {figure}, "
          f"{sum(c['inverts'] for c in chains)} inverting, none ending on a synchronizer, "
          f"{sum(spares)} spare flops chained ({min(spares)} to {max(spares)} a chain)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

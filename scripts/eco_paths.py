#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_paths.py
# Sign-off slack at the endpoints a change reaches
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "fake")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    loads = {}
    with open(path) as text:
        content = text.read()
    for match in INSTANCE.finditer(content):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        outputs = [net for pin, net in pins.items() if pin in OUTPUTS]
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin, cell, outputs))
    if not loads:
        raise ValueError(f"{path}: no instance read")
    return loads


# Endpoints in the fan-out of the changed nets, through combinational
# cells up to register, clock-gate and macro inputs and output ports.
def reached(loads, nets):
    endpoints = set()
    seen = set()
    todo = list(nets)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, cell, outputs in loads.get(net, []):
            if cell.startswith(SEQUENTIAL):
                endpoints.add(f"{name}/{pin}")
            else:
                todo.extend(outputs)
        endpoints.add(net)
    return endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        with open(args.plan) as text:
            nets = [line.split()[1] for line in text if line.startswith("net ")]
        if not nets:
            raise ValueError(f"{args.plan}: no net")
        endpoints = reached(read_netlist(args.netlist), nets)
    except (OSError, ValueError) as error:
        print(f"FAIL changed paths: {error}")
        return 1

    lines = [f"Sign-off slack at the endpoints that the {len(nets)} changed nets reach", ""]
    scenarios = 0
    for mode in sorted(os.listdir(args.timing)):
        for corner in sorted(os.listdir(os.path.join(args.timing, mode))):
            path = os.path.join(args.timing, mode, corner, "sta.tsv")
            worst = {}
            count = 0
            try:
                with open(path) as text:
                    for line in text:
                        words = line.rstrip("\n").split("\t")
                        if words[0] != "slack" or words[2] not in ("setup", "hold"):
                            continue
                        endpoint = words[5]
                        if endpoint not in endpoints:
                            continue
                        count += 1
                        slack = float(words[4]) * 1000
                        if words[2] not in worst or slack < worst[words[2]][0]:
                            worst[words[2]] = (slack, endpoint, words[6])
            except OSError as error:
                print(f"FAIL changed paths: {error}")
                return 1
            if not worst:
                print(f"FAIL changed paths: no changed endpoint in {path}")
                return 1
            scenarios += 1
            for check in ("setup", "hold"):
                slack, endpoint, start = worst[check]
                lines.append(f"{mode:<6} {corner:<3} {check:<6} {slack:8.1f} ps  {endpoint}  from {start}")
            lines.append(f"{'':<10} {count} endpoint checks")
    lines.append("")
    summary = f"changed paths: {scenarios} scenarios, {len(endpoints)} nets and pins in the change's fan-out"
    lines.append(summary)
    with open(args.report, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

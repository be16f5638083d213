#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_eco.py
# Splice of rerouted nets and the change report
# ----------------------------------------------------------------------

import argparse
import sys


class Unreadable(Exception):
    pass


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "\\" not in name else name


# ======================================================================
# DEF nets
# ======================================================================

def split_nets(path):
    """Text before NETS, the NETS entries by name in order, text after."""
    head, tail = [], []
    entries = {}
    order = []
    declared = None
    state = "head"
    entry = []
    with open(path) as text:
        for line in text:
            if state == "head":
                words = line.split()
                if words[:1] == ["NETS"]:
                    declared = int(words[1])
                    state = "nets"
                else:
                    head.append(line)
                continue
            if state == "tail":
                tail.append(line)
                continue
            if line.startswith("END NETS"):
                if entry:
                    raise Unreadable(f"{path}: unterminated net {entry[0].split()[1]}")
                tail.append(line)
                state = "tail"
                continue
            if not entry:
                words = line.split()
                if words[:1] != ["-"] or len(words) < 2:
                    raise Unreadable(f"{path}: unreadable net line: {line.strip()}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if name in entries:
                    raise Unreadable(f"{path}: net {name} given twice")
                entries[name] = entry
                order.append(name)
                entry = []
    if declared is None or state != "tail":
        raise Unreadable(f"{path}: no complete NETS section")
    if declared != len(order):
        raise Unreadable(f"{path}: {len(order)} nets read, {declared} declared")
    return head, entries, order, tail


def read_plan(path):
    spares, nets = [], []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "spare" and len(words) == 8:
                spares.append({"gate": words[1], "spare": words[2], "master": words[3],
                               "x": float(words[4]), "y": float(words[5]),
                               "distance": float(words[6]), "clock": words[7] if words[7] != "-" else ""})
            elif words[0] == "net" and len(words) == 7:
                nets.append({"name": words[1], "kind": words[2], "pins": int(words[3]),
                             "length": float(words[4]), "use": words[5], "routing": words[6]})
            else:
                raise Unreadable(f"{path}: unreadable line: {line.strip()}")
    if not nets:
        raise Unreadable(f"{path}: no routed net")
    return spares, nets


# ======================================================================
# Splice
# ======================================================================

def splice(start, routed, nets, output):
    head, entries, order, tail = split_nets(start)
    _, routed_entries, _, _ = split_nets(routed)
    replaced, added = 0, []
    for net in nets:
        name = net["name"] if net["name"] in routed_entries else def_name(net["name"])
        if name not in routed_entries:
            raise Unreadable(f"{routed}: no regular net {net['name']}")
        if not any("ROUTED" in line for line in routed_entries[name]) and net["pins"] > 1:
            raise Unreadable(f"{routed}: net {net['name']} is left unrouted")
        if name in entries:
            entries[name] = routed_entries[name]
            replaced += 1
        else:
            entries[name] = routed_entries[name]
            added.append(name)
    with open(output, "w") as text:
        text.writelines(head)
        text.write(f"NETS {len(order) + len(added)} ;\n")
        for name in order + added:
            text.writelines(entries[name])
        text.writelines(tail)
    return replaced, len(added)


def report(spares, nets, start, output, replaced, added):
    lines = [f"Metal-only change on {start}", ""]
    lines.append("Spares used")
    lines.append(f"  {'gate':<20} {'spare':<24} {'master':<24} {'x um':>9} {'y um':>9} {'from um':>8}  clock")
    for spare in spares:
        lines.append(f"  {spare['gate']:<20} {spare['spare']:<24} {spare['master']:<24} "
                     f"{spare['x']:9.3f} {spare['y']:9.3f} {spare['distance']:8.2f}  {spare['clock'] or '-'}")
    lines.append("")
    lines.append("Nets rerouted")
    lines.append(f"  {'net':<48} {'kind':<8} {'use':<7} {'pins':>5} {'wire um':>9}  routing")
    for net in nets:
        lines.append(f"  {net['name']:<48} {net['kind']:<8} {net['use']:<7} {net['pins']:5d} {net['length']:9.2f}"
                     f"  {net['routing']}")
    lines.append("")
    total = sum(net["length"] for net in nets)
    whole = [net["name"] for net in nets if net["routing"] == "whole"]
    kept = sum(1 for net in nets if net["routing"] == "kept")
    lines.append(f"existing nets that kept their wire: {kept}; routed whole: {len(whole)}")
    lines.append(f"spares used {len(spares)}, nets rerouted {len(nets)} ({replaced} changed, {added} new), "
                 f"wirelength {total:.2f} um")
    with open(output, "w") as text:
        text.write("\n".join(lines) + "\n")
    return lines[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True, help="patched DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        spares, nets = read_plan(args.plan)
        replaced, added = splice(args.start, args.routed, nets, args.output)
    except (OSError, Unreadable, ValueError) as error:
        print(f"metal eco: {error}")
        return 1
    print("metal eco: " + report(spares, nets, args.start, args.report, replaced, added))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_spare_flops.py
# Copy of a netlist without its spare flops
# ----------------------------------------------------------------------

import argparse
import re
import sys

# A spare flop's D is tied and its output reaches only the next scan
# input, so with scan enable low nothing observes it. The copy leaves it
# out and joins its scan input to what its output drove, which keeps
# every net driven.
INSTANCE = re.compile(r"^\s*SDF\w+\s+(\\?spare_\S+)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def escaped(name):
    return name if name.startswith("\\") else "\\" + name + " "


# A spare flop that a metal-only change used is kept and takes the name of
# the register that it implements, so that a register-by-register proof
# pairs the two.
def keep_used(text, pairs, cut_d):
    for spare, register in pairs.items():
        pattern = re.compile(r"^(\s*SDF\w+\s+)\\?" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + escaped(register) + m.group(2), text)
        if count != 1:
            sys.exit(f"drop_spare_flops: used spare {spare} found {count} times")
        if spare in cut_d:
            group = re.match(r"(spare_g[0-9]+)_", spare)
            if not group:
                sys.exit(f"drop_spare_flops: {spare} belongs to no spare group")
            tie = group.group(1) + "_lo"
            instance = re.compile(r"(" + re.escape(escaped(register)) + r"\s*\(.*?\.D\()[^()]*(\))", re.S)
            text, count = instance.subn(lambda m: m.group(1) + tie + m.group(2), text, count=1)
            if count != 1:
                sys.exit(f"drop_spare_flops: no D pin on {spare}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pair", action="append", default=[], metavar="SPARE=REGISTER",
                        help="a used spare flop, kept under its register's name")
    parser.add_argument("--cut-d", action="append", default=[], metavar="SPARE",
                        help="put D of a used spare back on its group's low tie (a broken copy, to see the proof fail)")
    args = parser.parse_args()
    pairs = {}
    for item in args.pair:
        spare, _, register = item.partition("=")
        if not spare or not register:
            sys.exit(f"drop_spare_flops: '{item}' is not SPARE=REGISTER")
        pairs[spare] = register
    for spare in args.cut_d:
        if spare not in pairs:
            sys.exit(f"drop_spare_flops: --cut-d {spare} names no paired spare")
    source, target = args.source, args.target
    text = keep_used(open(source).read(), pairs, set(args.cut_d))
    joins = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(2))}
        if "QN" not in pins or "SI" not in pins:
            sys.exit(f"drop_spare_flops: {match.group(1)} lacks QN or SI")
        joins[pins["QN"]] = pins["SI"]
    if not joins:
        sys.exit(f"drop_spare_flops: no spare flop in {source}")

    # Spares that follow one another in a chain join through each other
    def resolve(net):
        seen = set()
        while net in joins:
            if net in seen:
                sys.exit(f"drop_spare_flops: spare flops form a loop at {net}")
            seen.add(net)
            net = joins[net]
        return net

    text = INSTANCE.sub("", text)
    connection = re.compile(r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    def rewire(match):
        net = match.group(1).strip()
        if net in joins:
            target = resolve(net)
            return f"({target}{' ' if target.startswith(chr(92)) else ''})"
        return match.group(0)
    text = connection.sub(rewire, text)
    open(target, "w").write(text)
    kept = f", {len(pairs)} used kept and paired" if pairs else ""
    print(f"drop_spare_flops: {len(joins)} spare flops left out of {target}{kept}")


if __name__ == "__main__":
    main()

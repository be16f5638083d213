#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_spare_flops.py
# Copy of a netlist without its spare flops
# ----------------------------------------------------------------------

import re
import sys

# A spare flop's D is tied and its output reaches only the next scan
# input, so with scan enable low nothing observes it. The copy leaves it
# out and joins its scan input to what its output drove, which keeps
# every net driven.
INSTANCE = re.compile(r"^\s*SDF\w+\s+(\\?spare_\S+)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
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
    print(f"drop_spare_flops: {len(joins)} spare flops left out of {target}")


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------
# layout_reader.py
# Cells, rows and clock nets of a DEF with LEF sizes
# ----------------------------------------------------------------------

import re
import sys
from dataclasses import dataclass, field

PLACEMENT = {"PLACED", "FIXED", "FIRM", "COVER"}
ESCAPE = re.compile(r"\\(.)")


class LayoutError(Exception):
    pass


@dataclass
class Master:
    width: float
    height: float
    kind: str

    @property
    def area(self):
        return self.width * self.height


@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orient: str
    status: str


@dataclass
class Layout:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    clock_instances: set = field(default_factory=set)
    clock_nets: int = 0


def plain_name(name):
    return ESCAPE.sub(r"\1", name)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        kind = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    kind = ""
                elif name and words[0] == "CLASS" and not kind:
                    kind = " ".join(word for word in words[1:] if word != ";")
                    if name in masters:
                        masters[name].kind = kind
                elif name and words[0] == "SIZE":
                    masters[name] = Master(float(words[1]), float(words[3]), kind)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise LayoutError(f"no MACRO with a SIZE in {' '.join(map(str, paths))}")
    return masters


def _component(statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise LayoutError(f"unreadable component {statement[:120]!r}")
    status = ""
    x = y = 0
    orient = "N"
    for index, word in enumerate(words):
        if word in PLACEMENT and index + 5 < len(words) and words[index + 1] == "(":
            status = word
            x = int(words[index + 2])
            y = int(words[index + 3])
            orient = words[index + 5]
    return Component(plain_name(words[1]), words[2], x, y, orient, status)


def read_def(path, clock_nets=False):
    """Components of a DEF; with clock_nets, the instances on USE CLOCK nets."""
    layout = Layout()
    section = None
    declared = None
    statement = []
    net_pins = []
    net_header = False
    net_clock = False

    def close_net():
        if net_clock:
            layout.clock_nets += 1
            layout.clock_instances.update(net_pins)

    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    layout.rows.append((words[2], int(words[3]), int(words[4]), words[5],
                                        int(words[7]), int(words[9]), int(words[11]), int(words[12])))
                elif words[0] == "COMPONENTS":
                    section = "components"
                    declared = int(words[1])
                elif words[0] == "NETS" and clock_nets:
                    section = "nets"
                continue

            if section == "components":
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    section = None
                    if len(layout.components) != declared:
                        raise LayoutError(f"{path}: {len(layout.components)} components read, {declared} declared")
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    layout.components.append(_component(" ".join(statement)))
                    statement = []
                continue

            if section == "nets":
                if words[0] == "END" and words[1:2] == ["NETS"]:
                    close_net()
                    section = None
                    continue
                if words[0] == "-":
                    close_net()
                    net_pins = []
                    net_header = True
                    net_clock = False
                if "USE" in words and "CLOCK" in words:
                    net_clock = True
                if net_header:
                    for index, word in enumerate(words):
                        if word == "(" and index + 2 < len(words) and words[index + 1] != "PIN":
                            net_pins.append(plain_name(words[index + 1]))
                        elif word == "+":
                            net_header = False
                            break

    if declared is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if not layout.units or len(layout.die) != 4:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if statement:
        raise LayoutError(f"{path}: component statement without its end")
    return layout


def read_netlist_masters(path):
    """Instance name to master of a flat structural Verilog netlist."""
    instances = {}
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = cell.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances[name] = match.group(1)
    if not instances:
        raise LayoutError(f"{path}: no cell instances")
    return instances


def fail(message):
    sys.exit(f"FAIL {message}")

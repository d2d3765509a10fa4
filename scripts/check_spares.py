#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare-cell groups, ties, spread and places
# ============================================================================
"""Usage: check_spares.py DEF --reference DEF --report FILE --lef LEF [LEF ...]
                       [--moved-strip X0] [--clock-ports PORT,PORT]

With --moved-strip, spares that reach past X0 um in the reference may stand
elsewhere, and none may reach past X0 in DEF.
"""

import argparse
import bisect
import math
import re
import sys

DISTANCE_LIMIT_UM = 20.0
SHARE_MIN = 1.5
SHARE_MAX = 3.0

# ----------------------------------------------------------------------------
# Group mix
# ----------------------------------------------------------------------------

# Name suffix: kind, master, tied inputs, open outputs
GROUP_MIX = {
    "inv_0": ("inv", "INVx2_ASAP7_75t_L", ("A",), ("Y",)),
    "inv_1": ("inv", "INVx2_ASAP7_75t_L", ("A",), ("Y",)),
    "buf":   ("buf", "BUFx4_ASAP7_75t_L", ("A",), ("Y",)),
    "nand2": ("nand2", "NAND2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
    "nor2":  ("nor2", "NOR2x1_ASAP7_75t_L", ("A", "B"), ("Y",)),
    "and2":  ("and2", "AND2x2_ASAP7_75t_L", ("A", "B"), ("Y",)),
    "or2":   ("or2", "OR2x2_ASAP7_75t_L", ("A", "B"), ("Y",)),
    "aoi21": ("aoi21", "AOI21x1_ASAP7_75t_L", ("A1", "A2", "B"), ("Y",)),
    "oai21": ("oai21", "OAI21x1_ASAP7_75t_L", ("A1", "A2", "B"), ("Y",)),
    "aoi22": ("aoi22", "AOI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2"), ("Y",)),
    "oai22": ("oai22", "OAI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2"), ("Y",)),
    "xor2":  ("xor2", "XOR2x2_ASAP7_75t_L", ("A", "B"), ("Y",)),
    "xnor2": ("xnor2", "XNOR2x2_ASAP7_75t_L", ("A", "B"), ("Y",)),
    "dff_0": ("dff", "SDFHx1_ASAP7_75t_R", ("D",), ()),
    "dff_1": ("dff", "SDFHx1_ASAP7_75t_R", ("D",), ()),
    "icg":   ("icg", "ICGx1_ASAP7_75t_L", ("ENA",), ("GCLK",)),
    "tie_0": ("tie", "TIELOx1_ASAP7_75t_R", (), ()),
    "tie_1": ("tie", "TIELOx1_ASAP7_75t_R", (), ()),
    "tie_2": ("tie", "TIELOx1_ASAP7_75t_R", (), ()),
}
KINDS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21",
         "aoi22", "oai22", "xor2", "xnor2", "dff", "icg"]
CLOCK_PIN = {"dff": "CLK", "icg": "CLK"}
SCAN_INPUTS = ("SI", "SE")
SCAN_OUTPUT = "QN"
TIE_OUTPUT = "L"

SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")
SPARE_PREFIX = "spare_"


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(path, macros, sites):
    macro = None
    pin = None
    pin_direction = None
    pin_use = None
    site = None
    block = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            word = tokens[0]
            if site is not None:
                if word == "SIZE":
                    sites[site] = (float(tokens[1]), float(tokens[3]))
                elif word == "END" and len(tokens) > 1 and tokens[1] == site:
                    site = None
                continue
            if block == "PROPERTYDEFINITIONS":
                if word == "END" and len(tokens) > 1 and tokens[1] == block:
                    block = None
                continue
            if macro is None:
                if word == "PROPERTYDEFINITIONS":
                    block = word
                elif word == "MACRO":
                    macro = Macro(tokens[1])
                elif word == "SITE":
                    site = tokens[1]
                continue
            if pin is not None:
                if word == "DIRECTION":
                    pin_direction = tokens[1]
                elif word == "USE":
                    pin_use = tokens[1]
                elif word == "END" and len(tokens) > 1 and tokens[1] == pin:
                    macro.pins[pin] = (pin_direction, pin_use)
                    pin = None
                continue
            if block is not None:
                if word == "END" and len(tokens) == 1:
                    block = None
                continue
            if word == "CLASS":
                macro.cls = " ".join(t for t in tokens[1:] if t != ";")
            elif word == "SIZE":
                if len(tokens) < 4 or tokens[2] != "BY":
                    raise ParseError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                macro.width = float(tokens[1])
                macro.height = float(tokens[3])
            elif word == "PIN":
                pin = tokens[1]
                pin_direction = None
                pin_use = "SIGNAL"
            elif word == "OBS":
                block = "OBS"
            elif word == "END" and len(tokens) > 1 and tokens[1] == macro.name:
                if macro.width is None:
                    raise ParseError(f"{path}: macro {macro.name} has no SIZE")
                macros[macro.name] = macro
                macro = None
    if macro is not None or pin is not None:
        raise ParseError(f"{path}: ends inside macro {macro.name if macro else '?'}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None
        self.halo = None


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.kept = {}
        self.master_count = {}
        self.component_count = 0
        self.net_count = 0
        self.hard_blockages = []
        self.nets = {}
        self.pin_net = {}


SKIPPED_SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "NETS",
                    "GROUPS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES",
                    "FILLS", "SLOTS", "SCANCHAINS", "BEGINEXT"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                "HISTORY", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
PLACE_WORDS = {"PLACED", "FIXED", "COVER"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_placement(tokens, index, comp):
    status = tokens[index]
    if status == "UNPLACED":
        comp.status = status
        return index + 1
    if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
        raise ParseError(f"placement of {comp.name} not understood")
    comp.status = status
    comp.x = int(tokens[index + 2])
    comp.y = int(tokens[index + 3])
    comp.orient = tokens[index + 5]
    return index + 6


def parse_component(tokens, design):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError("component not understood")
    comp = Component(tokens[1], tokens[2])
    index = 3
    end = len(tokens) - 1
    while index < end:
        if tokens[index] != "+":
            raise ParseError(f"component {comp.name}: unexpected '{tokens[index]}'")
        word = tokens[index + 1]
        index += 1
        if word in PLACE_WORDS or word == "UNPLACED":
            index = parse_placement(tokens, index, comp)
            continue
        if word == "HALO":
            values = tokens[index + 1:index + 6]
            if values[:1] == ["SOFT"]:
                values = values[1:]
            comp.halo = tuple(int(v) for v in values[:4])
        index += 1
        while index < end and tokens[index] != "+":
            index += 1
    design.kept[comp.name] = comp


def parse_connections(tokens, start, net_pins):
    """Reads '( inst pin )' pairs from tokens[start:]. Gives True where they
    end on that line with a '+' or a ';'."""
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            close = index + 3
            if close < count and tokens[close] == "+":
                close += 2
            if close >= count or tokens[close] != ")":
                raise ParseError("connection not understood")
            net_pins.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        elif token == "+" or token == ";":
            return True
        else:
            raise ParseError(f"unexpected '{token}' in connections")
    return False


def read_def(path, keep, with_nets):
    """Reads the die, rows, hard placement blockages, the components that
    keep(name, master) selects, the count of every master and, with_nets,
    every net's connections. Any line it cannot read stops it."""
    design = Design(path)
    declared = {}
    position = [0]

    def numbered(text):
        for number, line in enumerate(text, 1):
            position[0] = number
            yield line

    try:
        with open(path) as text:
            lines = numbered(text)
            read_sections(lines, design, declared, keep, with_nets)
    except ParseError as error:
        raise ParseError(f"{path}:{position[0]}: {error}")
    if design.dbu is None or design.die is None:
        raise ParseError(f"{path}: no UNITS or no DIEAREA")
    for section in ("COMPONENTS", "NETS") if with_nets else ("COMPONENTS",):
        if section not in declared:
            raise ParseError(f"{path}: no {section}")
    if design.component_count != declared["COMPONENTS"]:
        raise ParseError(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, "
                         f"{design.component_count} found")
    if with_nets:
        if design.net_count != declared["NETS"]:
            raise ParseError(f"{path}: NETS declares {declared['NETS']}, {design.net_count} found")
        for net, pins in design.nets.items():
            for inst, pin in pins:
                design.pin_net[(inst, pin)] = net
    return design


def read_sections(lines, design, declared, keep, with_nets):
    for line in lines:
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        word = tokens[0]

        # Sections
        if word in SKIPPED_SECTIONS or word in ("COMPONENTS", "NETS", "BLOCKAGES"):
            if len(tokens) > 1 and tokens[1].isdigit():
                declared[word] = int(tokens[1])
            elif word in ("COMPONENTS", "NETS", "BLOCKAGES"):
                raise ParseError("section start not understood")
            if word == "COMPONENTS":
                read_components(lines, design, keep)
            elif word == "NETS" and with_nets:
                read_nets(lines, design)
            elif word == "BLOCKAGES":
                read_blockages(lines, design)
            else:
                skip_section(lines, word)
            continue

        # Header
        if word == "UNITS":
            design.dbu = int(tokens[3])
        elif word == "DIEAREA":
            numbers = [int(t) for t in tokens[1:] if t not in ("(", ")", ";")]
            if len(numbers) != 4:
                raise ParseError("only a rectangular DIEAREA is read")
            design.die = tuple(numbers)
        elif word == "ROW":
            read_row(tokens, design)
        elif word == "END" and tokens[1:2] == ["DESIGN"]:
            return
        elif word not in HEADER_WORDS:
            raise ParseError(f"line not understood: {line.strip()[:80]}")
    raise ParseError("no END DESIGN")


def skip_section(lines, section):
    for line in lines:
        if line.startswith("END ") and line.split()[1] == section:
            return
    raise ParseError(f"ends inside {section}")


def read_components(lines, design, keep):
    statement = []
    for line in lines:
        if not statement:
            head = line.split(None, 3)
            if head[:2] == ["END", "COMPONENTS"]:
                return
            if len(head) < 4 or head[0] != "-":
                raise ParseError("component not understood")
            master = head[2]
            design.component_count += 1
            design.master_count[master] = design.master_count.get(master, 0) + 1
            if not keep(head[1], master):
                if not head[3].rstrip().endswith(";"):
                    raise ParseError(f"component {head[1]} on more than one line")
                continue
        statement.extend(line.split())
        if statement[-1] == ";":
            parse_component(statement, design)
            statement = []
    raise ParseError("ends inside COMPONENTS")


def read_nets(lines, design):
    for line in lines:
        tokens = line.split()
        if tokens[:2] == ["END", "NETS"]:
            return
        if len(tokens) < 2 or tokens[0] != "-":
            raise ParseError("net not understood")
        net_pins = []
        design.net_count += 1
        design.nets[tokens[1]] = net_pins
        ended = parse_connections(tokens, 2, net_pins)
        while not ended:
            line = next(lines, None)
            if line is None:
                raise ParseError("ends inside NETS")
            tokens = line.split()
            ended = parse_connections(tokens, 0, net_pins)
        if tokens[-1] == ";":
            continue

        # Routing, up to the net's ';'
        for line in lines:
            if line.rstrip().endswith(";"):
                break
            if line.lstrip().startswith("- "):
                raise ParseError(f"net {tokens[1]} has no ';'")
        else:
            break
    raise ParseError("ends inside NETS")


def read_row(tokens, design):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] ;
    try:
        site = tokens[2]
        x = int(tokens[3])
        y = int(tokens[4])
        orient = tokens[5]
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if len(tokens) > 7 and tokens[6] == "DO":
            count_x = int(tokens[7])
            count_y = int(tokens[9])
            if len(tokens) > 11 and tokens[10] == "STEP":
                step_x = int(tokens[11])
                step_y = int(tokens[12])
    except (IndexError, ValueError):
        raise ParseError("ROW not understood")
    if orient not in ("N", "S", "FN", "FS"):
        raise ParseError(f"ROW orientation {orient} is not read")
    for index in range(count_y):
        design.rows.append((site, x, y + index * step_y, count_x, step_x))


def read_blockages(lines, design):
    statement = []
    for line in lines:
        tokens = line.split()
        if tokens[:2] == ["END", "BLOCKAGES"] and not statement:
            return
        statement.extend(tokens)
        if statement and statement[-1] == ";":
            read_blockage(statement, design)
            statement = []
    raise ParseError("ends inside BLOCKAGES")


def read_blockage(tokens, design):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError("blockage not understood")
    if tokens[1] != "PLACEMENT":
        return
    soft = "SOFT" in tokens or "PARTIAL" in tokens
    numbers = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "RECT":
            try:
                numbers = [int(tokens[index + k]) for k in (2, 3, 6, 7)]
            except (IndexError, ValueError):
                raise ParseError("blockage RECT not understood")
            if not soft:
                x0, y0, x1, y1 = numbers
                design.hard_blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 9
        elif tokens[index] == "POLYGON":
            raise ParseError("blockage POLYGON is not read")
        else:
            index += 1
    if not numbers:
        raise ParseError("blockage without RECT")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def footprint(comp, macro, dbu):
    width = round(macro.width * dbu)
    height = round(macro.height * dbu)
    if comp.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return comp.x, comp.y, comp.x + width, comp.y + height


def free_segments(rows, obstacles, sites, dbu):
    """Placeable stretches of each row: (y of site centres, x of the first
    centre, step, number of sites)."""
    segments = []
    for site, x0, y0, count, step in rows:
        if site not in sites:
            raise ParseError(f"site {site} of a ROW is in no LEF")
        width = round(sites[site][0] * dbu)
        height = round(sites[site][1] * dbu)
        if step == 0:
            step = width
        blocked = []
        for bx0, by0, bx1, by1 in obstacles:
            if by0 >= y0 + height or by1 <= y0:
                continue
            low = (bx0 - x0 - width) // step + 1
            high = -((x0 - bx1) // step) - 1
            low = max(low, 0)
            high = min(high, count - 1)
            if low <= high:
                blocked.append((low, high))
        blocked.sort()
        first = 0
        for low, high in blocked:
            if low > first:
                segments.append((y0 + height / 2, x0 + first * step + width / 2, step, low - first))
            first = max(first, high + 1)
        if first < count:
            segments.append((y0 + height / 2, x0 + first * step + width / 2, step, count - first))
    return segments


def worst_distance(segments, points):
    """Largest Manhattan distance from a site centre to the nearest point,
    and where. It is exact over every site. Between two neighbouring points
    in x the nearest distance along a row rises and then falls, so only the
    two sites beside that peak and the stretch's ends are measured."""
    points = sorted(points)
    xs = [p[0] for p in points]
    size = len(points)
    worst = -1.0
    where = None
    by_height = {}
    for segment in segments:
        by_height.setdefault(segment[0], []).append(segment)
    for yc, row_segments in by_height.items():
        # Nearest distance to the left of x is x + left[i], to the right right[i] - x
        left = [math.inf] * (size + 1)
        right = [math.inf] * (size + 1)
        for i, (px, py) in enumerate(points):
            left[i + 1] = min(left[i], abs(yc - py) - px)
        for i in range(size - 1, -1, -1):
            px, py = points[i]
            right[i] = min(right[i + 1], abs(yc - py) + px)

        def nearest(x):
            i = bisect.bisect_right(xs, x)
            return min(x + left[i], right[i] - x)

        for _, first, step, count in row_segments:
            last = first + (count - 1) * step
            candidates = {0, count - 1}
            for i in range(bisect.bisect_left(xs, first), bisect.bisect_right(xs, last) + 1):
                a = left[i]
                b = right[i]
                low = xs[i - 1] if i > 0 and xs[i - 1] > first else first
                high = xs[i] if i < size and xs[i] < last else last
                if a == math.inf:
                    peak = low
                elif b == math.inf:
                    peak = high
                else:
                    peak = (b - a) / 2
                    if peak <= worst:
                        continue
                    peak = low if peak < low else high if peak > high else peak
                k = math.floor((peak - first) / step)
                candidates.add(k if k >= 0 else 0)
                candidates.add(k + 1 if k + 1 < count else count - 1)
            for site in candidates:
                x = first + site * step
                distance = nearest(x)
                if distance > worst:
                    worst = distance
                    where = (x, yc)
    return worst, where


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

def clock_source(spares, net, depth=64):
    """Follows a clock net back through buffers, inverters and clock gates to
    a port. Gives the port (or None) and whether a clock gate was passed."""
    gated = False
    for _ in range(depth):
        drivers = spares.drivers(net)
        if len(drivers) != 1:
            return None, gated
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, gated
        comp = spares.design.kept.get(inst)
        if comp is None:
            return None, gated
        macro = spares.macros[comp.master]
        inputs = [name for name, (direction, use) in macro.pins.items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND")]
        if macro.name.startswith("ICG"):
            gated = True
            inputs = ["CLK"]
        if len(inputs) != 1:
            return None, gated
        net = spares.net_of(comp, inputs[0])
        if net is None:
            return None, gated
    return None, gated


# ----------------------------------------------------------------------------
# Report and design
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.findings = []

    def line(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.findings.append(f"FAIL {text}")


class Spares:
    """The judged design, its reference and its spares by group and kind."""

    def __init__(self, args, report):
        self.macros = {}
        self.sites = {}
        for path in args.lef:
            read_lef(path, self.macros, self.sites)

        # Every cell but fillers and decaps is kept, for tracing the clock tree
        def keep_cells(name, master):
            macro = self.macros.get(master)
            return macro is None or not macro.cls.startswith("CORE SPACER")

        def keep_spares(name, master):
            return name.startswith(SPARE_PREFIX)

        self.design = read_def(args.def_file, keep_cells, True)
        if args.reference == args.def_file:
            self.reference = self.design
        else:
            self.reference = read_def(args.reference, keep_spares, False)
        self.dbu = self.design.dbu
        if self.reference.dbu != self.dbu:
            raise ParseError("the reference DEF has other units")
        if not self.design.rows:
            raise ParseError(f"{args.def_file}: no ROW")
        unknown = sorted(m for m in self.design.master_count if m not in self.macros)
        if unknown:
            raise ParseError(f"masters in no LEF: {', '.join(unknown[:5])}")

        self.groups = {}
        self.names = {}
        self.cells = []
        for comp in self.design.kept.values():
            if not comp.name.startswith(SPARE_PREFIX):
                continue
            match = SPARE_NAME.match(comp.name)
            if not match or match.group(2) not in GROUP_MIX:
                report.fail(f"spare name {comp.name} is not in the group mix")
                continue
            group = int(match.group(1))
            name = f"spare_g{match.group(1)}"
            if self.names.setdefault(group, name) != name:
                report.fail(f"spare name {comp.name} numbers its group unlike {self.names[group]}")
            self.groups.setdefault(group, {})[match.group(2)] = comp
            self.cells.append((comp, group, match.group(2)))
        if not self.cells:
            raise ParseError(f"{args.def_file}: no spare cells (no component named {SPARE_PREFIX}*)")
        self.cells.sort(key=lambda cell: cell[0].name)
        self.numbers = sorted(self.groups)
        self.names_set = {comp.name for comp, _, _ in self.cells}

    def box(self, comp):
        return footprint(comp, self.macros[comp.master], self.dbu)

    def centre(self, comp):
        x0, y0, x1, y1 = self.box(comp)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def net_of(self, comp, pin):
        return self.design.pin_net.get((comp.name, pin))

    def drivers(self, net):
        found = []
        for inst, pin in self.design.nets[net]:
            comp = self.design.kept.get(inst)
            if inst == "PIN" or comp is None or \
               self.macros[comp.master].pins.get(pin, (None,))[0] in ("OUTPUT", "INOUT"):
                found.append((inst, pin))
        return found

    def um(self, value):
        return value / self.dbu


# ----------------------------------------------------------------------------
# Groups and kinds
# ----------------------------------------------------------------------------

def check_groups(spares, report):
    names = spares.names
    last = spares.numbers[-1]
    width = len(names[last]) - len("spare_g")
    for group in range(last + 1):
        if group not in spares.groups:
            report.fail(f"group spare_g{group:0{width}d} missing, groups run to {names[last]}")
    for group in spares.numbers:
        missing = [suffix for suffix in GROUP_MIX if suffix not in spares.groups[group]]
        if missing:
            report.fail(f"group {names[group]} incomplete, no {', '.join(missing)}")
    for comp, _, suffix in spares.cells:
        master = GROUP_MIX[suffix][1]
        if comp.master != master:
            report.fail(f"master {comp.name} is {comp.master}, not {master}")

    report.line("1 Groups and kinds")
    report.line(f"  groups {len(spares.numbers)} ({names[spares.numbers[0]]} to {names[last]})")
    report.line(f"  {'kind':<6} {'master':<22} {'count':>6} {'per group':>10}")
    for kind in KINDS + ["tie"]:
        suffixes = [suffix for suffix in GROUP_MIX if GROUP_MIX[suffix][0] == kind]
        count = sum(1 for _, _, suffix in spares.cells if suffix in suffixes)
        report.line(f"  {kind:<6} {GROUP_MIX[suffixes[0]][1]:<22} {count:>6} {len(suffixes):>10}")
    report.line()


# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

def check_area(spares, report):
    cell_area = 0.0
    cell_count = 0
    left_out = {"CORE SPACER": 0, "CORE WELLTAP": 0, "BLOCK": 0, "other": 0}
    for master, count in spares.design.master_count.items():
        macro = spares.macros[master]
        for cls in ("CORE SPACER", "CORE WELLTAP", "CORE", "BLOCK", ""):
            if macro.cls.startswith(cls):
                break
        if cls == "CORE":
            cell_area += count * macro.width * macro.height
            cell_count += count
        else:
            left_out[cls or "other"] += count
    spare_area = sum(spares.macros[comp.master].width * spares.macros[comp.master].height
                     for comp, _, _ in spares.cells)
    share = 100.0 * spare_area / cell_area if cell_area else math.inf
    if not SHARE_MIN <= share <= SHARE_MAX:
        report.fail(f"area share {share:.2f} % outside {SHARE_MIN} to {SHARE_MAX} %")

    report.line("2 Area")
    report.line(f"  spares and their ties  {len(spares.cells):>7} cells  {spare_area:>11.3f} um2")
    report.line(f"  standard cells         {cell_count:>7} cells  {cell_area:>11.3f} um2")
    report.line(f"  share                  {share:.2f} % (limits {SHARE_MIN} to {SHARE_MAX} %)")
    report.line(f"  left out of both: {left_out['CORE SPACER']} fillers and decaps (CORE SPACER), "
                f"{left_out['CORE WELLTAP']} tap cells (CORE WELLTAP), {left_out['BLOCK']} macros (BLOCK)"
                + (f", {left_out['other']} of other classes" if left_out["other"] else ""))
    report.line()
    return share


# ----------------------------------------------------------------------------
# Distance from every placeable site
# ----------------------------------------------------------------------------

def check_distance(spares, report):
    design = spares.design
    obstacles = list(design.hard_blockages)
    macro_count = 0
    for comp in design.kept.values():
        if not spares.macros[comp.master].cls.startswith("BLOCK"):
            continue
        if comp.x is None:
            raise ParseError(f"macro {comp.name} is not placed")
        x0, y0, x1, y1 = spares.box(comp)
        if comp.halo:
            left, bottom, right, top = comp.halo
            x0, y0, x1, y1 = x0 - left, y0 - bottom, x1 + right, y1 + top
        obstacles.append((x0, y0, x1, y1))
        macro_count += 1
    segments = free_segments(design.rows, obstacles, spares.sites, spares.dbu)
    site_count = sum(segment[3] for segment in segments)
    if site_count == 0:
        raise ParseError(f"{design.path}: no placeable site")

    report.line("3 Distance from placeable sites to the nearest spare of each kind")
    report.line(f"  {site_count} sites in {len(segments)} row stretches, less those under "
                f"{macro_count} macros and {len(design.hard_blockages)} hard placement blockages")
    report.line(f"  {'kind':<6} {'worst um':>9}   at site centre (um)")
    worst_of_all = (-1.0, None)
    for kind in KINDS:
        points = [spares.centre(comp) for comp, _, suffix in spares.cells
                  if GROUP_MIX[suffix][0] == kind and comp.x is not None]
        if not points:
            report.fail(f"distance {kind}: no placed spare of this kind")
            continue
        worst, where = worst_distance(segments, points)
        worst = spares.um(worst)
        site = f"({spares.um(where[0]):.3f}, {spares.um(where[1]):.3f})"
        worst_of_all = max(worst_of_all, (worst, kind))
        report.line(f"  {kind:<6} {worst:>9.3f}   {site}")
        if worst > DISTANCE_LIMIT_UM:
            report.fail(f"distance {kind}: {worst:.3f} um from the site at {site}, limit {DISTANCE_LIMIT_UM:g} um")
    report.line()
    return worst_of_all


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

def check_connections(spares, report, clock_ports):
    design = spares.design
    tied = 0
    open_outputs = 0
    scan_pins = 0
    clocks = {}
    gated = 0
    group_clock = {}
    for comp, group, suffix in spares.cells:
        kind, master, tied_pins, outputs = GROUP_MIX[suffix]
        group_name = spares.names[group]

        # Pins of the master against the mix
        known = set(tied_pins) | set(outputs)
        if kind == "tie":
            known.add(TIE_OUTPUT)
        if kind in CLOCK_PIN:
            known.add(CLOCK_PIN[kind])
        if kind == "dff":
            known |= set(SCAN_INPUTS) | {SCAN_OUTPUT}
        if kind == "icg":
            known.add("SE")
        signal_pins = {pin for pin, (_, use) in spares.macros[comp.master].pins.items()
                       if use not in ("POWER", "GROUND")}
        if comp.master == master and signal_pins != known:
            report.fail(f"pins of {comp.name} {sorted(signal_pins)} differ from the mix")

        # Tied inputs
        for pin in tied_pins:
            net = spares.net_of(comp, pin)
            if net is None:
                report.fail(f"tie {comp.name} {pin} open, on no net")
                continue
            drivers = spares.drivers(net)
            if len(drivers) != 1 or not drivers[0][0].startswith(f"{group_name}_tie_") \
               or drivers[0][1] != TIE_OUTPUT:
                listed = " ".join(f"{inst}/{name}" for inst, name in drivers) or "nothing"
                report.fail(f"tie {comp.name} {pin} on net {net} driven by {listed}, "
                            f"not by a tie cell of {group_name} alone")
                continue
            tied += 1

        # Tie nets reach spares alone
        if kind == "tie":
            net = spares.net_of(comp, TIE_OUTPUT)
            if net is not None:
                strangers = [f"{inst}/{pin}" for inst, pin in design.nets[net]
                             if inst not in spares.names_set]
                if strangers:
                    report.fail(f"tie net {net} also reaches {', '.join(strangers[:3])}")

        # Open outputs
        for pin in outputs:
            net = spares.net_of(comp, pin)
            others = [] if net is None else \
                [f"{inst}/{name}" for inst, name in design.nets[net] if (inst, name) != (comp.name, pin)]
            if others:
                report.fail(f"output {comp.name} {pin} not open, net {net} reaches {', '.join(others[:3])}")
            else:
                open_outputs += 1

        # Clock pins
        if kind in CLOCK_PIN:
            pin = CLOCK_PIN[kind]
            net = spares.net_of(comp, pin)
            port, through_gate = (None, False) if net is None else clock_source(spares, net)
            if port not in clock_ports:
                report.fail(f"clock {comp.name} {pin} on net {net} reaches no clock port "
                            f"({', '.join(clock_ports)})")
            else:
                clocks[port] = clocks.get(port, 0) + 1
                gated += through_gate
                if group_clock.setdefault(group, port) != port:
                    report.fail(f"clock {group_name} has spares on {group_clock[group]} and {port}")

        # Scan chain, and scan_en at the clock gate
        if kind in ("dff", "icg"):
            for pin in SCAN_INPUTS if kind == "dff" else ("SE",):
                net = spares.net_of(comp, pin)
                drivers = [] if net is None else spares.drivers(net)
                if len(drivers) != 1 or drivers[0][0] != "PIN" and \
                   spares.macros[design.kept[drivers[0][0]].master].cls.startswith("CORE TIE"):
                    report.fail(f"scan {comp.name} {pin} on {net or 'no net'}, not in a chain")
                else:
                    scan_pins += 1
            net = spares.net_of(comp, SCAN_OUTPUT)
            if kind == "icg":
                pass
            elif net is None or len(design.nets[net]) < 2:
                report.fail(f"scan {comp.name} {SCAN_OUTPUT} drives nothing, not in a chain")
            else:
                scan_pins += 1

    report.line("4 Connections")
    report.line(f"  tied inputs    {tied:>5}, each on a net driven by a tie cell of its group alone")
    report.line(f"  open outputs   {open_outputs:>5}")
    report.line(f"  clock pins     {sum(clocks.values()):>5}, "
                + ", ".join(f"{port} {count}" for port, count in sorted(clocks.items()))
                + f", {gated} of them behind a clock gate")
    report.line(f"  scan pins      {scan_pins:>5} (SI, SE and QN of the spare flip-flops)")
    report.line()
    return group_clock


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

def check_places(spares, report, moved_strip):
    die_x0, die_y0, die_x1, die_y1 = spares.design.die
    strip = None if moved_strip is None else round(moved_strip * spares.dbu)
    fixed = 0
    same = 0
    moved = 0
    for comp, _, _ in spares.cells:
        if comp.status == "FIXED":
            fixed += 1
        else:
            report.fail(f"place {comp.name} is {comp.status}, not FIXED")
        if comp.x is None:
            continue
        x0, y0, x1, y1 = spares.box(comp)
        at = f"({spares.um(x0):.3f}, {spares.um(y0):.3f})"
        if x0 < die_x0 or y0 < die_y0 or x1 > die_x1 or y1 > die_y1:
            report.fail(f"place {comp.name} at {at} outside the die")
        if strip is not None and x1 > strip:
            report.fail(f"strip {comp.name} at {at} within the strip from x = {moved_strip:.3f} um")
        base = spares.reference.kept.get(comp.name)
        if base is None or base.x is None:
            report.fail(f"place {comp.name} is not placed in the reference")
            continue
        unchanged = (base.x, base.y, base.orient) == (comp.x, comp.y, comp.orient)
        if strip is not None and spares.box(base)[2] > strip:
            moved += not unchanged
        elif unchanged:
            same += 1
        else:
            report.fail(f"place {comp.name} at {at} {comp.orient}, reference "
                        f"({spares.um(base.x):.3f}, {spares.um(base.y):.3f}) {base.orient}")
    for name in sorted(spares.reference.kept):
        if name.startswith(SPARE_PREFIX) and name not in spares.design.kept:
            report.fail(f"place {name} of the reference missing")

    report.line("5 Places")
    report.line(f"  fixed                  {fixed:>5} of {len(spares.cells)}")
    report.line(f"  at the reference place {same:>5}")
    if strip is not None:
        report.line(f"  moved from the strip   {moved:>5}")
    report.line()


def group_table(spares, report, group_clock):
    report.line("6 Groups")
    report.line(f"  {'group':<10} {'cells':>5} {'x um':>9} {'y um':>9}  clock")
    for group in spares.numbers:
        cells = [comp for comp in spares.groups[group].values() if comp.x is not None]
        boxes = [spares.box(comp) for comp in cells]
        x = f"{spares.um(min(b[0] for b in boxes)):9.3f}" if boxes else f"{'-':>9}"
        y = f"{spares.um(min(b[1] for b in boxes)):9.3f}" if boxes else f"{'-':>9}"
        report.line(f"  {spares.names[group]:<10} {len(spares.groups[group]):>5} {x} {y}  "
                    f"{group_clock.get(group, '-')}")
    report.line()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell groups of a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--moved-strip", type=float, metavar="X0")
    parser.add_argument("--clock-ports", default="clk_core,clk_noc")
    args = parser.parse_args()

    report = Report()
    report.line(f"Spare cells of {args.def_file}")
    report.line(f"Places held against {args.reference}" + (
        f", spares past x = {args.moved_strip:.3f} um free to move" if args.moved_strip is not None else ""))
    report.line()
    try:
        spares = Spares(args, report)
        check_groups(spares, report)
        share = check_area(spares, report)
        worst, kind = check_distance(spares, report)
        group_clock = check_connections(spares, report, args.clock_ports.split(","))
        check_places(spares, report, args.moved_strip)
        group_table(spares, report, group_clock)
        summary = (f"spares: {len(spares.numbers)} groups, {len(spares.cells)} cells, {share:.2f} % of the "
                   f"standard-cell area, worst distance {worst:.3f} um ({kind})")
        report.line(summary)
        print(summary)
    except ParseError as error:
        report.fail(f"the check stopped: {error}")
    except Exception as error:
        report.fail(f"the check stopped: {type(error).__name__}: {error}")

    for line in report.findings[:40]:
        print(line)
    if len(report.findings) > 40:
        print(f"... {len(report.findings) - 40} more findings in {args.report}")
    verdict = "FAIL" if report.findings else "PASS"
    print(verdict)
    with open(args.report, "w") as out:
        out.write("\n".join(report.lines + report.findings + [verdict]) + "\n")
    return 1 if report.findings else 0


if __name__ == "__main__":
    sys.exit(main())

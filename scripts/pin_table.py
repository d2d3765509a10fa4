#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin and strap tables of both revisions
# ============================================================================
"""Usage: pin_table.py RUN BASE.def SHRINK.def BASE.toml SHRINK.toml DOC.rst

Rewrites the generated blocks of DOC.rst from the final DEFs of one run.
"""

import re
import sys
import textwrap

PORTS = 8
CHIP_STRAP_PITCH = 24.0
CHIP_STRAP_FIRST = {"VDD": 6.0, "VSS": 18.0}
XL_ORDER = ["xl_req_valid", "xl_req_ready", "xl_req_vaddr", "xl_req_context", "xl_req_tag",
            "xl_rsp_valid", "xl_rsp_ready", "xl_rsp_ppn", "xl_rsp_attr", "xl_rsp_fault", "xl_rsp_tag"]
BLOCKS = ("pins", "straps")


def shown(path):
    at = path.find("/build/")
    return path[at + 1:] if at >= 0 else path


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def fail(message):
    sys.exit(f"pin_table: {message}")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins = {}
    straps = {"VDD": set(), "VSS": set()}
    strap_widths = set()
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif re.match(r"(PINS|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                head = re.match(r"\s*- (\S+) \+ NET \S+ .*\+ USE (\S+)", line)
                if head:
                    pin = head.group(1).replace("\\", "") if head.group(2) == "SIGNAL" else None
                    if pin:
                        pins[pin] = {"layers": set()}
                    continue
                if pin is None:
                    continue
                layer = re.search(r"\+ LAYER (\S+) \(", line)
                if layer:
                    pins[pin]["layers"].add(layer.group(1))
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    if place.group(4) != "N":
                        fail(f"{path}: pin {pin} has orientation {place.group(4)}")
                    pins[pin]["at"] = (int(place.group(2)), int(place.group(3)))
            elif section == "SPECIALNETS":
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                stripe = re.search(r"\bM7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if stripe and net in straps:
                    width, x0, y0, x1, y1 = (int(value) for value in stripe.groups())
                    if x0 != x1:
                        fail(f"{path}: M7 stripe of {net} is not vertical")
                    straps[net].add(x0)
                    strap_widths.add(width)
    if units is None or die is None or not pins:
        fail(f"{path}: no UNITS, DIEAREA or signal pin")
    for name, pin in pins.items():
        if "at" not in pin or not pin["layers"]:
            fail(f"{path}: pin {name} has no place or no shape")
    if not straps["VDD"] or not straps["VSS"] or len(strap_widths) != 1:
        fail(f"{path}: M7 straps missing or of several widths")
    return {"units": units, "die": die, "pins": pins, "straps": straps, "strap_width": strap_widths.pop()}


def edge_of(design, pin):
    x, y = design["pins"][pin]["at"]
    x0, y0, x1, y1 = design["die"]
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def split_name(pin):
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


# ----------------------------------------------------------------------------
# Comparison of the revisions
# ----------------------------------------------------------------------------

def compare(base, shrink):
    if base["units"] != shrink["units"]:
        fail("the two DEFs differ in units")
    if set(base["pins"]) != set(shrink["pins"]):
        fail("the two DEFs differ in their signal pins")
    for pin in base["pins"]:
        edge = edge_of(base, pin)
        if edge_of(shrink, pin) != edge:
            fail(f"{pin} is on the {edge} edge of the base and the {edge_of(shrink, pin)} edge of the shrink")
        same_layer = base["pins"][pin]["layers"] == shrink["pins"][pin]["layers"]
        if edge in ("north", "south") and (base["pins"][pin]["at"] != shrink["pins"][pin]["at"] or not same_layer):
            fail(f"{pin} on the {edge} edge moved in the shrink")
        if edge == "east":
            if base["pins"][pin]["at"][1] != shrink["pins"][pin]["at"][1] or not same_layer:
                fail(f"east pin {pin} changed its height or layer in the shrink")
            if shrink["pins"][pin]["at"][0] - shrink["die"][2] != base["pins"][pin]["at"][0] - base["die"][2]:
                fail(f"east pin {pin} lies at another distance from the shrink's edge")
        if edge == "west":
            fail(f"{pin} lies on the west edge")
    for design in (base, shrink):
        east = sorted((p for p in design["pins"] if edge_of(design, p) == "east"),
                      key=lambda p: (design["pins"][p]["at"][1], p))
        design["east_order"] = east
    if base["east_order"] != shrink["east_order"]:
        fail("the east pins changed their order in the shrink")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def um(design, value):
    return f"{value / design['units']:.3f}"


def span(design, values):
    low, high = min(values), max(values)
    return um(design, low) if low == high else f"{um(design, low)} to {um(design, high)}"


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def layers(design, pins):
    return ", ".join(sorted(set().union(*(design["pins"][p]["layers"] for p in pins))))


def groups(design, edge):
    found = {}
    for pin in design["pins"]:
        if edge_of(design, pin) == edge:
            found.setdefault(split_name(pin)[0], []).append(pin)
    return found


def pin_block(run, base_path, shrink_path, base, shrink):
    lines = paragraph(f"The tables of this section are written by ``scripts/pin_table.py`` from the final DEFs "
                      f"of run ``{run}``, ``{shown(base_path)}`` (base) and ``{shown(shrink_path)}`` (shrink). "
                      "Coordinates are pin centres in um from the lower-left corner of the die.")

    # Edges
    lines += paragraph("The next table gives the pins on each edge and the line on which their centres lie.")
    rows = []
    for edge in ("south", "north", "east"):
        pins = [p for p in base["pins"] if edge_of(base, p) == edge]
        if edge == "east":
            line_base = "x = " + span(base, [base["pins"][p]["at"][0] for p in pins])
            line_shrink = "x = " + span(shrink, [shrink["pins"][p]["at"][0] for p in pins])
        else:
            line_base = "y = " + span(base, [base["pins"][p]["at"][1] for p in pins])
            line_shrink = "same"
        rows.append([edge, str(len(pins)), layers(base, pins), line_base, line_shrink])
    lines += simple_table(["Edge", "Pins", "Layer", "Base", "Shrink"], rows) + [""]

    # South, translation ports
    south = groups(base, "south")
    for first in range(0, PORTS, PORTS // 2):
        ports = range(first, first + PORTS // 2)
        lines += paragraph(f"The next table gives the x range of each translation signal of ports {ports[0]} "
                           f"to {ports[-1]} on the south edge, the same in both revisions.")
        rows = []
        envelope = {port: [] for port in ports}
        for name in XL_ORDER:
            if name not in south:
                fail(f"{name} is not on the south edge")
            width = (max(split_name(p)[1] for p in south[name]) + 1) // PORTS
            row = [f"``{name}``"]
            for port in ports:
                pins = [p for p in south[name] if split_name(p)[1] // width == port]
                xs = [base["pins"][p]["at"][0] for p in pins]
                envelope[port] += xs
                row.append(span(base, xs))
            rows.append(row)
        rows.append(["port, all pins"] + [span(base, envelope[port]) for port in ports])
        lines += simple_table(["Signal"] + [f"Port {port}" for port in ports], rows) + [""]
    others = sorted(name for name in south if name not in XL_ORDER)
    unknown = [name for name in south if not name.startswith("xl_") and name not in others]
    if unknown or any(name.startswith("xl_") for name in others):
        fail(f"unexpected south pins {others}")
    lines += paragraph("The south edge also holds " + " and ".join(
        f"``{name}`` at x = {span(base, [base['pins'][p]['at'][0] for p in south[name]])}" for name in others) + ".")

    # North
    north = groups(base, "north")
    lines += paragraph("The next table gives the pins of the north edge, the same in both revisions.")
    rows = [[f"``{name}``", str(len(pins)), span(base, [base["pins"][p]["at"][0] for p in pins])]
            for name, pins in sorted(north.items())]
    lines += simple_table(["Signal", "Pins", "x"], rows) + [""]

    # East
    east = groups(base, "east")
    lines += paragraph("The next table gives the heights of the east pins, the same in both revisions, which "
                       "keep their order from south to north.")
    rows = [[f"``{name}``", str(len(pins)), span(base, [base["pins"][p]["at"][1] for p in pins])]
            for name, pins in sorted(east.items(), key=lambda item: min(base["pins"][p]["at"][1] for p in item[1]))]
    lines += simple_table(["Signal", "Pins", "y"], rows)
    return lines


def chip_crossings(design, supply):
    height = design["die"][3] - design["die"][1]
    ys = []
    y = CHIP_STRAP_FIRST[supply]
    while y * design["units"] < height:
        ys.append(y)
        y += CHIP_STRAP_PITCH
    return ys


def read_sources(path):
    with open(path) as handle:
        text = handle.read()
    sources = {}
    for supply in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{supply}\s*=\s*\[(.*?)^\]", text, re.S | re.M)
        if not match:
            fail(f"{path}: no sources.{supply}")
        sources[supply] = {(float(x), float(y)) for x, y in
                           re.findall(r'\[\s*"M7"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', match.group(1))}
    return sources


def strap_block(run, base, shrink, base_toml, shrink_toml):
    lines = paragraph(f"The next table gives the M7 straps of each revision, read from the final DEFs of run "
                      f"``{run}`` by ``scripts/pin_table.py``. Every strap runs the full height of the die.")
    rows = []
    notes = []
    for label, design, toml in (("base", base, base_toml), ("shrink", shrink, shrink_toml)):
        sources = read_sources(toml)
        for supply in ("VDD", "VSS"):
            xs = sorted(design["straps"][supply])
            steps = {b - a for a, b in zip(xs, xs[1:])}
            if len(steps) != 1:
                fail(f"{label} {supply} straps are not evenly spaced")
            crossings = {(round(x / design["units"], 1), y) for x in xs for y in chip_crossings(design, supply)}
            rows.append([label, supply, str(len(xs)), um(design, xs[0]), um(design, xs[-1]),
                         um(design, steps.pop()), um(design, design["strap_width"]), str(len(crossings))])
            missing = sorted(crossings - sources[supply])
            extra = sorted(sources[supply] - crossings)
            if missing or extra:
                notes.append(f"The IR-drop analysis of the {label} fed {len(sources[supply])} points of {supply}, "
                             f"which leave out {len(missing)} crossings of this DEF"
                             + (f" (the strap at x = {', '.join(sorted({f'{x:.1f}' for x, _ in missing}))})" if missing else "")
                             + (f" and hold {len(extra)} points off its straps" if extra else "") + ".")
    lines += simple_table(["Revision", "Net", "Straps", "First x", "Last x", "Pitch", "Width", "M8 crossings"], rows)
    lines += [""]
    if notes:
        lines += paragraph(" ".join(notes))
    else:
        lines += paragraph("The feed points of the IR-drop analysis of each revision are exactly these crossings.")
    return lines[:-1]


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip().splitlines()[0])
    run, base_path, shrink_path, base_toml, shrink_toml, doc = sys.argv[1:]
    base = read_def(base_path)
    shrink = read_def(shrink_path)
    compare(base, shrink)
    blocks = {"pins": pin_block(run, base_path, shrink_path, base, shrink),
              "straps": strap_block(run, base, shrink, base_toml, shrink_toml)}

    with open(doc) as handle:
        text = handle.read().split("\n")
    for block in BLOCKS:
        begin = f".. Generated {block}, scripts/pin_table.py"
        end = f".. End of generated {block}"
        if begin not in text or end not in text:
            fail(f"{doc}: marker lines of the {block} missing")
        first, last = text.index(begin), text.index(end)
        text[first + 1:last] = [""] + blocks[block] + [""]
    with open(doc, "w") as handle:
        handle.write("\n".join(text))
    print(f"pin_table: {len(base['pins'])} signal pins, "
          f"{sum(len(s) for s in base['straps'].values())} and {sum(len(s) for s in shrink['straps'].values())} M7 straps")


if __name__ == "__main__":
    main()

# ============================================================================
# gds_check.py : GDS held against the routed database's DEF
# ============================================================================
#
# klayout -zz -r flow/gds_check.py -rd def_file=FILE -rd gds_file=FILE -rd report=FILE

import re
import sys

import klayout.db as db

failures = []

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Components, die and units, read from the DEF text
components = {}
units = 1000
die = None
with open(def_file) as text:
    in_components = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("- "):
            fields = line.split()
            components[fields[1].replace("\\", "")] = fields[2]

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Every component is an instance of its own cell, under its own name. The
# vias of the routing are instances of via cells, which have no name.
instances = {}
unnamed = 0
outside = []
die_box = db.Box(*(round(value / units / layout.dbu) for value in die))
for instance in top.each_inst():
    cell_name = layout.cell(instance.cell_index).name
    if cell_name.startswith("VIA"):
        continue
    name = instance.property(1)
    if name is None:
        unnamed += 1
        continue
    instances[str(name).replace("\\", "")] = cell_name
    if not instance.bbox().empty() and not die_box.contains(instance.bbox().center()):
        outside.append(str(name))
if unnamed:
    failures.append(f"{unnamed} cell instances without a name")
if outside:
    failures.append(f"{len(outside)} instances stand outside the die, such as {outside[:3]}")

missing = [name for name in components if name not in instances]
extra = [name for name in instances if name not in components]
swapped = [name for name, master in components.items() if name in instances and instances[name] != master]
for label, names in (("missing from the GDS", missing), ("not in the database", extra), ("of another cell", swapped)):
    if names:
        failures.append(f"{len(names)} instances {label}, such as {names[:3]}")

# Standard cells carry their drawn layouts, and only the SRAMs are empty
empty = sorted({master for master in components.values()
                if layout.cell(master) is not None and layout.cell(master).is_empty()})
if [master for master in empty if not master.startswith("fakeram")]:
    failures.append(f"empty cells in the GDS: {empty}")

# Routing metal and vias from M1 to M7, nothing on M8 and M9
names = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
         "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
shape_counts = {}
for name, number in names.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    shape_counts[name] = count
    if name in ("M8", "M9", "V7", "V8") and count:
        failures.append(f"{count} shapes on {name}, above the block's top layer")
    elif name not in ("M8", "M9", "V7", "V8") and not count:
        failures.append(f"no routing on {name}")

with open(report, "w") as out:
    out.write(f"instances in the database  {len(components)}\n")
    out.write(f"instances in the GDS       {len(instances)}\n")
    out.write(f"empty cells                {' '.join(empty)}\n")
    for name, count in shape_counts.items():
        out.write(f"shapes on {name:<16} {count}\n")
    for failure in failures:
        out.write(f"FAIL {failure}\n")
    out.write("FAIL\n" if failures else "PASS the GDS holds the database's instances and wiring\n")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)

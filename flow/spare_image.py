# ============================================================================
# spare_image.py : picture of the spare cell groups over the floorplan
# ============================================================================

import re
import pya

platform = globals()["platform"]
def_file = globals()["def_file"]
png_file = globals()["png_file"]

# Cell sizes in um
sizes = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"):
    macro = None
    for line in open(f"{platform}/lef/{name}"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Die, SRAMs and spares from the DEF
units = 1000.0
die = None
srams, spares = [], []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = [value / units for value in numbers[:4]]
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith("fakeram") or name.startswith("spare_g"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / units, int(y) / units, width, height)
            (srams if master.startswith("fakeram") else spares).append(box)
if die is None or not srams or not spares:
    raise RuntimeError(f"{def_file}: no die, SRAM or spare cell found")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(number, 0) for number, name in enumerate(("die", "sram", "spare"), 1)}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for kind, boxes in (("sram", srams), ("spare", spares)):
    for x, y, width, height in boxes:
        top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("spares"), index)
for name, fill, frame in (("die", 0x202020, 0xffffff), ("sram", 0x6a8caf, 0x6a8caf), ("spare", 0xff3030, 0xff3030)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 980)
print(f"{len(spares)} spare cells and {len(srams)} SRAMs drawn into {png_file}")

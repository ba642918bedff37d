# Placement picture of the tile
#
# Usage: klayout -zz -rd layout=PLACED.def -rd png=OUT.png [-rd lefs="CELLS.lef ..."]
#            [-rd width=900] -r flow/scripts/layout_image.py

import os
import re

import klayout.db as db
import klayout.lay as lay

settings = globals()
platform_lefs = f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/lef"
lef_files = settings.get("lefs", f"{platform_lefs}/asap7sc7p5t_28_L_1x_220121a.lef "
                                 f"{platform_lefs}/asap7sc7p5t_28_SL_1x_220121a.lef").split()
width = int(settings.get("width", 900))

# Colour each register by the rank it belongs to; other cells are grey
GROUPS = [
    ("controls", r"^(stage_enable|req_\w+_(select|enable)|rsp_\w+_(select|enable)|port_delay)_q", "#d020d0"),
    ("stage ports", r"^g_stage_(request|response)\[", "#20a020"),
    ("request ingress", r"^u_request_network\.g_ingress", "#80c0ff"),
    ("request middle", r"^u_request_network\.g_middle", "#2060ff"),
    ("request egress", r"^u_request_network\.g_egress", "#002080"),
    ("response ingress", r"^u_response_network\.g_ingress", "#ffb070"),
    ("response middle", r"^u_response_network\.g_middle", "#ff3020"),
    ("response egress", r"^u_response_network\.g_egress", "#901000"),
    ("memory ports", r"^g_memory_(request|response)\[", "#c0b000"),
    ("other cells", r"", "#c8c8c8"),
]

# Read the cell sizes from the LEF files
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed components from the DEF
print(f"layout_image: reading {settings['layout']}", flush=True)
text = open(settings["layout"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
components = re.findall(r"- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)

# Draw each placed cell as a box on the layer of its group
picture = db.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("tile")
layers = [picture.layer(number, 0) for number in range(len(GROUPS) + 1)]
counts = [0] * len(GROUPS)
for name, master, x, y, orient in components:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    name = name.replace("\\", "")
    cell_width, cell_height = (round(size * units) for size in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        cell_width, cell_height = cell_height, cell_width
    for number, (_, pattern, _) in enumerate(GROUPS):
        if re.match(pattern, name):
            top.shapes(layers[number]).insert(db.Box(int(x), int(y), int(x) + cell_width, int(y) + cell_height))
            counts[number] += 1
            break
top.shapes(layers[-1]).insert(db.Box(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.show_layout(picture, True)
view.clear_layers()
for number, (label, _, colour) in enumerate(GROUPS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = f"{label} ({counts[number]})"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"layout_image: {label}: {counts[number]} cells", flush=True)
properties = lay.LayerPropertiesNode()
properties.source = f"{len(GROUPS)}/0@{index + 1}"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Keep the aspect of the layout
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(settings["png"], width, height)
print(f"layout_image: wrote {settings['png']} ({width} x {height})", flush=True)

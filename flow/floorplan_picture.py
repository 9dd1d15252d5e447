import re
import pya

# macro sizes
sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# placed components
with open(layout) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
components = []
for entry in section.split(";")[1:]:
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if match:
        components.append(match.groups())

# module of each instance
def category(name, master):
    name = name.replace("\\", "")
    if master == "xcor_tile":
        return "tile"
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if name.startswith("eco_tie_"):
        name = name[len("eco_tie_"):]
    if "/" not in name:
        return "clock tree, hold and repair cells"
    head = name.split("/")[0]
    if head.startswith("g_column"):
        column = int(re.search(r"\[(\d+)\]", head).group(1))
        return "spine stops 0, 2, 4" if column % 2 == 0 else "spine stops 1, 3, 5"
    if head == "u_ingest":
        return "ingest"
    if head == "u_vis_acc":
        return "visibility accumulator"
    if head == "u_solver":
        return "solver multiply-accumulate" if name.split("/")[1] == "u_mac" else "solver"
    if head == "u_regport":
        return "register port"
    return "clock tree, hold and repair cells"

styles = [
    ("tile", "#c9d4e2", "#4a5a70"),
    ("SRAM", "#f0b04a", "#8a5a10"),
    ("spine stops 0, 2, 4", "#2e9e5b", None),
    ("spine stops 1, 3, 5", "#8fd18a", None),
    ("ingest", "#d7263d", None),
    ("visibility accumulator", "#8e44ad", None),
    ("solver", "#3fa7d6", None),
    ("solver multiply-accumulate", "#1f3f8f", None),
    ("register port", "#e377c2", None),
    ("clock tree, hold and repair cells", "#9a9a9a", None),
]

drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("floorplan")
layer = {}
for number, (name, fill, frame) in enumerate(styles):
    layer[name] = drawing.layer(number + 1, 0)
outline_layer = drawing.layer(100, 0)
label_layer = drawing.layer(101, 0)

def micron_box(left, bottom, right, upper):
    return pya.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(upper * 1000))

shapes = {name: pya.Region() for name, fill, frame in styles}
for name, master, x, y, orient in components:
    unit = category(name, master)
    if unit is None:
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    left = int(x) / units
    bottom = int(y) / units
    box = micron_box(left, bottom, left + size_x, bottom + size_y)
    shapes[unit].insert(box)
    number = re.search(r"\[(\d+)\]", name.replace("\\", ""))
    if unit in ("tile", "SRAM") and number:
        label = pya.Text(f"{unit} {number.group(1)}", pya.Trans(box.center()))
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(label_layer).insert(label)
for name, region in shapes.items():
    top.shapes(layer[name]).insert(region.merged())
top.shapes(outline_layer).insert(micron_box(*die))

# legend under the die, two rows
swatch = 4.0
column_width = (die[2] - die[0]) / 5
for index, (name, fill, frame) in enumerate(styles):
    left = die[0] + (index % 5) * column_width
    bottom = die[1] - 10.0 - (index // 5) * 9.0
    top.shapes(layer[name]).insert(micron_box(left, bottom, left + swatch, bottom + swatch))
    label = pya.Text(name, pya.Trans(round((left + swatch + 2.0) * 1000), round((bottom + swatch / 2) * 1000)))
    label.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-text-size", "2.5")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()

def add_layer(index, fill, frame, filled=True, line=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{drawing.get_info(index).layer}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# later layers are drawn over earlier ones, so the top level's own cells, which lie among
# the modules' cells, go first and the labels last
for name, fill, frame in reversed(styles):
    add_layer(layer[name], fill, frame)
add_layer(outline_layer, None, "#202020", filled=False)
add_layer(label_layer, "#202020", "#202020", line=0)

frame = top.bbox().enlarged(2000, 2000)
width = int(globals().get("width", "1600"))
height = round(width * frame.height() / frame.width())
view.zoom_box(pya.DBox(frame.left / 1000, frame.bottom / 1000, frame.right / 1000, frame.top / 1000))
view.save_image(png, width, height)
print("wrote", png)

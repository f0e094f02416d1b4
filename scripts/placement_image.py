# Placement picture, cells coloured by unit

import os
import re

import klayout.db as db
import klayout.lay as lay

# Colour each unit, in legend order
# Every channel takes its own strong hue, and the shared units take the
# darker and paler ones, so a channel never reads as one of them.
groups = [(f"channel {index}", color) for index, color in enumerate(
    ["#0067a5", "#f38400", "#008856", "#be0032", "#875692", "#a1caf1", "#e68fac", "#8db600"])]
groups += [("SRAM", "#404040"), ("snapshot", "#604e97"), ("orbit memory", "#b3446c"),
           ("predictor", "#c2b280"), ("solver", "#654522"), ("sequencer", "#f3c300"),
           ("pass control", "#f99379"), ("ingest", "#882d17"), ("AXI4-Lite", "#2b3d26"),
           ("clock generator", "#000000"), ("clock tree", "#7f7f7f"), ("other", "#c8c8c8")]
marked_names = set()
if os.environ.get("IMAGE_MARKED"):
    marked_names = set(open(os.environ["IMAGE_MARKED"]).read().split())
    groups.append(("ECO cells", "#ff00ff"))
units = {"u_snapshot": "snapshot", "u_orbit_mem": "orbit memory", "u_predictor": "predictor",
         "u_solver": "solver", "u_seq": "sequencer", "u_pass_ctrl": "pass control",
         "u_ingest": "ingest", "u_axi_regs": "AXI4-Lite", "u_clkgen": "clock generator"}
unit_pattern = re.compile(r"^(?:g_chan\[(\d+)\]|(u_[a-z_]+))[./]")


# Find a cell's group from its kind and name
def group_of(kind, name):
    if kind == "macro":
        return "SRAM"
    match = unit_pattern.match(name)
    if match and match.group(1) is not None:
        return f"channel {match.group(1)}"
    if match and match.group(2) in units:
        return units[match.group(2)]
    return "clock tree" if kind == "clock" else "other"


# Read the boxes
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
die = None
counts = dict.fromkeys(layers, 0)
for line in open(os.environ["IMAGE_BOXES"]):
    fields = line.split()
    if fields[0] == "DIE":
        die = db.Box(*map(int, fields[1:5]))
        continue
    kind, name = fields[:2]
    group = group_of(kind, name)
    box = db.Box(*map(int, fields[2:6]))

    # Draw a marked cell as a square of 3 um at least, to be seen at this scale
    if name in marked_names:
        group = "ECO cells"
        box = box.enlarged(max(0, (3000 - box.width()) // 2), max(0, (3000 - box.height()) // 2))
    top.shapes(layers[group]).insert(box)
    counts[group] += 1
print("placement_image: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

# Draw the die outline
outline = layout.layer(100, 0)
top.shapes(outline).insert(die)

# Draw the legend right of the die
# The labels are polygons from KLayout's own font, so they scale with the
# picture instead of keeping a fixed pixel size.
legend = layout.layer(101, 0)
font = db.TextGenerator.default_generator()
step = die.height() / len(groups)
swatch = int(step * 0.6)
text_height = step * 0.55
magnification = text_height * layout.dbu / (font.height() * font.dbu())
left = die.right + int(die.width() * 0.03)
for index, (name, _) in enumerate(groups):
    bottom = die.top - int((index + 1) * step) + int(step * 0.2)
    top.shapes(layers[name]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    label = font.text(name, layout.dbu, magnification)
    label.move(left + int(swatch * 1.5), bottom + (swatch - label.bbox().height()) // 2)
    top.shapes(legend).insert(label)

# Render the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
styles = [(name, color, index + 1, 0) for index, (name, color) in enumerate(groups)]
styles += [("outline", "#000000", 100, 1), ("legend", "#000000", 101, 0)]
for name, color, layer, dither in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1100, 620)
print("placement_image: wrote", os.environ["IMAGE_PNG"])

# Placement picture, cells coloured by unit

import os, re, klayout.db as db, klayout.lay as lay
groups = [("SRAM", "#404040"), ("g_chan", "#4a7fd0"), ("u_predictor", "#d0603a"), ("u_solver", "#3aa35a"),
          ("u_axi_regs", "#b040b0"), ("u_seq", "#c0a020"), ("u_orbit_mem", "#20a0a0"), ("u_snapshot", "#8060c0"),
          ("u_pass_ctrl", "#a05050"), ("u_ingest", "#e08080"), ("scan_lockup", "#ff0000"), ("other", "#a0a0a0")]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {g: layout.layer(i + 1, 0) for i, (g, _) in enumerate(groups)}
die = None
for line in open(os.environ["IMAGE_BOXES"]):
    f = line.split()
    if f[0] == "DIE":
        die = db.Box(*map(int, f[1:5]))
        continue
    master, name = f[0], f[1]
    if master.startswith(("TAPCELL", "FILLER")):
        continue
    box = db.Box(*map(int, f[2:6]))
    if master.startswith("fakeram"):
        group = "SRAM"
    else:
        group = next((g for g, _ in groups if name.startswith(g)), "other")
    top.shapes(layers[group]).insert(box)
outline = layout.layer(100, 0)
top.shapes(outline).insert(die)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
for (g, color), i in zip(groups + [("outline", "#000000")], list(range(1, len(groups) + 1)) + [100]):
    props = lay.LayerPropertiesNode()
    props.source = f"{i}/0"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0 if g != "outline" else 1
    props.name = g
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1400, 1000)
print("wrote", os.environ["IMAGE_PNG"])

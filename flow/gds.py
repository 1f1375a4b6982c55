"""Streams the routed DEF to GDS with the kit's cell layouts in place of their LEF views."""
import os
import re
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
lef_names = ["asap7_tech_1x_201209", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "asap7sc7p5t_28_R_1x_220121a", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"]
cell_layouts = ["asap7sc7p5t_28_L_220121a", "asap7sc7p5t_28_SL_220121a", "asap7sc7p5t_28_R_220121a"]

# the kit's layer map for LEF and DEF, as its technology file gives it
technology = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
lefdef_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology, re.S).group(1)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.layer_map = db.LayerMap.from_string("\n".join(entry.strip("'") for entry in lefdef_map.split(";")))
config.create_other_layers = False
# routing obstructions and placement blockages are no shapes of the block
config.produce_blockages = False
config.produce_placement_blockages = False
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lef_names]
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(platform, "gds", name + ".gds") for name in cell_layouts]
config.dbu = 0.00025

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# The memories have no layout in the kit and stay empty; any other empty cell is an error.
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# pin shapes also go onto the drawn metal, so that the port labels sit on real wires
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_path, save)
print(f"gds: {gds_path}, {layout.cells()} cells, top {top.name}")

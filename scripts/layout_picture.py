"""Render the final GDS to a small PNG for the README."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
if not os.path.exists(gds):
    sys.exit(f"layout_picture: no GDS at {gds}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#e4e4e4")
cell_view = view.load_layout(gds, True)
layout = view.cellview(cell_view).layout()
if layout.top_cell() is None:
    sys.exit("layout_picture: the GDS has no top cell")

# Only the layers that show the floorplan: metals, macros' outlines and
# the supply straps. Fill and device layers would hide the structure.
shown = {
    (10, 0): "#6f9f6f",     # Metal2
    (30, 0): "#c99a4b",     # Metal3
    (50, 0): "#9f6f9f",     # Metal4
    (126, 0): "#b8b8e0",    # TopMetal1
}
# Mark the SRAM macros with a layer of their own, since only the top
# cell's wires are drawn.
macro_layer = layout.layer(1000, 0)
for instance in layout.top_cell().each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        layout.top_cell().shapes(macro_layer).insert(instance.bbox())
shown[(1000, 0)] = "#a0a0a0"

view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    color = shown.get((info.layer, info.datatype))
    if color is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0 if info.layer == 1000 else 1
    view.insert_layer(view.end_layers(), props)

# Wires of the top cell only: the SRAMs and standard cells show as frames.
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_picture: {png} {width}x{height} from {gds}")

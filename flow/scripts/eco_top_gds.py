# ==============================================================================
# eco_top_gds.py : released top GDS with the ECO panel merged in
# ==============================================================================
# klayout -zz -rd top_gds=IN -rd panel_gds=PANEL -rd out_gds=OUT -r eco_top_gds.py
import pya

layout = pya.Layout()
layout.read(top_gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("%d top cells in %s" % (len(tops), top_gds))
top = tops[0]
released = layout.cell("bcs_panel")
if released is None:
    raise RuntimeError("no bcs_panel in " + top_gds)
released.name = "bcs_panel_released"

# Cells of the kit that the top holds already are kept, so that only the
# panel's own cell and any cell new to the top are read.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(panel_gds, options)
panel = layout.cell("bcs_panel")
if panel is None or panel.is_empty():
    raise RuntimeError("no layout of bcs_panel in " + panel_gds)

placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == released.cell_index():
        instance.cell_index = panel.cell_index()
        placed += 1
if placed != 4:
    raise RuntimeError("%d panel instances in %s, 4 expected" % (placed, top_gds))
layout.prune_cell(released.cell_index(), -1)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        raise RuntimeError("orphan cell " + cell.name)
print("eco-top: %d panel instances take %s" % (placed, panel_gds))
layout.write(out_gds)

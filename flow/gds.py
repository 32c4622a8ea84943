# GDS of the routed design: the DEF streamed with the kit's layer map, the cells' own layouts merged in

import os
import pya

kit_dir = os.environ["KIT_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
top = os.environ["DESIGN_TOP"]

lef_files = [f"{kit_dir}/lef/sg13g2_tech.lef", f"{kit_dir}/lef/sg13g2_stdcell.lef",
             f"{kit_dir}/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
cell_gds = [f"{kit_dir}/gds/sg13g2_stdcell.gds", f"{kit_dir}/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"]

# Routed design
# Cells come in empty and take their shapes from the kit's GDS below, never from the LEF abstracts.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{kit_dir}/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"gds: no cell {top} in {def_file}")
used = {layout.cell(index).name for index in top_cell.each_child_cell()}

# Cell layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

# Every placed cell must now have a layout; the SRAM's bit-cell kit leaves some of its own leaf cells empty.
empty = sorted(name for name in used
               if layout.cell(name).is_empty() and not name.startswith("RM_IHPSG13_1P_BITKIT"))
if empty:
    raise SystemExit("gds: cells without a layout: " + " ".join(empty[:20]))

# Only the design and what it instantiates
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# No time stamps in the library and cell headers, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file} with {len(used)} cell kinds")

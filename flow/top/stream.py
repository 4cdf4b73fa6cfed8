# Stream the routed top to GDS: the DEF read through the kit's LEF and layer map, the kit's cell layouts and the
# partition's own GDS merged in under the top cell.
#
# Run as: klayout -zz -r flow/top/stream.py -rd platform=DIR -rd source=DEF -rd bank_lef=LEF
#         -rd bank_gds=GDS -rd top=NAME -rd out=FILE

import os
import sys

import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
# The reader takes LEF paths from the DEF's folder, so the partition's view is given by its full path.
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
    os.path.abspath(bank_lef),
]

layout = pya.Layout()
layout.read(source, options)
top_index = layout.cell(top).cell_index()

# LEF views of the cells give way to their GDS; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# The partition's GDS holds the same kit cells, so its cells replace those of the same name rather than add to them.
bank_options = pya.LoadLayoutOptions()
bank_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(bank_gds, bank_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The kit has no layout of either SRAM, so those cells stay empty and the sign-off decks treat them as black boxes.
# Any other empty cell is an error.
black_boxes = {"fakeram7_256x32", "fakeram_256x128"}
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

# Without the write time in the header, the same layout streams to the same bytes, so a sign-off run's record
# of the file still holds after the stage runs again
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"stream: wrote {out} with {merged.cells()} cells")

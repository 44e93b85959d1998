import os
import sys
import pya

# GDS from the final DEF and the cells' own GDS. The LEF paths are given in full, because the
# technology file names them relative to the DEF's folder and the vias would otherwise be lost.
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [platform + "lef/" + name for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cell views from the DEF are emptied and replaced by the cells' GDS. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(platform + "gds/" + name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The kit ships no GDS for the fakeram, so its cell stays empty, as in the stock flow.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR cell {cell.name} has no GDS")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
# No time stamps in the library and cell headers: two builds of the same design write the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"wrote {gds_file}, {errors} errors")
sys.exit(1 if errors else 0)

# Final GDS from the DEF and the kit's cell and SRAM layouts

import os
import sys

import pya

build_dir = os.environ.get("FLOW_BUILD", "build/flow")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
libs = os.path.join(kit, "libs.ref")
top_name = "wpe"
def_file = os.path.join(build_dir, "final", "wpe.def")
gds_file = os.path.join(build_dir, "final", "wpe.gds")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Read the DEF with the kit's LEFs and layer map
# Every path is given in full, because the reader otherwise looks for LEFs beside the DEF and
# drops the vias it cannot find with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(libs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(libs, "sg13g2_sram", "lef", name + ".lef") for name in macros]
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = False
layout = pya.Layout()
print(f"merge_gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in {def_file}")

# Empty the LEF views so that the kit's layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Read the kit's cell and SRAM layouts
sources = [os.path.join(libs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(libs, "sg13g2_sram", "gds", name + ".gds") for name in macros]
for source in sources:
    print(f"merge_gds: reading {source}")
    layout.read(source)

# Keep only the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Check that every placed master has a layout
# Some cells inside the SRAM layouts are empty in the kit itself, so only the top's own children count.
empty = [merged.cell(index).name for index in merged_top.each_child_cell() if merged.cell(index).is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
print(f"merge_gds: {merged.cells()} cells, {len(empty)} without layout, {len(orphans)} unused")
for name in empty[:20]:
    print(f"merge_gds: no layout for {name}")

merged.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
sys.exit(1 if empty or orphans else 0)

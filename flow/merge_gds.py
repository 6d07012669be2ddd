# GDS merge

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cell_dir = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_dir = os.path.join(kit, "libs.ref", "sg13g2_sram")
masters = sram_masters.split()

# Read the DEF with the kit's layer map and every LEF given by its full path
# Relative LEF paths in a technology file count from the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(cell_dir, "lef", "sg13g2_tech.lef"), os.path.join(cell_dir, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(sram_dir, "lef", master + ".lef") for master in masters]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}, {top.child_instances()} instances")

# Replace the abstract of every cell and SRAM by its layout from the kit
gds_files = [os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(sram_dir, "gds", master + ".gds") for master in masters]
drawn = set()
for gds_file in gds_files:
    library = pya.Layout()
    library.read(gds_file)
    for cell in library.each_cell():
        abstract = layout.cell(cell.name)
        if abstract is not None and abstract.cell_index() != top.cell_index():
            abstract.clear()
            drawn.add(cell.name)
    layout.read(gds_file)
    print(f"GDS: read {gds_file}")

# Every placed master must have a layout
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
vias = {name for name in used if layout.cell(name).child_instances() == 0 and name not in drawn and name.lower().startswith("via")}
missing = sorted(used - drawn - vias)
if missing:
    print(f"GDS: no layout for {len(missing)} masters, such as {missing[:5]}")
    sys.exit(1)

# Drop the library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

layout.write(gds_file_out)
print(f"GDS: wrote {gds_file_out} with {len(used - vias)} masters")

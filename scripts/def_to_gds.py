"""Stream the final DEF to GDS with the layouts of the cells, pads, bond pads and SRAMs."""
import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

with open(def_path) as handle:
    srams = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", handle.read())))

lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in srams]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
             os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
             os.path.join(platform, "gds", "bondpad_70x70.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in srams]

# Cell layouts, supplied to the DEF reader for every LEF macro with a FOREIGN name
macro_layouts = []
for path in gds_files:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0

chip = db.Layout()
chip.read(def_path, options)
top = chip.top_cell()

# Every instantiated cell must have come with its layout
masters = {instance.cell_index for instance in top.each_inst()}
empty = sorted({chip.cell(index).name for index in masters
                if chip.cell(index).is_empty() or chip.cell(index).is_ghost_cell()})
if empty:
    print("cells without layout:", " ".join(empty))
    sys.exit(1)

chip.write(gds_path)
box = top.dbbox()
print(f"{top.name}: {len(list(top.each_inst()))} instances, box {box}")

# Streams the routed DEF to GDS and puts the kit's cell and SRAM layouts in place of their abstracts.
# Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd output=GDS
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"]


def kit_file(folder, name, ending):
    found = glob.glob(os.path.join(platform, folder, name + ending)) + glob.glob(os.path.join(sram_dir, folder, name + ending))
    if not found:
        raise RuntimeError(f"no {folder} file for {name}")
    return found[0]


# DEF READER
# The technology's own LEF/DEF settings, with absolute paths, since relative LEF paths count from the DEF's folder
# and a missed LEF only costs the vias with a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    kit_file("lef", name, ".lef") for name in macros
]
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell or SRAM abstract is emptied and filled from the kit's GDS. One that stays empty fails the merge.
abstracts = {}
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name.startswith("sg13g2_") or name in macros:
        abstracts[name] = index
sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [kit_file("gds", name, ".gds") for name in macros]
filled = set()
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        if cell.name not in abstracts or cell.name in filled:
            continue
        target = layout.cell(abstracts[cell.name])
        target.clear()
        target.copy_tree(cell)
        filled.add(cell.name)
missing = sorted(name for name in abstracts if name not in filled)
if missing:
    raise RuntimeError("no layout for " + ", ".join(missing))

layout.write(globals()["output"])
print(f"GDS {globals()['output']}: {len(filled)} cells merged into {top.name}")

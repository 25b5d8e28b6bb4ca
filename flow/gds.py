import os
import subprocess
import sys

import pya

SETTINGS = ["platform", "tech_lef", "cell_lef", "macro_lefs", "macros", "sram_kit"]


def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[join [set {name}] {{ }}]"\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {name: value.split() for name, value in (line.split("\t", 1) for line in text.splitlines())}


settings = read_settings("flow/settings.tcl")
platform = settings["platform"][0]
cell_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
macro_gds = [os.path.join(settings["sram_kit"][0], "gds", f"{macro}.gds") for macro in settings["macros"]]

# layout of the database
# the LEF files are given with whole paths, since the technology file would look for them beside the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"]]
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cell layouts in place of their abstracts
# the cells keep their names, so each abstract is emptied and the kit's layout read into it
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [cell_gds] + macro_gds:
    layout.read(path)
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(name for name in used if not name.startswith("VIA_") and layout.cell(name).is_empty())
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

# shapes on layers without a number, which GDS can't hold
for index in layout.layer_indexes():
    if layout.get_info(index).layer < 0:
        print(f"gds: dropped layer {layout.get_info(index)}")
        layout.delete_layer(index)

# top cell alone, without the unused cells of the kit's libraries
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# no time stamps, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(stream, options)
print(f"gds: {stream} with top cell {top.name}, {len(used)} kinds of cells")

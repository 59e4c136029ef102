import pathlib
import sys

import pya

platform = pathlib.Path(platform)
vts = ("R", "L", "SL")
# The SRAM master: release 1.0's unless the caller passes -rd macro=NAME.
macro = globals().get("macro", "fakeram_256x64")

# LAYER MAP AND LEF
tech = pya.Technology()
tech.load(str(platform / "KLayout" / "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")] + [
    str(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + [str(platform / "lef" / f"{macro}.lef")]
options.lefdef_config = config

layout = pya.Layout()
layout.read(str(pathlib.Path(def_file).resolve()), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF has no cell {top}")

# CELL LAYOUTS
# The DEF reader draws each master from its LEF. Those shapes are replaced by
# the cell's GDS. The SRAM has no GDS in the platform, so it stays an empty
# cell and is read as its LEF pins.
libraries = []
for vt in vts:
    library = pya.Layout()
    library.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
    libraries.append(library)

empty = []
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or "_ASAP7_75t_" not in cell.name and not cell.name.startswith("fakeram"):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif cell.name.startswith("fakeram"):
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
print(f"gds: {len(empty)} masters left empty: {', '.join(sorted(empty))}")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top_cell.cell_index())
layout.write(gds, writer)
print(f"gds: wrote {gds}, {top_cell.bbox().width() * layout.dbu:.2f} x {top_cell.bbox().height() * layout.dbu:.2f} um")

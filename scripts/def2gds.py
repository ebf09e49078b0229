# GDS merge of a routed DEF
#
# Run with KLayout in batch mode:
#   klayout -zz -r scripts/def2gds.py -rd def=IN.def -rd out=OUT.gds -rd tech=LYT \
#       -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd empty="REGEX"

import re
import sys

import klayout.db as db

# Read settings
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals().get("empty", "^$"))

# Read the DEF with the platform's layer map
technology = db.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"def2gds: read {def_file}, top cell {top.name}")

# Clear the cells' abstracts
# The DEF reader draws each cell from its LEF, and the vias of the routing as cells of their own. Those shapes are dropped, so that each cell gets
# exactly its GDS layout, or stays empty where none exists (macros without a layout).
macro_names = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
masters = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name in macro_names]
for cell in masters:
    cell.clear_shapes()
    cell.clear_insts()

# Copy the cells' layouts
loaded = set()
for gds_file in gds_files:
    library = db.Layout()
    library.read(gds_file)
    for cell in masters:
        source = library.cell(cell.name)
        if source is None or cell.name in loaded:
            continue
        cell.copy_tree(source)
        loaded.add(cell.name)
    print(f"def2gds: read {gds_file}")

# Stop on a cell without layout
missing = sorted(cell.name for cell in masters if cell.name not in loaded and not allow_empty.search(cell.name))
if missing:
    print(f"def2gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}", file=sys.stderr)
    sys.exit(1)
empty = sorted(cell.name for cell in masters if cell.name not in loaded)
print(f"def2gds: {len(loaded)} cells copied, {len(empty)} left empty ({' '.join(empty)})")

# Write the GDS
# Without time stamps, so that the same DEF gives the same bytes: by default the writer puts the
# time of writing into the library and every structure header, and two writes of one layout then
# differ only there.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"def2gds: wrote {out_file}")

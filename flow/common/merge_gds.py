# Routed DEF and the cells' GDS merged into one stream, run by klayout -zz -r with
# -rd design=, def_file=, platform=, out= and allow_empty=

import re

import pya

# Platform lists
settings = {}
with open(f"{platform}/platform.mk") as listing:
    for line in listing:
        match = re.match(r"^(\w+)\s*:=\s*(.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).split()

# The technology file names its LEF relative to the DEF's folder, which loses
# every via when the DEF lies elsewhere. The LEFs are given in full instead.
technology = pya.Technology()
technology.load(settings["KLAYOUT_TECH_FILE"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["TECH_LEF"] + settings["SC_LEFS"] + settings["MACRO_LEFS"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
# KLayout exits with 0 on sys.exit with a message, so faults are raised.
if top is None:
    raise RuntimeError(f"{def_file} has no cell {design}")

# Cells from GDS
# The DEF reader draws each cell from its LEF. Those drawings are dropped so
# that the GDS of the library fills them, and only the routed vias keep theirs.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in settings["GDS_FILES"]:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Cells with no layout
allowed = re.compile(allow_empty) if allow_empty else None
empty = sorted(cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
print(f"{len(empty)} cells have no layout: {' '.join(empty)}")
if missing:
    raise RuntimeError(f"no layout for {' '.join(missing)}")

# No time stamps, so that the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"wrote {out}: {merged.cells()} cells")

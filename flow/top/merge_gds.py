# Routed top DEF merged with the cells' and the lanes' GDS, run by klayout -zz -r with
# -rd design=, def_file=, platform=, block_lefs=, block_gds=, out= and allow_empty=

import re
import sys

import pya

settings = {}
with open(f"{platform}/platform.mk") as listing:
    for line in listing:
        match = re.match(r"^(\w+)\s*:=\s*(.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).split()

# The LEFs are named in full, because the technology file would look for them
# beside the DEF and drop every via without them.
technology = pya.Technology()
technology.load(settings["KLAYOUT_TECH_FILE"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = (settings["TECH_LEF"] + settings["SC_LEFS"] + settings["MACRO_LEFS"]
                                   + block_lefs.split())
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# Mirrored lanes
# The DEF reader puts a block's instance at the DEF location whatever its
# orientation, so a lane placed FS would hang below its row. Each block's
# instance is moved so that its LEF outline, turned as placed, starts at
# that location again; an unturned one stays as it is.
sizes = {}
for path in block_lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (round(float(width) / layout.dbu), round(float(height) / layout.dbu))
moved = 0
for instance in list(top.each_inst()):
    size = sizes.get(instance.cell.name)
    if size is None:
        continue
    placed = instance.trans
    turn = pya.Trans(placed.rot, placed.is_mirror())
    outline = pya.Box(0, 0, size[0], size[1]).transformed(turn)
    fixed = pya.Trans(placed.rot, placed.is_mirror(), placed.disp - pya.Vector(outline.p1))
    if fixed != placed:
        instance.trans = fixed
        moved += 1
print(f"{moved} turned block instances moved onto their DEF places")

# Cells and lanes from GDS
# The drawings that the DEF reader made from the LEFs are cleared and marked as
# ghosts, so that each cell and lane takes its own GDS, and only the routed vias
# keep theirs. The lane's GDS holds its own copies of the cells and of vias with
# the same names: those are skipped, because adding them to the cells that are
# already filled would draw every shape twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in settings["GDS_FILES"] + block_gds.split():
    layout.read(path, gds_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
empty = sorted(cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
print(f"{len(empty)} cells have no layout: {' '.join(empty)}")
if missing:
    sys.exit(f"no layout for {' '.join(missing)}")

# No time stamps, so that the same layout always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"wrote {out}: {merged.cells()} cells")

import os
import re
import sys

import pya

# READ THE DEF
# The layer map comes from the platform's technology file. LEF paths count from wherever the
# DEF lies, so every LEF is named here by its absolute path, or vias and macro sizes are lost.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# A master that no LEF gives comes in with no size, and a mirrored copy of it lands a whole
# width off its place.
lef_macros = set()
for path in lefs.split():
    with open(path) as lef:
        lef_macros.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
masters = set()
with open(def_file) as design:
    in_components = False
    for line in design:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
missing = sorted(masters - lef_macros)
if missing:
    print(f"stream: ERROR no LEF gives {', '.join(missing)}")
    sys.exit(1)

# CELL LAYOUTS
# Cells made from the LEF are emptied and filled from the kit's layouts; vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts.split():
    layout.read(path)

# TOP CELL ALONE
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# A cell left empty is an error, except the macros that have no layout in the kit.
errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in stream.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not placed under {top}")
        errors += 1

if errors:
    sys.exit(1)
stream.write(output)
print(f"stream: wrote {output} with {stream.cells()} cells")

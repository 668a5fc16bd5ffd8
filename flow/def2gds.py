# Final DEF to GDS: the cells' own layouts in place of their LEF views

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# LEF macro names, so that the via cells of the DEF are told apart from standard cells and macros
macros = set()
for lef in options.lefdef_config.lef_files:
    with open(lef) as text:
        for line in text:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

library = pya.Layout()
for path in gds_files.split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}
if abs(library.dbu - layout.dbu) > 1e-12:
    print(f"def2gds: the cell GDS has a database unit of {library.dbu} um, the DEF {layout.dbu} um")
    sys.exit(1)

# Macros without a layout of their own stay as empty cells, if their name is allowed to.
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if cell.name in drawn:
        cell.copy_tree(drawn[cell.name])
    elif allowed and allowed.fullmatch(cell.name):
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print(f"def2gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)

layout.write(out_gds)
print(f"def2gds: wrote {out_gds}, top cell {top.name}, {len(empty)} cells left empty: {' '.join(sorted(empty))}")

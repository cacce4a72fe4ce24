# ============================================================================
# gds.py
# Routed DEF merged with the cell layouts into GDS
# ============================================================================

# Run as: klayout -zz -rd def_file=F -rd gds_file=F -rd tech_file=F
#   -rd lef_files="A B" -rd cell_gds="A B" -rd allow_empty=REGEX -r flow/gds.py

import re
import sys

import pya

lef_files = lef_files.split()
cell_gds = cell_gds.split()

# Layer map from the platform's technology, LEF paths given in full
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
library = pya.Layout()
for path in cell_gds:
    library.read(path)

masters = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                masters.add(found.group(1))

# Each placed master takes its cell layout. A master without one is an
# error, unless allow_empty names it (the fake SRAM has an abstract only);
# it is then left empty.
missing = []
emptied = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

for name in emptied:
    print(f"gds: {name} has no layout and is left empty")
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {top.name} as top")

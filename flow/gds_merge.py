# ============================================================================
# gds_merge.py
# Partition layouts merged into a level's GDS
# ============================================================================

# Run as: klayout -zz -rd gds_file=F -rd block_gds="A B" -rd out_file=F
#   -r flow/gds_merge.py

import sys

import pya

layout = pya.Layout()
layout.read(gds_file)


def fill_cell(target, source):
    """Copy the source cell's shapes and instances into the empty target,
    taking each child cell by name from the target layout."""
    library = source.layout()
    for index in library.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(library.get_info(index))).insert(shapes)

    for instance in source.each_inst():
        child = instance.cell
        placed = layout.cell(child.name)
        if placed is None:
            placed = layout.create_cell(child.name)
            fill_cell(placed, child)
        array = instance.cell_inst.dup()
        array.cell_index = placed.cell_index()
        target.insert(array)


# Each block's top cell replaces the empty cell of the same name. Its own
# standard cells are the same layouts as the level's and are shared.
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        print(f"gds: {source.name} of {path} is not placed in {gds_file}")
        sys.exit(1)
    target.clear()
    fill_cell(target, source)

    # The level's GDS placed the empty cell with its origin at the DEF
    # location. A mirrored or turned copy must have the lower-left corner of
    # its box there instead, so each copy is shifted by the difference.
    for parent in list(target.each_parent_inst()):
        instance = parent.child_inst()
        placed = instance.cell_inst.trans
        box = instance.bbox()
        shift = pya.Vector(placed.disp.x - box.left, placed.disp.y - box.bottom)
        if shift.x != 0 or shift.y != 0:
            moved = pya.Trans(placed.rot, placed.is_mirror(), placed.disp + shift)
            instance.transform(pya.Trans(shift))
            print(f"gds: {source.name} copy moved to {moved}")
    print(f"gds: {source.name} from {path}, placed {sum(1 for _ in target.each_parent_inst())} times")

layout.write(out_file)
print(f"gds: wrote {out_file} with {layout.top_cell().name} as top")

import pya

# hardened blocks into the streamed top: each block's own cell takes its layout from the block's GDS, and
# the cells that both already hold (standard cells, vias) keep the top's copy
layout = pya.Layout()
layout.read(gds)
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in blocks.split():
    layout.read(path, options)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
for name in names.split():
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        raise SystemExit(f"block {name} has no layout after the merge")
print(f"merged {blocks}; empty cells: {' '.join(sorted(empty)) or 'none'}")
layout.write(gds)

# ============================================================================
# gds_layer_compare.py
# Layers whose shapes differ between two GDS files
# ============================================================================

import sys

import klayout.db as db

# A layer differs when the wiring on it differs (the top cell's own shapes
# with the vias, which the stream writes as cells named VIA_*), or when the
# placed cells or the shapes inside any cell of that name differ. Cells are
# compared by name and content, so that the standard cells need no
# flattening.
VIA_CELLS = "VIA_*"


def own_region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def wiring_region(top, index):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()])
    shapes.select_cells(VIA_CELLS)
    return db.Region(shapes)


def placements(cell):
    found = []
    for instance in cell.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            found.append((instance.cell.name, str(instance.cplx_trans), instance.size()))
    return sorted(found)


def main(argv):
    if len(argv) != 3:
        print("usage: gds_layer_compare.py BEFORE.gds AFTER.gds")
        return 2

    layouts = []
    for path in argv[1:]:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            print("gds compare: %s has %d top cells, not one" % (path, len(tops)))
            return 2
        layouts.append((layout, tops[0]))
    (before, top_before), (after, top_after) = layouts

    def index_of(layout):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                for index in layout.layer_indexes()}

    index_before = index_of(before)
    index_after = index_of(after)
    keys = sorted(set(index_before) | set(index_after))

    # Placed cells of the top
    placed_before = placements(top_before)
    placed_after = placements(top_after)
    placed_same = placed_before == placed_after
    print("placed cells: %d and %d, %s" % (len(placed_before), len(placed_after),
                                           "the same" if placed_same else "DIFFERENT"))

    # Contents of the cells of each name
    names_before = {cell.name: cell for cell in before.each_cell()
                    if cell.cell_index() != top_before.cell_index() and not cell.name.startswith("VIA_")}
    names_after = {cell.name: cell for cell in after.each_cell()
                   if cell.cell_index() != top_after.cell_index() and not cell.name.startswith("VIA_")}
    cells_differ = {}
    for name in sorted(set(names_before) | set(names_after)):
        for key in keys:
            one = own_region(names_before[name], index_before.get(key)) if name in names_before else db.Region()
            two = own_region(names_after[name], index_after.get(key)) if name in names_after else db.Region()
            if (one ^ two).count():
                cells_differ.setdefault(key, []).append(name)

    changed = 0
    print("%-8s %12s %12s %12s" % ("layer", "wiring", "wiring", "differing"))
    for key in keys:
        region_before = wiring_region(top_before, index_before.get(key))
        region_after = wiring_region(top_after, index_after.get(key))
        count = (region_before ^ region_after).count()
        in_cells = cells_differ.get(key, [])
        differs = count > 0 or in_cells or not placed_same
        if differs:
            changed += 1
        note = "differs" if differs else "same"
        if in_cells:
            note += " (in cells %s)" % ", ".join(in_cells[:5])
        print("%-8s %12d %12d %12d %s" % ("%d/%d" % key, region_before.count(), region_after.count(), count, note))
    print("gds compare: %d of %d layers differ" % (changed, len(keys)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

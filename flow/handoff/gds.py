import argparse
import sys

import klayout.db as kdb


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# layers on which the cell lacks some of the reference cell's own shapes
def missing_shapes(reference_layout, reference, layout, cell):
    found = layers(layout)
    missing = []
    for key, index in layers(reference_layout).items():
        wanted = kdb.Region(reference.shapes(index))
        if wanted.is_empty():
            continue
        held = kdb.Region(cell.shapes(found[key])) if key in found else kdb.Region()
        if not (wanted - held).is_empty():
            missing.append(f"{key[0]}/{key[1]}")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--top", default="lundy_alu")
    parser.add_argument("--tile", default="lundy_tile")
    parser.add_argument("--tiles", type=int, required=True)
    args = parser.parse_args()

    merged = kdb.Layout()
    merged.read(args.gds)
    alone = kdb.Layout()
    alone.read(args.tile_gds)

    problems = []
    top = merged.cell(args.top)
    tile = merged.cell(args.tile)
    reference = alone.cell(args.tile)
    if top is None:
        problems.append(f"{args.gds}: no cell {args.top}")
    if tile is None:
        problems.append(f"{args.gds}: no cell {args.tile}")
    if reference is None:
        problems.append(f"{args.tile_gds}: no cell {args.tile}")
    if problems:
        print("\n".join(problems))
        print(f"FAIL: {args.gds} does not hold the tile layout")
        return 1

    placed = sum(instance.size() for instance in top.each_inst()
                 if instance.cell_index == tile.cell_index())
    if placed != args.tiles:
        problems.append(f"{args.top} places {placed} copies of {args.tile}, not {args.tiles}")

    # Every cell under the tile must hold the tile GDS's own shapes. The
    # merge puts a standard cell's shapes in twice where the top and the tile
    # both use it, so containment is checked and not equal counts.
    checked = 0
    for index in [reference.cell_index()] + list(reference.called_cells()):
        cell = alone.cell(index)
        copy = merged.cell(cell.name)
        if copy is None:
            problems.append(f"{cell.name}: missing from {args.gds}")
            continue
        lacking = missing_shapes(alone, cell, merged, copy)
        if lacking:
            problems.append(f"{cell.name}: shapes missing on {' '.join(lacking)}")
        if copy.child_instances() < cell.child_instances():
            problems.append(f"{cell.name}: {copy.child_instances()} instances, {cell.child_instances()} in {args.tile_gds}")
        checked += 1

    if tile.bbox() != reference.bbox():
        problems.append(f"{args.tile}: outline {tile.bbox()} differs from {reference.bbox()}")

    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {args.gds} does not hold the tile layout")
        return 1
    print(f"PASS: {args.gds} places {placed} copies of {args.tile}; {checked} cells hold the shapes of {args.tile_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

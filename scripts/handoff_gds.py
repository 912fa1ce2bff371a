"""One top cell in a merged GDS, with every instance that the hand-off counts on, and no empty macro."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 3:
        print("usage: handoff_gds.py GDS TOP [CELL=COUNT ..]", file=sys.stderr)
        return 2
    path, top_name = sys.argv[1], sys.argv[2]
    expected = dict((name, int(count)) for name, count in (item.split("=") for item in sys.argv[3:]))

    layout = db.Layout()
    layout.read(path)
    problems = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        problems.append(f"top cells {tops}, not exactly [{top_name}]")
    top = layout.cell(top_name)
    if top is None:
        print(f"gds_check: FAIL {path}: no cell {top_name}")
        return 1

    # Placements of each cell anywhere below the top
    walk = top.begin_instances_rec()
    counts = {}
    while not walk.at_end():
        name = walk.inst_cell().name
        counts[name] = counts.get(name, 0) + 1
        walk.next()
    for name, count in expected.items():
        if counts.get(name, 0) != count:
            problems.append(f"{counts.get(name, 0)} placements of {name}, expected {count}")

    # A cell with neither shapes nor children is an abstract that the merge left empty. The SRAMs'
    # own GDS holds eight such bit-cell placeholders, which are reported and allowed.
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    unexpected = [name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT_")]
    if unexpected:
        problems.append(f"empty cells {unexpected}")

    for problem in problems:
        print(f"gds_check: FAIL {path}: {problem}")
    if problems:
        return 1
    placed = ", ".join(f"{count} {name}" for name, count in expected.items())
    print(f"gds_check: {path.split('/')[-1]} has the one top cell {top_name}, {len(top.called_cells())} cells below it, "
          f"{placed}, {len(empty)} empty SRAM placeholder cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

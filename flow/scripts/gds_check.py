#!/usr/bin/env python3
"""Check that the top GDS holds the partition's layout and only the allowed empty cells."""

import argparse
import re
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--abstract", required=True, help="cell that must be present and empty")
    parser.add_argument("--allow-empty", required=True, help="pattern of cells that may be empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def result(name, figure, passed):
        nonlocal failures
        failures += not passed
        lines.append(f"{name:<28} {figure:<64} {'PASS' if passed else 'FAIL'}")

    top_layout = db.Layout()
    top_layout.read(args.top_gds)
    partition_layout = db.Layout()
    partition_layout.read(args.partition_gds)

    # Top cell and its partitions
    tops = [cell.name for cell in top_layout.top_cells()]
    result("top cell", ", ".join(tops), tops == [args.top])
    top = top_layout.cell(args.top)
    copies = 0
    if top is not None:
        copies = sum(1 for inst in top.each_inst() if top_layout.cell(inst.cell_index).name == args.partition)
    result(f"{args.partition} placements", f"{copies}, expected {args.copies}", copies == args.copies)

    # Partition layout against its own GDS
    merged = top_layout.cell(args.partition)
    own = partition_layout.cell(args.partition)
    if merged is None or own is None:
        result(f"{args.partition} layout", "cell absent from one of the streams", False)
    else:
        merged_figure = (shape_count(top_layout, merged), merged.child_cells(), str(merged.bbox()))
        own_figure = (shape_count(partition_layout, own), own.child_cells(), str(own.bbox()))
        result(f"{args.partition} layout",
               f"{merged_figure[0]} shapes, {merged_figure[1]} child cells, bbox {merged_figure[2]}",
               merged_figure[0] > 0 and merged_figure == own_figure)

    # Empty cells
    abstract = top_layout.cell(args.abstract)
    if abstract is None:
        result(f"{args.abstract} abstract", "absent", False)
    else:
        result(f"{args.abstract} abstract", f"{shape_count(top_layout, abstract)} shapes, {abstract.child_cells()} child cells",
               shape_count(top_layout, abstract) == 0 and abstract.child_cells() == 0)
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in top_layout.each_cell()
                   if shape_count(top_layout, cell) == 0 and cell.child_cells() == 0)
    unexpected = [name for name in empty if not allowed.fullmatch(name)]
    result("empty cells", f"{', '.join(empty)}; {len(unexpected)} outside {args.allow_empty}", not unexpected)

    lines.append(f"checks failed: {failures}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

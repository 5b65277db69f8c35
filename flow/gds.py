"""Stream a routed DEF to GDS, with the kit's cell and memory layouts in place of their abstracts."""

import argparse
import re
import sys

import klayout.db as db


def merge_block(layout, file):
    # a block's GDS repeats the cells and vias that the layout already holds, and read over them each shape
    # would stand twice; only empty or missing cells take the block's content, the rest map by name
    block = db.Layout()
    block.read(file)
    mapping = {}
    to_fill = []
    for cell in block.each_cell():
        target = layout.cell(cell.name)
        if target is None:
            target = layout.create_cell(cell.name)
            to_fill.append((cell, target))
        elif target.is_empty():
            to_fill.append((cell, target))
        mapping[cell.cell_index()] = target.cell_index()
    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    for cell, target in to_fill:
        for index, target_index in layers.items():
            target.shapes(target_index).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
    print(f"gds: {file}, {len(to_fill)} cells filled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and memories")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, each with its own cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regex")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF files and the map by absolute path; the technology's own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # the abstracts are emptied and filled again from the cells' own layouts, by name
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for file in args.gds:
        layout.read(file)
    for file in args.blocks:
        merge_block(layout, file)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in output.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            faults += 1
    output.write(args.out)
    print(f"gds: {args.out}, {sum(1 for _ in output.each_cell())} cells, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

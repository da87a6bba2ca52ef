import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # The cells are drawn from the kit's GDS, so their LEF geometry is never
    # used. A master that none of the files holds comes out empty.
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.map_file = options.map
    config.lef_files = options.lef
    config.macro_layout_files = options.gds
    config.macro_resolution_mode = 2
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    load.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds: {options.def_file} has no cell {options.top}")

    # every placed master has a layout, and the routes kept their vias
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).bbox().empty()})
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} masters, such as {', '.join(empty[:5])}")
    vias = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("VIA"))
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    print(f"gds: {top.child_instances()} instances of {len(masters)} cells, {vias} of them vias")
    if vias == 0:
        sys.exit("gds: the routes have no vias, so the technology LEF was not read")

    layout.write(options.out)
    print(f"gds: wrote {options.out}")


if __name__ == "__main__":
    main()

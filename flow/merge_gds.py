"""Stream a routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import os
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and macros")
    parser.add_argument("--allow-empty", default="$^", help="names of cells that may be empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # Paths are given whole, since the reader counts relative ones from the
    # DEF's folder and a missed LEF only warns, leaving the vias out.
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed cell must have come with a layout
    allowed = re.compile(args.allow_empty)
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and not allowed.search(layout.cell(index).name)
    )
    if empty:
        raise SystemExit("cells without a layout: " + " ".join(empty))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)

    pins = sum(1 for layer in layout.layer_indexes()
               if layout.get_info(layer).datatype == 2
               for _ in top.shapes(layer).each())
    print(f"wrote {args.out}: top cell {top.name}, {len(top.called_cells())} cells below it, "
          f"{pins} pin shapes in the top cell")


if __name__ == "__main__":
    main()

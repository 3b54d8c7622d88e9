import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="cells that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.produce_obstructions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for path in args.gds:
        cells.read(path)

    # Cells of the LEF libraries take their layout from the GDS files; the via
    # cells that the DEF reader makes keep their own geometry.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = cells.cell(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            missing.append(cell.name)
    if missing:
        print("cells without layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # No time stamps, so that a rebuild gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.cleanup()
    layout.write(args.output, options)
    print(f"{args.output}: top {top.name}, {len(list(top.each_child_cell()))} cell kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Stream the final DEF with the kit's cell layouts to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--top", default="wcb")
    # The macro comes as LEF and Liberty only. It stays an empty cell, which sign-off takes as a black box.
    parser.add_argument("--allow-empty", default="fakeregfile_*")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    platform = arguments.platform
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, "fakeregfile_64x64.lef")]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

    # DEF WITH EMPTY CELLS
    # The layer map and reader settings are the kit's. LEF paths are given whole, since the kit's
    # technology file names them relative to the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    masters = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        masters[cell.name] = cell
    libraries = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        libraries.append((path, library))

    filled = 0
    empty = []
    missing = []
    for name, cell in sorted(masters.items()):
        source = None
        for path, library in libraries:
            if library.has_cell(name):
                source = library.cell(name)
                break
        if source is None:
            # Vias of the DEF come with their shapes, and only cells from LEF are still empty.
            if not cell.is_empty():
                continue
            if fnmatch.fnmatch(name, arguments.allow_empty):
                empty.append(name)
            else:
                missing.append(name)
            continue
        if abs(source.layout().dbu - layout.dbu) > 1e-12:
            sys.exit(f"{name}: the cell library's unit {source.layout().dbu} differs from the DEF's {layout.dbu}")
        cell.clear()
        cell.copy_tree(source)
        filled += 1
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # OUTPUT
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(arguments.out)
    print(f"cells from the kit's layouts: {filled}")
    print(f"empty cells: {' '.join(empty) if empty else 'none'}")
    print(f"written: {arguments.out}")


if __name__ == "__main__":
    main()

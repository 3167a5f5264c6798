import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks' GDS")
    parser.add_argument("--allow-empty", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read(path, options=None):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    layout = db.Layout()
    if options is None:
        layout.read(path)
    else:
        layout.read(path, options)
    return layout


# The DEF reader draws a master that no LEF defines as a dummy with a
# warning only, which places a mirrored instance wrongly.
def check_masters(def_file, lefs):
    macros = set()
    for lef in lefs:
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    masters = set()
    inside = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.add(words[2])
    missing = sorted(masters - macros)
    if missing:
        fail(f"{def_file} places cells that no LEF defines: {' '.join(missing)}")


class Merge:
    def __init__(self, layout, libraries, allow_empty):
        self.layout = layout
        self.libraries = libraries
        self.allow_empty = set(allow_empty)
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.copied = {}
        self.created = []

    def layer(self, info):
        key = (info.layer, info.datatype)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(db.LayerInfo(info.layer, info.datatype))
        return self.layers[key]

    def library_cell(self, name):
        for source in self.libraries:
            if source.has_cell(name):
                return source.cell(name)
        return None

    # A child that a cell library or the allowed-empty list knows is
    # taken from the library. Any other child of a block (its vias) is
    # copied, renamed with the block's name where the name is taken.
    def target(self, source, child, prefix):
        name = child.name
        if self.library_cell(name) is not None or name in self.allow_empty:
            if self.layout.has_cell(name):
                return self.layout.cell(name).cell_index()
            cell = self.layout.create_cell(name)
            self.created.append(cell)
            return cell.cell_index()
        key = (id(source), child.cell_index())
        if key not in self.copied:
            new_name = name
            if self.layout.has_cell(name):
                new_name = f"{prefix}_{name}"
                if self.layout.has_cell(new_name):
                    fail(f"cell name {new_name} is taken twice")
            cell = self.layout.create_cell(new_name)
            self.copied[key] = cell.cell_index()
            self.fill(cell, source, child, prefix)
        return self.copied[key]

    def fill(self, cell, source, source_cell, prefix):
        if source.dbu != self.layout.dbu:
            fail(f"{source_cell.name}: database unit {source.dbu} against {self.layout.dbu}")
        for index in source.layer_indexes():
            shapes = source_cell.shapes(index)
            if not shapes.is_empty():
                cell.shapes(self.layer(source.get_info(index))).insert(shapes)
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.target(source, instance.cell, prefix)
            if instance.prop_id:
                cell.insert(array, self.layout.properties_id(source.properties(instance.prop_id)))
            else:
                cell.insert(array)


def main():
    args = arguments()

    # DEF WITH THE KIT'S TECHNOLOGY
    # LEF paths are given absolute, because the technology's own entries
    # count from the DEF's folder. LEF files lying beside the DEF are not
    # read.
    if not os.path.isfile(args.tech):
        fail(f"missing input {args.tech}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefs = []
    for lef in args.lef:
        if not os.path.isfile(lef):
            fail(f"missing input {lef}")
        lefs.append(os.path.abspath(lef))
    if not os.path.isfile(args.def_file):
        fail(f"missing input {args.def_file}")
    check_masters(args.def_file, lefs)
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = read(args.def_file, options)
    if not layout.has_cell(args.top):
        fail(f"{args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # CELL PLACEHOLDERS
    # The DEF reader draws each macro from its LEF. These drawings are
    # cleared and refilled from the GDS. Via cells keep their geometry.
    placeholders = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        placeholders.append(cell)

    # LIBRARIES AND BLOCKS
    libraries = [read(path) for path in args.gds]
    blocks = {}
    for path in args.block:
        source = read(path)
        tops = source.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        blocks[tops[0].name] = (source, tops[0])

    merge = Merge(layout, libraries, args.allow_empty)
    filled = set()
    pending = list(placeholders)
    while pending:
        cell = pending.pop()
        if cell.cell_index() in filled:
            continue
        filled.add(cell.cell_index())
        if cell.name in blocks:
            source, source_cell = blocks[cell.name]
            merge.fill(cell, source, source_cell, cell.name)
        else:
            source_cell = merge.library_cell(cell.name)
            if source_cell is not None:
                merge.fill(cell, source_cell.layout(), source_cell, cell.name)
        pending.extend(merge.created)
        merge.created.clear()

    # CELLS WITHOUT LAYOUT
    errors = 0
    used = [top.cell_index()] + list(top.each_child_cell())
    seen = set()
    while used:
        index = used.pop()
        if index in seen:
            continue
        seen.add(index)
        cell = layout.cell(index)
        used.extend(cell.each_child_cell())
        if not cell.is_empty():
            continue
        if cell.name in args.allow_empty:
            print(f"gds: {cell.name} has no layout and stays an empty cell (allowed)")
        else:
            print(f"gds: ERROR {cell.name} has no layout in any GDS", file=sys.stderr)
            errors += 1
    if errors:
        fail(f"{errors} cells have no layout, {args.out} not written")

    # STREAM OUT
    # Timestamps are left out so that a rerun gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(seen)} cells under {args.top}")


if __name__ == "__main__":
    main()

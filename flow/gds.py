"""GDS merge of the routed slice: the DEF's wires with the kit's cell layouts."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--empty", action="append", default=[],
                        help="masters without a layout, kept as their LEF abstract")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = tech.dbu
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL no top cell {args.top}")
        return 1

    # Read every cell layout
    library = db.Layout()
    for path in args.gds:
        print(f"gds: reading {path}")
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        print(f"gds: FAIL cell layouts at {library.dbu} um a unit, the DEF at {layout.dbu}")
        return 1

    # Put each master's layout in place of its abstract. Vias that the DEF
    # defines stay as read.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macros.add(words[1])
    used = set()
    for instance in top.each_inst():
        if instance.cell.name in macros:
            used.add(instance.cell.name)
    missing = []
    replaced = 0
    for name in sorted(used):
        master = library.cell(name)
        if master is None:
            if name not in args.empty:
                missing.append(name)
            continue
        cell = layout.cell(name)
        cell.clear()
        cell.copy_tree(master)
        replaced += 1
    if missing:
        print(f"gds: FAIL no layout for {len(missing)} masters: {' '.join(missing[:10])}")
        return 1
    kept = sorted(used & set(args.empty))
    print(f"gds: {replaced} masters from the cell layouts, {len(kept)} kept as abstracts: {' '.join(kept)}")

    # Write the top and what it uses
    layout.write(args.out)
    print(f"gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

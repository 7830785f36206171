# Beetlehead-LSP GDS writer

import sys

import pya


def setting(name):
    value = globals().get(name)
    if not value:
        print(f"gds: missing -rd {name}=...")
        sys.exit(2)
    return value


def main():
    top = setting("top")
    def_file = setting("def_file")
    out_file = setting("out_file")

    # Name every LEF here. The DEF's own folder holds none, and vias would be lost with only a warning.
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = setting("map_file")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = setting("lef_files").split()

    # Read the routed design
    layout = pya.Layout()
    layout.read(def_file, options)
    design = layout.cell(top)
    if design is None:
        print(f"gds: no cell {top} in {def_file}")
        return 1
    print(f"gds: read {def_file}, {design.child_instances()} instances")

    # Replace the cell abstracts by their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in setting("gds_files").split():
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep the design's own tree only, and check that every placed master has a layout
    # Some cells inside the kit's SRAM layouts are empty there, so only the masters placed in the design count.
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top)
    result_top.copy_tree(design)
    errors = 0
    for index in result_top.each_child_cell():
        cell = result.cell(index)
        if cell.is_empty():
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
    result.write(out_file)
    print(f"gds: wrote {out_file}, {result.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())

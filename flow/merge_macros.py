"""SRAM layouts in the streamed GDS, and a check that every cell has a layout.

  merge_macros.py merge STREAMED.gds OUT.gds
  merge_macros.py check LAYOUT.gds
"""

import os
import sys

import klayout.db as db

MACROS = ("fakeram7_64x256", "fakeram_32x46")
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def empty_cells(layout):
    top = layout.top_cell()
    return sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})


def merge(streamed_gds, merged_gds):
    """Puts the kit's SRAM layouts into the cells that the streamed GDS leaves empty."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    layout = db.Layout()
    layout.read(streamed_gds)

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    options.lefdef_config.dbu = layout.dbu

    for name in MACROS:
        target = layout.cell(name)
        if target is None:
            raise SystemExit(f"merge_macros: {streamed_gds} has no cell {name}")
        if not target.is_empty():
            raise SystemExit(f"merge_macros: {name} already holds a layout in {streamed_gds}")
        lef = os.path.join(platform, "lef", f"{name}.lef")
        library = db.Layout()
        library.read(lef, options)
        source = library.cell(name)
        if source is None or source.is_empty() or library.dbu != layout.dbu:
            raise SystemExit(f"merge_macros: {lef} gives no layout of {name} in {layout.dbu} um units")

        # The kit has no GDS of the SRAMs, only their LEF. Pins go on the metal as well as on
        # the pin layer, so that the wires that end on them connect.
        pins = 0
        for index in library.layer_indexes():
            info = library.get_info(index)
            shapes = source.shapes(index)
            target.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
            if info.datatype == PIN_DATATYPE:
                target.shapes(layout.layer(info.layer, DRAWING_DATATYPE)).insert(shapes)
                pins += shapes.size()
        print(f"merge_macros: {name}, {pins} pin shapes from {lef}")

    layout.write(merged_gds)
    print(f"merge_macros: {merged_gds}")


def check(gds):
    layout = db.Layout()
    layout.read(gds)
    empty = empty_cells(layout)
    cells = sum(1 for _ in layout.top_cell().each_child_cell())
    print(f"merge_macros: {gds}, {cells} cells under {layout.top_cell().name}")
    for name in empty:
        print(f"fault: {name} has no layout")
    return 1 if empty else 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "merge":
        merge(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2]))
    else:
        raise SystemExit(__doc__.strip())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py   Layout picture with the ECO round's new cells ringed
# ----------------------------------------------------------------------------

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_picture  # noqa: E402

# Half side of the ring drawn around each new cell, in um, so that a cell
# of a few sites shows at the scale of the whole block
RING_HALF_SIDE = 4.0
RING_WIDTH = 0.8
RING_COLOUR = 0xd01010


# Lower-left corners of the new cells in um, from the round's cell report
def new_cell_places(cells_report):
    places = []
    with open(cells_report) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "new":
                places.append((float(fields[3]), float(fields[4])))
    if not places:
        sys.exit(f"no new cells listed in {cells_report}")
    return places


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_picture.py DATABASE CELLS_REPORT PNG")
    database, cells_report, picture = (os.path.abspath(name) for name in sys.argv[1:])
    places = new_cell_places(cells_report)

    with tempfile.TemporaryDirectory() as folder:
        def_file = layout_picture.def_from_database(database, folder)
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = layout_picture.kit_lefs()
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE"
        layout = db.Layout()
        layout.read(def_file, options)

    top = layout.top_cell()
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    for instance in top.each_inst():
        if instance.cell.name.startswith("fake"):
            top.shapes(macro_layer).insert(instance.bbox())

    ring_layer = layout.layer(db.LayerInfo("RING"))
    half = int(RING_HALF_SIDE / layout.dbu)
    width = int(RING_WIDTH / layout.dbu)
    for x, y in places:
        centre = db.Point(int(x / layout.dbu), int(y / layout.dbu))
        if not top.bbox().contains(centre):
            sys.exit(f"new cell at ({x}, {y}) lies outside the layout")
        outer = db.Region(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        inner = db.Region(db.Box(centre.x - half + width, centre.y - half + width,
                                 centre.x + half - width, centre.y + half - width))
        top.shapes(ring_layer).insert(outer - inner)

    top.flatten(-1, True)
    styles = dict(layout_picture.STYLES, RING=(RING_COLOUR, RING_COLOUR, 0))
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in styles:
            layout.delete_layer(index)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    for layer in view.each_layer():
        frame, fill, dither = styles[layout.get_info(layer.layer_index()).name]
        layer.frame_color = frame
        layer.fill_color = fill
        layer.dither_pattern = dither
    view.zoom_fit()
    view.save_image(picture, 960, 800)


if __name__ == "__main__":
    main()

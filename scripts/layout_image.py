"""A small picture of a placed layout, from its DEF and the kit's LEF views, drawn by KLayout.

Run with KLayout's Python: layout_image.py DEF PNG LEF...
"""

import sys

import klayout.db as kdb
import klayout.lay as klay


def main(definition, picture, lefs):
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    view = klay.LayoutView()
    view.load_layout(definition, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(picture, 900, 570)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])

"""Small picture of a placed or routed DEF for the run records.

    def_png.py LAYOUT.def PICTURE.png [WIDTH]

Reads the cells and macros from the platform's LEF files and takes the
kit's layer colors from the flow's platform folder.
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def main():
    layout_file, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name) for name in ("fakeram_256x128.lef", "fakeram_256x64.lef")]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(layout_file, options, True)
    view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    view.max_hier()
    cell_view = view.cellview(0)
    box = cell_view.cell.dbbox()
    view.zoom_box(box)

    height = int(width * box.height() / box.width()) + 1
    view.save_image(picture, width, height)
    print(f"{picture}: {width} x {height}, {os.path.getsize(picture)} bytes")


if __name__ == "__main__":
    main()

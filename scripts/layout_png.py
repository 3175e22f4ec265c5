"""Small picture of a layout for the run records.

    layout_png.py LAYOUT PICTURE.png [WIDTH] [LAYERS]

LAYOUT is a GDS, or a DEF, which is then read with the kit's LEFs. LAYERS
is a comma-separated list of the layer names to show (all by default). Runs
under any Python with the klayout module and takes the layer colors from the
flow's platform folder.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]


def main():
    layout, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    shown = sys.argv[4].split(",") if len(sys.argv) > 4 else None

    options = db.LoadLayoutOptions()
    if layout.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in LEFS]
        config.read_lef_with_def = False
        options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(layout, options, True)
    if not layout.endswith(".def"):
        view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    view.max_hier()
    if shown:
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            name = properties.source_name or properties.name or ""
            properties.visible = any(name.split()[0] == layer for layer in shown if name)
            layers.next()

    cell = view.cellview(0).cell
    box = cell.dbbox()
    view.zoom_box(box)
    height = int(width * box.height() / box.width()) + 1
    view.save_image(picture, width, height)
    print(f"{picture}: {width} x {height}, {os.path.getsize(picture)} bytes")


if __name__ == "__main__":
    main()

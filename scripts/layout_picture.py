#!/usr/bin/env python3
"""Layout picture"""

import argparse
import glob

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or GDS")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a DEF")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    # Read the layout, with its cell abstracts for a DEF
    options = db.LoadLayoutOptions()
    if arguments.lef:
        config = options.lefdef_config
        config.lef_files = [name for pattern in arguments.lef for name in sorted(glob.glob(pattern))]
        config.read_lef_with_def = False
        options.lefdef_config = config
    view = lay.LayoutView()
    view.load_layout(arguments.layout, options, True)
    view.max_hier()
    view.zoom_fit()

    # Draw and save a small picture
    height = arguments.width // 2 + 40
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_picture: wrote {arguments.png}")


if __name__ == "__main__":
    main()

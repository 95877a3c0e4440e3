# GDS stream of the finished layout
#
# Run as: klayout -zz -r flow/scripts/stream.py -rd def_file=DEF -rd kit_dir=KIT -rd top=TOP -rd out_file=GDS

import os
import sys
from pathlib import Path

import pya

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_GDS = [PDK / "sky130_fd_sc_hd" / "gds" / "sky130_fd_sc_hd.gds"]
MACRO_GDS = sorted((PDK / "sky130_sram_macros" / "gds").glob("sky130_sram_*kbyte_1rw1r_32x*_8.gds"))

# GDS numbers of the routing layers: drawing, pin, label. Cuts are drawn on datatype 44 of the
# metal below.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}


def write_layer_map(path):
    """KLayout's LEF/DEF map file: layer, purposes, GDS layer and datatype."""
    lines = []
    for name, number in METALS.items():
        lines.append(f"{name} NET,SPNET,VIA {number} 20")
        lines.append(f"{name} PIN,LEFPIN {number} 16")
        lines.append(f"NAME {name}/PIN {number} 5")
    for name, number in CUTS.items():
        lines.append(f"{name} NET,SPNET,VIA {number} 44")
    Path(path).write_text("\n".join(lines) + "\n")


def reader_options(kit, map_path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001

    # Name every LEF by its absolute path. A relative one counts from the DEF's folder, and the vias
    # of a LEF that is not found are dropped with a warning only.
    config.lef_files = [str(Path(kit, "tech.lef").resolve()), str(Path(kit, "cells.lef").resolve())] + \
        [str(path.resolve()) for path in sorted(Path(kit, "sram").glob("*.lef"))]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Wires, vias, pins and their labels, on the layers of the map only
    write_layer_map(map_path)
    config.map_file = str(Path(map_path).resolve())
    config.create_other_layers = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    config.produce_fills = False
    config.via_cellname_prefix = "VIA_"
    return options


def main():
    def_path, kit, top_name, out = def_file, kit_dir, top, out_file
    layout = pya.Layout()
    print(f"stream: reading {def_path}", flush=True)
    layout.read(def_path, reader_options(kit, Path(out).with_suffix(".map")))
    top_cell = layout.cell(top_name)
    if top_cell is None:
        sys.exit(f"stream: {def_path} has no cell {top_name}")

    # The masters that the DEF places, each still a LEF abstract
    masters = {}
    for index in top_cell.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            masters[cell.name] = cell
    print(f"stream: {len(masters)} masters placed", flush=True)

    # Replace each abstract by the kit's layout. Copying each tree into the design keeps the SRAMs'
    # shared subcells apart, whatever their names.
    missing = set(masters)
    for path in CELL_GDS + MACRO_GDS:
        source = pya.Layout()
        source.read(str(path))
        for name in sorted(missing):
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            target = masters[name]
            target.clear()
            target.copy_tree(source_cell)
            missing.discard(name)
        print(f"stream: {path.name} read, {len(missing)} masters still abstract", flush=True)
    if missing:
        sys.exit(f"stream: no layout for {' '.join(sorted(missing))}")

    # Keep the design's tree alone, with names that every reader takes
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(top_cell)
    renamed = 0
    for cell in result.each_cell():
        if "$" in cell.name:
            cell.name = cell.name.replace("$", "_copy")
            renamed += 1
    tops = [cell.name for cell in result.top_cells()]
    if tops != [top_name]:
        sys.exit(f"stream: top cells {tops}")
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name]
    if empty:
        sys.exit(f"stream: empty cells {' '.join(empty[:10])}")

    result.write(out)
    layers = sorted(f"{info.layer}/{info.datatype}" for info in result.layer_infos())
    print(f"stream: wrote {out}: {sum(1 for _ in result.each_cell())} cells, {renamed} renamed, layers {' '.join(layers)}")


main()

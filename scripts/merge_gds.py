"""GDS merge"""

import argparse
import fnmatch
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from setup_lef import setup_lef_files


def lefdef_layers(lyt):
    """Return the layer and datatype of each name in a KLayout technology file's LEF/DEF map."""
    root = ElementTree.parse(lyt).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None or lefdef.find("layer-map") is None:
        sys.exit(f"GDS merge: {lyt} has no LEF/DEF layer map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.find("layer-map").text)
    if not entries:
        sys.exit(f"GDS merge: no layer entries in the layer map of {lyt}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def block_macros(lef_files):
    """Return the names of the LEF macros of class BLOCK."""
    names = []
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    names.append(macro)
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Stream the final DEF to GDS with the kit's cell layouts and the technology's layer map.")
    parser.add_argument("--setup", default="build/tech/setup.tcl", help="technology setup that names the LEF files")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    design_top = os.environ.get("DESIGN_TOP", "bathinda_dma")
    parser.add_argument("--out", default=f"build/gds/{design_top}.gds")
    parser.add_argument("--gds", action="append", help="cell GDS; default every GDS of the kit's platform")
    parser.add_argument("--lyt", help="KLayout technology file; default the platform's")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of cells that may stay empty; default the LEF's BLOCK macros")
    arguments = parser.parse_args()

    # Find the kit's files from the setup
    lef_files = [os.path.abspath(path) for path in setup_lef_files(arguments.setup)]
    if not lef_files:
        sys.exit(f"GDS merge: {arguments.setup} reads no LEF")
    platform = os.path.dirname(os.path.dirname(lef_files[0]))
    gds_files = arguments.gds or sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    lyt = arguments.lyt or sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))[0]
    black_boxes = arguments.black_box or block_macros(lef_files)
    for path in lef_files + gds_files + [lyt, arguments.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"GDS merge: {path} is missing")
    print(f"GDS merge: {len(lef_files)} LEF files, {len(gds_files)} cell GDS files, layers from {lyt}")

    # Read the DEF with the cells' own layouts
    # The layer map is the technology file's. The LEF files are given with
    # absolute paths, because the technology file's relative ones count from
    # the DEF's folder and lose the vias.
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = lefdef_layers(lyt)
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"GDS merge: read {arguments.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Check that only the black boxes are empty
    # The register files ship no layout, so sign-off takes them as black
    # boxes by their LEF; their cells stay empty here.
    empty = []
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    print(f"GDS merge: {len(empty)} empty black boxes: {', '.join(sorted(set(empty)))}", flush=True)
    if missing:
        sys.exit(f"GDS merge: {len(missing)} cells have no layout, such as {sorted(missing)[0]}")

    # Check that the wires and vias came through
    # DEF vias become cells of their own under the top cell.
    for name in ("M2", "M4", "M7", "V1", "V4", "V6"):
        layer = layout.find_layer(*layers[name])
        if layer is None or top.begin_shapes_rec(layer).at_end():
            sys.exit(f"GDS merge: the layout has no {name} shapes")

    # Write the GDS without a time stamp, so that a rebuild is identical
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"GDS merge: wrote {arguments.out}")


if __name__ == "__main__":
    main()

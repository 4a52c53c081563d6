import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
KIT_MAP = PDK / "libs.tech/klayout/tech/sky130A.map"
CELL_GDS = PDK / "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
SRAM_GDS = PDK / "libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"

# Metal fill goes to the kit's fill layers (datatype 28 of each metal's mask layer), which the kit's
# LEF/DEF map leaves out.
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28)}


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, KIT_MAP, CELL_GDS, SRAM_GDS]:
        if not Path(path).is_file():
            sys.exit(f"stream_gds: {path} not found")

    # LAYER MAP
    # A run-time copy of the kit's map, next to the output, with the fill layers added.
    out = Path(args.out).resolve()
    layer_map = out.parent / "gds_layers.map"
    lines = [KIT_MAP.read_text().rstrip("\n")]
    lines += [f"{metal} FILL {number} {datatype}" for metal, (number, datatype) in FILL_LAYERS.items()]
    layer_map.write_text("\n".join(lines) + "\n")

    # READ
    # LEF paths are absolute and no LEF is picked up beside the DEF, so every via and pin of the database
    # comes through. Cell and SRAM layouts replace the LEF views, also for the SRAM, whose LEF has no FOREIGN.
    macros = []
    for path in (CELL_GDS, SRAM_GDS):
        layout = kdb.Layout()
        layout.read(str(path))
        macros.append(layout)
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map)
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = macros
    config.macro_resolution_mode = 2
    config.produce_fills = True
    layout = kdb.Layout()
    layout.read(str(Path(args.def_file).resolve()), options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in the DEF")

    # FILL INTO THE TOP CELL
    # The reader puts DEF fill in a cell of its own, which the database does not have.
    fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")]
    for instance in list(top.each_inst()):
        if instance.cell_index in fill_cells:
            instance.flatten()
    for index in fill_cells:
        layout.delete_cell(index)

    # CHECKS
    errors = 0
    macro_boxes = kdb.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sky130_sram_"):
            macro_boxes.insert(instance.bbox())
    for metal, layer in FILL_LAYERS.items():
        inside = kdb.Region(top.shapes(layout.layer(*layer))) & macro_boxes
        if not inside.is_empty():
            print(f"stream_gds: {inside.count()} {metal} fill shapes over an SRAM")
            errors += 1
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            print(f"stream_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"stream_gds: cell {cell.name} is not placed")
            errors += 1
    via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    labels = layout.layer(69, 5), layout.layer(70, 5)
    pin_labels = sum(top.shapes(index).size() for index in labels)
    fill = sum(top.shapes(layout.layer(*layer)).size() for layer in FILL_LAYERS.values())
    print(f"stream_gds: {top.child_instances()} instances, {via_cells} via cells, {pin_labels} pin labels, {fill} fill shapes")
    if not via_cells or not pin_labels:
        print("stream_gds: vias or pin labels are missing")
        errors += 1
    if errors:
        sys.exit(1)

    layout.write(str(out))


if __name__ == "__main__":
    main()

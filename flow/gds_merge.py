"""Merge the routed DEF with the cell and SRAM layouts into one GDS."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

PIN_METALS = ("met1", "met2", "met3", "met4", "met5")
CUT_LAYERS = ("mcon", "via", "via2", "via3", "via4")


def fail(message):
    sys.stdout.flush()
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay as LEF abstracts")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


# Layer numbers by purpose name, taken from the technology's LEF/DEF layer map
def layer_numbers(lefdef):
    numbers = {}
    for name, layer, datatype in re.findall(r"([\w.]+)\s*:\s*(\d+)/(\d+)", lefdef.layer_map.to_string()):
        numbers.setdefault(name, (int(layer), int(datatype)))
    return numbers


def lef_via_names(tech_lef):
    with open(tech_lef) as lef:
        return set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.MULTILINE))


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    for path in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # LEF files are given explicitly. The technology's own list counts from the DEF's
    # folder, and a DEF read without its LEF vias loses them with only a warning.
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False

    # Placement blockages and regions have no layer in the map and would land on made-up numbers
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    if lefdef.map_file:
        lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), lefdef.map_file)
        print(f"layer map file: {lefdef.map_file}")
    numbers = layer_numbers(lefdef)
    for purpose in [f"{metal}.{kind}" for metal in PIN_METALS for kind in ("pin", "drawing")] + \
            [f"{cut}.drawing" for cut in CUT_LAYERS]:
        if purpose not in numbers:
            fail(f"layer {purpose} is not in the layer map of {arguments.tech}")

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"top cell {arguments.top} not found in {arguments.def_file}")
    print(f"DEF read: {layout.cells()} cells, {time.monotonic() - start:.1f} s")

    # Replace the LEF abstracts
    # Every cell placed in the DEF is emptied and marked as a ghost cell, so the layout
    # reads fill it. Cells already present are skipped, because the SRAM layouts share
    # identical bit cells that would otherwise be drawn twice.
    via_prefix = lefdef.via_cellname_prefix
    library_cells = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.name.startswith(via_prefix):
            cell.clear()
            cell.ghost_cell = True
            library_cells.append(cell.name)

    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.gds:
        layout.read(path, merge_options)

    # Layout cells that the DEF does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Cells left without layout
    missing = []
    for index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(index)
        if (cell.is_empty() or cell.is_ghost_cell()) and cell.name not in arguments.allow_empty:
            missing.append(cell.name)
    if missing:
        sys.stdout.flush()
        for name in sorted(missing):
            print(f"ERROR: cell {name} has no layout", file=sys.stderr)
        fail(f"{len(missing)} cell(s) have no layout after the merge")
    merged = sum(1 for name in library_cells if name not in arguments.allow_empty)
    instances = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith(via_prefix))
    print(f"cells merged: {merged} masters for {instances} instances")

    # Pin shapes on the drawing datatype
    # KLayout's DRC deck takes metal from datatype 20 only, so pin shapes not already
    # covered by drawing are added there, in every cell.
    pin_shapes = 0
    for metal in PIN_METALS:
        pin_layer = layout.layer(*numbers[f"{metal}.pin"])
        drawing_layer = layout.layer(*numbers[f"{metal}.drawing"])
        for cell in layout.each_cell():
            pins = db.Region(cell.shapes(pin_layer))
            if pins.is_empty():
                continue
            uncovered = pins - db.Region(cell.shapes(drawing_layer))
            cell.shapes(drawing_layer).insert(uncovered)
            pin_shapes += uncovered.count()
    print(f"pin shapes copied to drawing: {pin_shapes}")

    # Signal vias
    # These come from the technology LEF, so a DEF read without it has none.
    lef_vias = lef_via_names(arguments.lef[0])
    cut_layers = [layout.layer(*numbers[f"{cut}.drawing"]) for cut in CUT_LAYERS]
    cuts_in_cell = {}
    signal_cuts = 0
    all_cuts = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith(via_prefix):
            continue
        if name not in cuts_in_cell:
            cuts_in_cell[name] = sum(instance.cell.shapes(layer).size() for layer in cut_layers)
        cuts = cuts_in_cell[name] * instance.size()
        all_cuts += cuts
        if name[len(via_prefix):] in lef_vias:
            signal_cuts += cuts
    print(f"via cuts: {signal_cuts} in signal vias, {all_cuts} in all vias of the DEF")
    if signal_cuts == 0:
        fail("no signal via in the layout: the DEF lost its LEF vias")

    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    save_options.gds2_max_vertex_count = 8000
    save_options.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output, save_options)
    size = os.path.getsize(arguments.output) / 2**20
    print(f"wrote {arguments.output}: {size:.1f} MiB, {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()

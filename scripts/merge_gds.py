#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : DEF and kit cell layouts merged into one GDS
# ============================================================================
"""Writes the GDS of a placed or routed DEF with the kit's cell layouts.

Usage: merge_gds.py DEF OUTPUT_GDS LEF [LEF ...] --gds LIBRARY_GDS [...]

The exit status is 1 when the DEF does not read, the top is empty, a cell
has no layout or a check of the result fails.
"""

import argparse
import hashlib
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# ============================================================================
# Settings
# ============================================================================

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
DEFAULT_MAP = os.path.join(SCRIPT_DIR, "..", "flow", "gds_layers.map")

# GDS layer of each routing layer: pin shapes on datatype 16 are copied to
# drawing (20) and their labels to the label datatype (5)
ROUTING_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
LABEL_DATATYPE = 5

# Cell outline in the kit's layouts: the place-and-route boundary, or the
# standard-cell area marker where a cell has none
OUTLINE_LAYERS = [(235, 4), (81, 4)]

# DEF purposes left out of the layer map: routing and placement blockages
# only steer the tools and are no mask shapes
IGNORED_PURPOSES = {"BLK", "BLOCKAGE"}


class MergeError(Exception):
    pass


def fail(message):
    raise MergeError(message)


# ============================================================================
# Input files
# ============================================================================

def read_def_header(path):
    """Component count, pin names and design name of a DEF, read as text."""
    design = None
    components = None
    pins = []
    section = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                components = int(words[1])
            elif words[0] == "PINS":
                section = "PINS"
            elif words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                section = None
            elif section == "PINS" and words[0] == "-":
                pins.append(words[1].replace("\\", ""))
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
    if design is None:
        fail(f"{path}: no DESIGN statement, not a DEF")
    return design, components or 0, pins


def read_lef_sizes(paths):
    """Origin and size of every LEF macro, in microns."""
    sizes = {}
    for path in paths:
        macro = None
        origin = (0.0, 0.0)
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    origin = (0.0, 0.0)
                elif macro and words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (origin, (float(words[1]), float(words[3])))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes


# ============================================================================
# Layout helpers
# ============================================================================

def read_captured(layout, path, options):
    """Reads a file into a layout, returning what the reader printed and its error."""
    # The reader prints its warnings on standard output
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as capture:
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        error = None
        try:
            layout.read(path, options)
        except RuntimeError as exception:
            error = str(exception)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        capture.seek(0)
        return capture.read(), error


def cell_digest(layout, cell):
    """Hash of a cell's own shapes and instances, for cells in two libraries."""
    items = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items.append(f"{info.layer}/{info.datatype} {shape}")
    for instance in cell.each_inst():
        items.append(f"{layout.cell(instance.cell_index).name} {instance.cell_inst}")
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


def cell_outline(layout, cell):
    for layer, datatype in OUTLINE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            return db.Region(cell.shapes(index)).bbox()
    return None


# ============================================================================
# Merge
# ============================================================================

def merge(arguments):
    start = time.time()

    # Inputs present
    inputs = [arguments.def_file, arguments.map] + arguments.lef + arguments.gds
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input: " + ", ".join(missing))
    if not arguments.gds:
        fail("no cell layouts given (--gds)")

    design, component_count, pin_names = read_def_header(arguments.def_file)
    if design != arguments.top:
        fail(f"DEF design is {design}, expected {arguments.top}")
    if component_count == 0:
        fail("DEF has no components, so the top would be empty")
    lef_sizes = read_lef_sizes(arguments.lef)

    # ------------------------------------------------------------------------
    # DEF with the LEFs
    # ------------------------------------------------------------------------

    # Macros are read as empty cells under their own names (resolution mode
    # 2), so the kit's layouts fill them and no LEF abstract is left behind.
    via_prefix = f"{arguments.top}_via_"
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(arguments.map)
    config.read_all_layers = False
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.via_cellname_prefix = via_prefix
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    messages, error = read_captured(layout, os.path.abspath(arguments.def_file), options)
    sys.stderr.write(messages)
    if error:
        fail(f"DEF does not read: {error}")

    # Every other warning of the reader stops the merge, since each one
    # stands for something of the DEF that the GDS does not hold
    faults = []
    for line in messages.splitlines():
        if not line.startswith("Warning"):
            continue
        match = re.search(r"No mapping for (?:layer '[^']*', )?purpose '([^']*)'", line)
        if match is None or match.group(1) not in IGNORED_PURPOSES:
            faults.append(re.sub(r"^Warning:\s*", "", line))
    if faults:
        fail(f"{len(faults)} reader warnings on the DEF, first: " + "; ".join(faults[:5]))

    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no top cell {arguments.top} in the DEF")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail("top cells other than the design: " + ", ".join(tops))
    if top.child_instances() == 0 or top.bbox().empty():
        fail(f"top cell {arguments.top} is empty")

    masters = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    strays = [cell.name for cell in layout.each_cell()
              if not cell.is_ghost_cell() and cell.name != arguments.top
              and not cell.name.startswith(via_prefix)]
    if strays:
        fail("cells that are neither masters nor vias: " + ", ".join(strays))

    # ------------------------------------------------------------------------
    # Kit layouts
    # ------------------------------------------------------------------------

    libraries = {}
    owners = {}
    for path in arguments.gds:
        libraries[path] = db.Layout()
        libraries[path].read(path)
        for cell in libraries[path].each_cell():
            owners.setdefault(cell.name, []).append(path)

    # A cell drawn in two files, such as an SRAM bit cell, is taken from the
    # first only, so both must hold the same layout of it.
    clashes = []
    for name, paths in sorted(owners.items()):
        if len(paths) == 1:
            continue
        digests = {cell_digest(libraries[path], libraries[path].cell(name)) for path in paths}
        if len(digests) > 1:
            clashes.append(name)
    if clashes:
        fail("cells drawn differently in two layout files: " + ", ".join(clashes))

    no_layout = [name for name in masters if name not in owners]
    if no_layout:
        fail(f"{len(no_layout)} cells without a GDS layout: " + ", ".join(no_layout))

    # Ghost cells take the layout of the same name. A cell that is already
    # drawn keeps its first layout, so a shared cell is never doubled.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in arguments.gds:
        layout.read(path, gds_options)

    # ------------------------------------------------------------------------
    # Checks of the merged cells
    # ------------------------------------------------------------------------

    empty = [name for name in masters if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty()]
    if empty:
        fail("cells still without a layout after the merge: " + ", ".join(empty))

    # Placement follows the LEF outline, so every layout must fill exactly it
    dbu = layout.dbu
    outline_faults = []
    for name in masters:
        if name not in lef_sizes:
            outline_faults.append(f"{name} (no LEF size)")
            continue
        (origin_x, origin_y), (width, height) = lef_sizes[name]
        expected = db.Box(round(-origin_x / dbu), round(-origin_y / dbu),
                          round((width - origin_x) / dbu), round((height - origin_y) / dbu))
        outline = cell_outline(layout, layout.cell(name))
        if outline is None:
            outline_faults.append(f"{name} (no outline layer)")
        elif outline != expected:
            outline_faults.append(f"{name} (GDS {outline}, LEF {expected})")
    if outline_faults:
        fail("layouts that do not match their LEF outline: " + ", ".join(outline_faults))

    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(via_prefix)}
    instance_count = sum(1 for instance in top.each_inst() if instance.cell_index not in via_cells)
    if instance_count != component_count:
        fail(f"{instance_count} cell instances in the top, {component_count} components in the DEF")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    # The DEF reader puts pins on datatype 16 alone. The DRC deck reads metal
    # on 20 only, so without a copy there a wire would seem to stop short of
    # its pin.
    labels = set()
    pin_shapes = 0
    for layer in ROUTING_LAYERS.values():
        pin_index = layout.find_layer(layer, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(layer, DRAWING_DATATYPE)
        label_index = layout.layer(layer, LABEL_DATATYPE)
        for shape in top.shapes(pin_index).each():
            if shape.is_text():
                labels.add(shape.text_string)
                top.shapes(label_index).insert(shape)
            else:
                top.shapes(drawing_index).insert(shape)
                pin_shapes += 1
    unlabelled = sorted(set(pin_names) - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} DEF pins without a label: " + ", ".join(unlabelled[:20]))

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_libname = arguments.top
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())

    output = os.path.abspath(arguments.output)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    partial = output + ".partial"
    layout.write(partial, save)
    os.replace(partial, output)

    print(f"merge_gds: {arguments.top} written to {arguments.output}")
    print(f"  instances      {instance_count}")
    print(f"  masters        {len(masters)}")
    print(f"  via cells      {len(via_cells)}")
    print(f"  pins           {len(pin_names)} ({pin_shapes} shapes copied to datatype {DRAWING_DATATYPE})")
    print(f"  size           {os.path.getsize(output) / 1e6:.1f} MB")
    print(f"  runtime        {time.time() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Merge a DEF with the GDS layouts of its cells.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="OUTPUT_GDS")
    parser.add_argument("lef", metavar="LEF", nargs="+", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, once a file")
    parser.add_argument("--map", default=DEFAULT_MAP, help="LEF/DEF layer map")
    parser.add_argument("--top", default="danburite_rxb")
    arguments = parser.parse_args()
    try:
        merge(arguments)
    except (MergeError, RuntimeError, OSError) as error:
        print(f"merge_gds: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

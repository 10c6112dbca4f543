#!/usr/bin/env python3
"""Seal ring, fill and GDS of the finished chip."""

import argparse
import json
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_image import lef_files_for, tcl_list  # noqa: E402

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
FILL_DATATYPE = 22

# Front-end fill
# Squares of Activ with two bars of GatPoly across each, all on one 5 um
# grid and only outside the cells. Each bar overhangs its square by 0.19 um
# on both ends (GFil.j asks for 0.18 where the two overlap) and lies inside
# it in y, and bars keep 0.82 um apart across the grid and 0.8 um within a
# square (GFil.c: 0.8). In r09 the two layers stood on grids of their own,
# 0.4 um apart in x, and the kit's deck found 97,904 GFil.c and 206,460
# GFil.j markers. Entries: name, layer, size, step, offset.
FRONT_END_FILL = [
    ("Activ", 1, (3.8, 3.8), (5.0, 5.0), (0.0, 0.0)),
    ("GatPoly", 5, (4.18, 1.4), (5.0, 5.0), (-0.19, 0.1)),
    ("GatPoly", 5, (4.18, 1.4), (5.0, 5.0), (-0.19, 2.3)),
]
FRONT_END_SPACE = 1.5

# Metal fill
# Sizes and spaces come from the platform's fill.json. A second, smaller
# square fills the strips between the rails, where the first pattern does
# not fit.
SMALL_METAL = (1.6, 0.6)
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_METAL_SPACE = 5.0

# Metal1 and Metal2 carry the cell pins and most short wires, and with the
# platform's spaces they stayed under the 35% global minimum. Their fill
# keeps 0.6 um (Metal1) and 0.45 um (Metal2) to drawn metal and to other
# fill (MFil.c asks for 0.42 um, MFil.b for 0.42 um), Metal3's 0.6 um.
CLOSE_FILL_SPACE = {"Metal1": 0.6, "Metal2": 0.45, "Metal3": 0.6}

# Metal2 and Metal3 also take 1 um squares where nothing larger fits. In
# r09 the 800 um window over the logic beside the mask cluster's eastern
# banks held 22.4% Metal2 and 23.1% Metal3, under the 25% of M2Fil.h and
# M3Fil.h, because the banks' own metal counts little there. With 0.6 um
# spaces on Metal2 that window held 24.1%, with 0.45 um 26.1% (Metal3
# 27.8%), measured on the r10 layout.
TINY_METAL = (1.0, 0.45)
TINY_FILL_LAYERS = ("Metal2", "Metal3")

# Exclusion layers
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
NO_FILL_DATATYPE = 23


def log(message):
    print(f"finish: {message}", flush=True)


def gds_files_for(setup):
    files = [
        os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(KIT, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
        os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "gds", "bondpad_70x70.gds"),
    ]
    for master in tcl_list(setup, "sram_masters"):
        files.append(os.path.join(KIT, "libs.ref", "sg13g2_sram", "gds", master + ".gds"))
    return files


def read_def(def_file, platform, lef_files, gds_files):
    # Give the LEF files by full path, because the technology file's own
    # paths count from the DEF's folder and vias go missing without them.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def check_masters(layout, top):
    empty = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.bbox().empty()})
    if empty:
        raise SystemExit(f"finish: cells without layout: {' '.join(empty)}")
    log(f"{len(list(top.each_child_cell()))} masters, all with layout")


def add_seal_ring(layout, top, out_dir):
    # Run the kit's generator over the whole die
    die = top.dbbox()
    path = os.path.abspath(os.path.join(out_dir, "sealring.gds"))
    environment = dict(os.environ, PDK="ihp-sg13g2",
                       KLAYOUT_PATH=os.path.join(KIT, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r",
               os.path.join(KIT, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
               "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}",
               "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
               "-rd", f"output={path}"]
    subprocess.run(command, check=True, env=environment)

    # Place its cell in the top cell
    layout.read(path)
    seal = layout.cell("sealring")
    wrapper = layout.cell("sealring_top")
    if seal is None or wrapper is None:
        raise SystemExit("finish: the seal ring generator wrote no sealring cell")
    for inst in wrapper.each_inst():
        top.insert(inst.cell_inst)
    layout.delete_cell(wrapper.cell_index())
    log(f"seal ring {die.width():.1f} x {die.height():.1f} um")


def flat_region(layout, top, spec):
    index = layout.find_layer(*spec)
    region = db.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


def instance_boxes(top, names=None):
    region = db.Region()
    for inst in top.each_inst():
        if inst.cell.name == "sealring":
            continue
        if names is None or inst.cell.name.startswith(names):
            region.insert(inst.bbox())
    return region


def micron(value, layout):
    return int(round(value / layout.dbu))


# Fill in tiles
# Each worker process takes tiles of the chip and returns its fill boxes.
# The layout is shared with the workers by fork, so it is read only once.
TILE_SIZE = 250.0
WORKER = {}


def tile_keepout(box, sources):
    layout = WORKER["layout"]
    top = WORKER["top"]
    keepout = db.Region()
    keepout.merged_semantics = False
    for kind, key, space in sources:
        part = db.Region()
        part.merged_semantics = False
        if kind == "layer":
            index = layout.find_layer(*key)
            if index is None:
                continue
            part.insert(top.begin_shapes_rec_overlapping(index, box))
        else:
            for inst in top.each_overlapping_inst(box):
                name = inst.cell.name
                if name != "sealring" and (key is None or name.startswith(key)):
                    part.insert(inst.bbox())
        keepout += part.sized(micron(space, layout)) if space > 0 else part
    return keepout


def fill_tile(task):
    """Fill boxes of one tile, one list per pattern in order."""
    box, patterns, sources = task
    layout = WORKER["layout"]
    inner = WORKER["inner"]
    margin = micron(12.0, layout)
    keepout = tile_keepout(box.enlarged(margin, margin), sources)
    results = []
    for pattern in patterns:
        width, height, step_x, step_y, space = pattern[:5]
        offset_x, offset_y = pattern[5] if len(pattern) > 5 else (0.0, 0.0)
        width, height = micron(width, layout), micron(height, layout)
        step_x, step_y = micron(step_x, layout), micron(step_y, layout)
        offset_x, offset_y = micron(offset_x, layout), micron(offset_y, layout)
        # Candidates whose grid point lies in the tile, on a global grid,
        # each shifted by the pattern's offset from its grid point
        candidates = db.Region()
        candidates.merged_semantics = False
        x_start = -(-box.left // step_x) * step_x
        y = -(-box.bottom // step_y) * step_y
        while y < box.top:
            x = x_start
            while x < box.right:
                candidates.insert(db.Box(x + offset_x, y + offset_y, x + offset_x + width, y + offset_y + height))
                x += step_x
            y += step_y
        chosen = candidates.inside(inner).not_interacting(keepout)
        results.append([(shape.left, shape.bottom, shape.right, shape.top)
                        for shape in (polygon.bbox() for polygon in chosen.each())])
        if space > 0:
            grown = chosen.sized(micron(space, layout))
            grown.merged_semantics = False
            keepout += grown
    return results


def fill_tiled(layout, top, inner, patterns, sources, workers):
    """Fill the inner box with the patterns in order, each avoiding the last."""
    WORKER.update(layout=layout, top=top, inner=inner)
    bounds = inner.bbox()
    step = micron(TILE_SIZE, layout)
    tasks = []
    for y in range(bounds.bottom, bounds.top, step):
        for x in range(bounds.left, bounds.right, step):
            tasks.append((db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top)),
                          patterns, sources))
    if workers > 1:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            results = pool.map(fill_tile, tasks, chunksize=1)
    else:
        results = [fill_tile(task) for task in tasks]
    boxes = [[] for _ in patterns]
    for result in results:
        for index, part in enumerate(result):
            boxes[index].extend(part)
    return boxes


def insert_boxes(top, index, boxes):
    shapes = top.shapes(index)
    for left, bottom, right, upper in boxes:
        shapes.insert(db.Box(left, bottom, right, upper))
    return len(boxes)


def fill_front_end(layout, top, inner, workers):
    # Keep away from every cell, the seal ring and marked areas
    sources = [
        ("cells", None, FRONT_END_SPACE),
        ("layer", TRANS, FRONT_END_SPACE),
        ("layer", (1, NO_FILL_DATATYPE), FRONT_END_SPACE),
        ("layer", (5, NO_FILL_DATATYPE), FRONT_END_SPACE),
    ]
    for name, gds_layer, (width, height), (step_x, step_y), offset in FRONT_END_FILL:
        boxes = fill_tiled(layout, top, inner, [(width, height, step_x, step_y, 0.0, offset)], sources, workers)
        count = insert_boxes(top, layout.layer(gds_layer, FILL_DATATYPE), boxes[0])
        log(f"{name}: {count} fill shapes")


def fill_metal(layout, top, inner, name, rule, gds_layer, blocked, workers):
    is_top_metal = name.startswith("TopMetal")
    space_to_drawn = max(rule["space_to_non_fill"], TOP_METAL_SPACE if is_top_metal else 0.0)
    space_to_drawn = CLOSE_FILL_SPACE.get(name, space_to_drawn)
    sources = [
        ("layer", (gds_layer, 0), space_to_drawn),
        ("layer", (gds_layer, 2), space_to_drawn),
        ("layer", (gds_layer, NO_FILL_DATATYPE), 0.0),
        ("layer", NO_METAL_FILL, 0.0),
        ("layer", TRANS, 1.0),
    ] + [("cells", prefix, 1.0) for prefix in blocked]

    # Fill with the platform's pattern
    width = rule["width"][0]
    height = rule["height"][0]
    space = CLOSE_FILL_SPACE.get(name, rule["space_to_fill"])
    index = layout.layer(gds_layer, FILL_DATATYPE)
    boxes = fill_tiled(layout, top, inner, [(width, height, width + space, height + space, 0.0)],
                       sources, workers)
    count = insert_boxes(top, index, boxes[0])

    # Fill the rest with small squares
    # The first fill is in the layout by now, so squares in one tile keep
    # their space to shapes of the next.
    if not is_top_metal:
        size, small_space = SMALL_METAL
        sources.append(("layer", (gds_layer, FILL_DATATYPE), space))
        boxes = fill_tiled(layout, top, inner, [(size, size, size + small_space, size + small_space, 0.0)],
                           sources, workers)
        count += insert_boxes(top, index, boxes[0])
    if name in TINY_FILL_LAYERS:
        size, tiny_space = TINY_METAL
        boxes = fill_tiled(layout, top, inner, [(size, size, size + tiny_space, size + tiny_space, 0.0)],
                           sources, workers)
        count += insert_boxes(top, index, boxes[0])
    log(f"{name}: {count} fill shapes")


DENSITY_LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                  ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]


def density_tile(box):
    layout = WORKER["layout"]
    top = WORKER["top"]
    areas = []
    for _, gds_layer in DENSITY_LAYERS:
        region = db.Region()
        for datatype in (0, FILL_DATATYPE):
            index = layout.find_layer(gds_layer, datatype)
            if index is not None:
                region.insert(top.begin_shapes_rec_overlapping(index, box))
        areas.append((region & db.Region(box)).area())
    return areas


def report_density(layout, top, report, workers):
    WORKER.update(layout=layout, top=top)
    die = top.bbox()
    step = micron(TILE_SIZE, layout)
    boxes = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
    if workers > 1:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            results = pool.map(density_tile, boxes, chunksize=1)
    else:
        results = [density_tile(box) for box in boxes]
    lines = ["Global density over the die, drawn and fill"]
    for index, (name, _) in enumerate(DENSITY_LAYERS):
        total = sum(result[index] for result in results)
        lines.append(f"{name:10s} {100.0 * total / die.area():6.2f} %")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        log(line)


def draw_picture(layout, top, png, size):
    # Routing layers over the cell outlines
    styles = [
        ("cells", None, 0xD8D8D8, 0xA0A0A0),
        ("Metal2", (10, 0), 0x3A6FD9, 0x3A6FD9),
        ("Metal3", (30, 0), 0x4C9A5A, 0x4C9A5A),
        ("Metal4", (50, 0), 0xD9A23A, 0xD9A23A),
        ("Metal5", (67, 0), 0xC0504D, 0xC0504D),
        ("TopMetal1", (126, 0), 0x8E5EA2, 0x8E5EA2),
        ("TopMetal2", (134, 0), 0x5A5A5A, 0x5A5A5A),
    ]
    picture = db.Layout()
    picture.dbu = layout.dbu
    picture_top = picture.create_cell(top.name)
    for index, (name, spec, _, _) in enumerate(styles):
        target = picture_top.shapes(picture.layer(index + 1, 0))
        if spec is None:
            target.insert(instance_boxes(top))
        else:
            source = layout.find_layer(*spec)
            if source is not None:
                target.insert(top.shapes(source))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, _, fill, frame) in enumerate(styles):
        properties = lay.LayerProperties()
        properties.source = f"{index + 1}/0"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if name == "cells" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, size, size)
    log(f"wrote {png}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--picture-size", type=int, default=1000)
    args = parser.parse_args()
    start = time.time()
    # Workers: the caller's thread count, else the setup's
    # With one worker the metal fill took 7 to 8 minutes a layer (r09).
    workers = os.environ.get("THREAD_COUNT")
    if not workers:
        match = re.search(r"^set thread_count (\d+)", open(args.setup).read(), re.M)
        workers = match.group(1) if match else 1
    workers = int(workers)
    log(f"{workers} workers")

    # Read the routed chip with the cells' layouts
    platform, lef_files = lef_files_for(args.setup)
    layout = read_def(os.path.join(args.out_dir, "6_final.def"), platform, lef_files,
                      gds_files_for(args.setup))
    top = layout.top_cell()
    check_masters(layout, top)
    log(f"read {top.name} in {time.time() - start:.0f} s")

    # Draw the routed chip
    report_dir = os.path.join(args.out_dir, "reports")
    os.makedirs(report_dir, exist_ok=True)
    draw_picture(layout, top, os.path.join(report_dir, "routed.png"), args.picture_size)

    # Add the seal ring
    add_seal_ring(layout, top, args.out_dir)
    seal = flat_region(layout, top, (39, 0))
    seal.merge()
    inner = seal.holes()
    if inner.is_empty():
        raise SystemExit("finish: the seal ring has no inner edge")
    inner.size(-micron(2.0, layout))

    # Fill the front end
    fill_front_end(layout, top, inner, workers)
    log(f"front-end fill done at {time.time() - start:.0f} s")

    # Fill the metals
    with open(os.path.join(platform, "fill.json")) as handle:
        rules = json.load(handle)["layers"]
    pad_ring = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
    for name in METAL_LAYERS:
        rule = rules[name]
        # SRAM arrays keep their own Metal1 to Metal4, and the pad ring every layer
        blocked = pad_ring + ("RM_IHPSG13",) if name in ("Metal1", "Metal2", "Metal3", "Metal4") else pad_ring
        fill_metal(layout, top, inner, name, rule["non-opc"], rule["layer"], blocked, workers)
        log(f"{name} fill done at {time.time() - start:.0f} s")

    # Report the density
    report_density(layout, top, os.path.join(report_dir, "density.txt"), workers)

    # Write the GDS
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    path = os.path.join(args.out_dir, "6_final.gds")
    layout.write(path, options)
    log(f"wrote {path} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()

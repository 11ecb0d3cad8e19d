#!/usr/bin/env python3
# GDS finishing: seal ring and density fill

import argparse
import math
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as db

# Fill layers
ACTIV = (1, 22)
GATPOLY = (5, 22)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
METAL_ORDER = list(METALS)

ROW_HEIGHT = 3.78
RAIL_HALF = 0.22

# Metal fill passes: box (width, height), pitch and the box's offset in its pitch
# cell. Spacing is the clearance to drawn metal and to block outlines, and each
# later pass fills what the earlier ones left. Metal2 to Metal4 keep 0.5 um (the
# rule is 0.42) and take a third pass of 1 um squares: at 1 um and two passes the
# routed layout left Metal2 at 34.7% overall and three windows over the west strip
# below 25%, and at 0.6 um the third pass left the window at (400, 1600) at 24.96%.
# Metal1 is filled between the cell rails, so its grid follows the rows.
FILL = {
    "Metal1": {"spacing": 1.0, "rows": True,
               "passes": [((4.4, 1.34), (5.0, ROW_HEIGHT), (0.3, RAIL_HALF + 1.0))]},
    "Metal2": {"spacing": 0.5,
               "passes": [((5.0, 2.0), (6.0, 2.8), (0.5, 0.4)),
                          ((2.0, 1.0), (3.0, 1.4), (0.5, 0.2)),
                          ((1.0, 1.0), (1.6, 1.6), (0.3, 0.3))]},
    "Metal3": {"spacing": 0.5,
               "passes": [((2.0, 5.0), (3.2, 6.2), (0.6, 0.6)),
                          ((1.0, 2.0), (1.6, 3.1), (0.3, 0.6)),
                          ((1.0, 1.0), (1.6, 1.6), (0.3, 0.3))]},
    "Metal4": {"spacing": 0.5,
               "passes": [((5.0, 2.0), (6.2, 3.2), (0.6, 0.6)),
                          ((2.0, 1.0), (3.1, 1.6), (0.6, 0.3)),
                          ((1.0, 1.0), (1.6, 1.6), (0.3, 0.3))]},
    "Metal5": {"spacing": 1.0,
               "passes": [((2.0, 5.0), (3.2, 6.2), (0.6, 0.6)),
                          ((1.0, 2.0), (1.6, 3.1), (0.3, 0.6))]},
    "TopMetal1": {"spacing": 3.5,
                  "passes": [((10.0, 5.0), (13.05, 8.05), (1.5, 1.5))]},
    "TopMetal2": {"spacing": 3.5,
                  "passes": [((5.0, 10.0), (8.05, 13.05), (1.5, 1.5))]},
}

# Activ squares, each with a GatPoly box inside it
# GatPoly stays inside the square, so no Activ edge lies under it and the
# end-cap rule GFil.j has nothing to measure.
ACTIV_BOX = ((4.0, 4.0), (5.0, 5.0), (0.5, 0.5))
GATPOLY_INSET = (0.5, 0.8)

# Activ keeps the seal ring spacing of drawn Activ (Seal.b)
SEAL_MARGIN = {"front": 4.9, "metal": 2.0}
BLOCK_HEIGHT = 10.0
TILE = 200.0


def log(message):
    print(f"finish_gds: {message}", flush=True)


def um(value):
    return int(round(value * 1000))


# Build the kit's seal ring for the die and copy it flat into the top cell
def add_seal_ring(layout, top, die, work):
    pdk_root = os.environ["PDK_ROOT"]
    klayout_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    script = os.path.join(klayout_dir, "tech", "scripts", "sealring.py")
    seal_file = os.path.join(work, "sealring.gds")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_dir)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={die.width() * layout.dbu:.3f}",
               "-rd", f"height={die.height() * layout.dbu:.3f}",
               "-rd", f"output={seal_file}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(seal_file):
        sys.stderr.write(result.stdout + result.stderr)
        raise RuntimeError("the kit's sealring.py failed")

    seal = db.Layout()
    seal.read(seal_file)
    if abs(seal.dbu - layout.dbu) > 1e-9:
        raise RuntimeError("seal ring database unit differs from the design's")
    seal_top = seal.top_cell()
    shift = db.ICplxTrans(db.Trans(die.left, die.bottom))
    count = 0
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        target = top.shapes(layout.layer(info.layer, info.datatype))
        iterator = seal_top.begin_shapes_rec(index)
        while not iterator.at_end():
            target.insert(iterator.shape(), shift * iterator.trans())
            count += 1
            iterator.next()
    log(f"seal ring added, {count} shapes from {os.path.basename(script)}")

    ring = db.Region(seal_top.begin_shapes_rec(seal.layer(39, 0)))
    ring.transform(shift)
    return ring


# Collect cell outlines, and per metal the blocks that own that metal
# A block (macro, pad, bond pad) owns every metal up to the highest one it uses.
def outlines(layout, top):
    cells = db.Region()
    blocks = {name: db.Region() for name in METAL_ORDER}
    owners = {name: set() for name in METAL_ORDER}
    top_metal = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            continue
        box = instance.bbox()
        cells.insert(box)

        # Judge blocks by the cell, not the instance, since pads and their fillers
        # are turned on the east and west sides
        if cell.bbox().height() * layout.dbu <= BLOCK_HEIGHT:
            continue
        index = cell.cell_index()
        if index not in top_metal:
            used = [name for name, number in METALS.items()
                    if not cell.bbox_per_layer(layout.layer(number, 0)).empty()]
            top_metal[index] = METAL_ORDER.index(used[-1]) if used else -1
        for position in range(top_metal[index] + 1):
            blocks[METAL_ORDER[position]].insert(box)
            owners[METAL_ORDER[position]].add(index)
    return cells, blocks, owners


# Find the row grid from the standard cells' boundaries
def row_origin(layout, top):
    boundary = layout.layer(189, 4)
    for instance in top.each_inst():
        box = instance.cell.bbox_per_layer(boundary).transformed(instance.trans)
        if not box.empty() and box.height() == um(ROW_HEIGHT):
            return box.bottom % um(ROW_HEIGHT)
    raise RuntimeError("no standard cell found to set the Metal1 fill rows")


# Compute the free room for one fill layer in tiles
def free_room(layout, top, frame, keepouts, tile_step, origin, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    step_x, step_y = tile_step
    tiles_x = max(1, int(round(TILE / step_x)))
    tiles_y = max(1, int(round(TILE / step_y)))
    # Align the tiles with the fill grid, so that no box crosses a tile edge
    tile_x, tile_y = tiles_x * step_x, tiles_y * step_y
    extent = frame.bbox()
    start_x = origin[0] * layout.dbu - tile_x * math.ceil((origin[0] - extent.left) * layout.dbu / tile_x)
    start_y = origin[1] * layout.dbu - tile_y * math.ceil((origin[1] - extent.bottom) * layout.dbu / tile_y)
    processor.tile_size(tile_x, tile_y)
    processor.tile_origin(start_x, start_y)
    processor.tiles(math.ceil((extent.right * layout.dbu - start_x) / tile_x),
                    math.ceil((extent.top * layout.dbu - start_y) / tile_y))
    border = max(size for _, size in keepouts) + 1.0
    processor.tile_border(border, border)
    processor.input("frame", frame)
    expression = []
    for position, (source, size) in enumerate(keepouts):
        name = f"keep{position}"
        if isinstance(source, (db.Region, db.RecursiveShapeIterator)):
            processor.input(name, source)
        else:
            processor.input(name, layout, top.cell_index(), layout.layer(*source))
        processor.var(f"size{position}", um(size))
        expression.append(f"{name}.sized(size{position})" if size > 0 else name)
    room = db.Region()
    processor.output("room", room)
    processor.queue(f"var keep = {' + '.join(expression)}; "
                    "_output(room, (frame & _tile) - keep)")
    processor.execute("fill room")
    return room


# Place fill boxes in the room, pass by pass, and return them flat
def place_fill(layout, room, fill_layer, passes, origin):
    fill = db.Region()
    scratch = layout.create_cell("FILL_SCRATCH")
    for (width, height), (pitch_x, pitch_y), (offset_x, offset_y) in passes:
        pattern = layout.create_cell("FILL_PATTERN")
        box = db.Box(0, 0, um(width), um(height))
        pattern.shapes(fill_layer).insert(box)
        remaining = db.Region()
        untouched = db.Region()
        scratch.fill_region(room, pattern.cell_index(), box,
                            db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                            db.Point(origin[0] + um(offset_x), origin[1] + um(offset_y)),
                            remaining, db.Vector(um(pitch_x - width), um(pitch_y - height)),
                            untouched)
        room = remaining + untouched
        scratch.flatten(False)
        fill += db.Region(scratch.shapes(fill_layer))
        scratch.clear()
        layout.delete_cell(pattern.cell_index())
    layout.delete_cell(scratch.cell_index())
    return fill


def main():
    parser = argparse.ArgumentParser(description="Add the seal ring and density fill to a GDS")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="nefyn_lsr")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--fill-space", type=float,
                        help="least space between fill boxes of one layer in um, for the kit's filler "
                             "rules (M2Fil.b and the like); a pass with a closer pitch is widened")
    arguments = parser.parse_args()
    start = time.time()

    # Read the streamed design
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        raise RuntimeError(f"no cell {arguments.top} in {arguments.input}")
    boundary = db.Region(top.shapes(layout.layer(189, 4)))
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    log(f"read {arguments.input}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um "
        f"({time.time() - start:.0f} s)")

    # Add the seal ring
    with tempfile.TemporaryDirectory() as work:
        ring = add_seal_ring(layout, top, die, work)
    inside = ring.holes()
    inside.merge()
    frames = {side: inside.sized(-um(margin)) for side, margin in SEAL_MARGIN.items()}

    # Collect the cell outlines and the row grid
    cells, blocks, owners = outlines(layout, top)
    rows_y = row_origin(layout, top)
    log(f"{cells.count()} cell outlines, rows at y = {rows_y * layout.dbu:.3f} um "
        f"({time.time() - start:.0f} s)")

    # Fill Activ and GatPoly outside every cell
    # Every cell's shapes lie within its outline, so only the top cell's own
    # front-end shapes are read.
    def own(number, datatype):
        return db.Region(top.shapes(layout.layer(number, datatype)))

    trans = (26, 0)
    no_metal_fill = (160, 0)
    front_keepouts = [(cells, 1.1)]
    for number, datatype, size in [(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (7, 21, 1.1),
                                   (14, 0, 1.1), (28, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1),
                                   (46, 21, 1.5), (26, 0, 1.1), (1, 23, 0), (5, 23, 0)]:
        shapes = own(number, datatype)
        if not shapes.is_empty():
            front_keepouts.append((shapes, size))
    room = free_room(layout, top, frames["front"], front_keepouts, ACTIV_BOX[1], (0, 0),
                     arguments.threads)
    activ_fill = place_fill(layout, room, layout.layer(*ACTIV), [ACTIV_BOX], (0, 0))
    inset_x, inset_y = GATPOLY_INSET
    gatpoly_fill = activ_fill.sized(-um(inset_x), -um(inset_y), 2)
    top.shapes(layout.layer(*ACTIV)).insert(activ_fill)
    top.shapes(layout.layer(*GATPOLY)).insert(gatpoly_fill)
    log(f"Activ fill {activ_fill.count()} boxes, {activ_fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2; "
        f"GatPoly fill {gatpoly_fill.count()} boxes, {gatpoly_fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2 "
        f"({time.time() - start:.0f} s)")

    # Fill each metal around its drawn shapes and the blocks that own it
    for name in METAL_ORDER:
        number = METALS[name]
        spec = FILL[name]
        spacing = spec["spacing"]
        trans_spacing = 4.9 if name.startswith("Top") else 1.0
        # Skip the shapes inside blocks, which their outlines already keep out
        drawn = top.begin_shapes_rec(layout.layer(number, 0))
        if owners[name]:
            drawn.unselect_cells(list(owners[name]))
        keepouts = [(drawn, spacing), (blocks[name], spacing), (trans, trans_spacing),
                    ((number, 23), 0), ((number, 24), spacing), (no_metal_fill, 0)]
        passes = spec["passes"]
        if arguments.fill_space is not None:
            passes = [(size, tuple(max(pitch, round(extent + arguments.fill_space, 3))
                                   for pitch, extent in zip(pitch, size)), offset)
                      for size, pitch, offset in passes]
        pitch = passes[0][1]
        origin = (0, rows_y) if spec.get("rows") else (0, 0)
        room = free_room(layout, top, frames["metal"], keepouts, pitch, origin, arguments.threads)
        fill = place_fill(layout, room, layout.layer(number, 22), passes, origin)
        top.shapes(layout.layer(number, 22)).insert(fill)
        log(f"{name} fill {fill.count()} boxes, {fill.area() * layout.dbu ** 2 / 1e6:.3f} mm2 "
            f"({time.time() - start:.0f} s)")

    # Write the finished GDS
    layout.write(arguments.output)
    log(f"wrote {arguments.output} ({time.time() - start:.0f} s)")
    log("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        log(f"error: {error}")
        log("FAIL")
        sys.exit(1)

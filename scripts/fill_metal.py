# -----------------------------------------------------------------------------
# fill_metal.py : dense Metal1 to Metal5 fill inside the core
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/fill_metal.py -rd def_file=FILE -rd macros="NAMES" -rd input=GDS -rd output=GDS
import re
import sys
import time
import pya

start = time.time()

# KLayout ends a script that raises SystemExit with a text quietly and with
# status 0, so a refusal prints its reason and exits with status 1.
def fail(message):
    print(f"fill_metal: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

# =============================================================================
# Rules
# =============================================================================
# Metal number and GDS layer, filler datatype 22, no-fill 23, slit 24
METALS        = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
TRANS         = (26, 0)
NO_METAL_FILL = (160, 0)

# The kit fills with a sparse pattern that drops to 1 um squares wherever a
# single wire crosses its 6 um cell, so the core windows stay near 20%. Its
# shapes inside the core are replaced by 2 um squares, and 1 um squares go
# into the gaps that are left. Wires are kept 0.45 um away (MnFil.c 0.42),
# which leaves room to move a square onto the 5 nm grid, and fill shapes at
# least 0.60 um apart (MnFil.b 0.42).
WIRE_SPACE    = 0.45
FILL_SPACE    = 0.60
TRANS_SPACE   = 1.00   # MnFil.d

# Square size and pitch. The 2 um squares keep a 2.8 um pitch, so open areas
# stay near 51%. Metal4 and Metal5 clear the 25% window minimum (MnFil.h) with
# them alone and get no 1 um squares, which keeps Metal5 well under the 60%
# global maximum (Mn.k).
SQUARES       = ((2.0, 2.8), (1.0, 1.6))
SMALL_SQUARES = [1, 2, 3]
GRID          = 0.005
UNDER_MACROS  = [5]

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

# =============================================================================
# Core area
# =============================================================================
# The bounding box of the placement rows is the core. The I/O ring and the
# seal ring lie outside it and keep the kit's fill.
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    fail("the DEF has no rows")
core = pya.Box()
for _, x, y, count, _, step_x, _ in rows:
    x, y = int(x) / units, int(y) / units
    width = int(count) * int(step_x) / units
    core += pya.DBox(x, y, x + width, y).to_itype(dbu)
# Row boxes carry no height, so the top row's height is taken from the row pitch.
row_ys = sorted(set(int(y) for _, _, y, _, _, _, _ in rows))
pitch_y = min(b - a for a, b in zip(row_ys, row_ys[1:]))
core = pya.Box(core.left, core.bottom, core.right, core.top + um(pitch_y / units))
print(f"fill_metal: core ({core.left * dbu:.2f}, {core.bottom * dbu:.2f}) ({core.right * dbu:.2f}, {core.top * dbu:.2f}) um")

# =============================================================================
# Macro outlines
# =============================================================================
macro_names = set(macros.split())
macro_boxes = pya.Region()
macro_cells = []
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        macro_cells.append(instance.cell_index)
        for transform in instance.cell_inst.each_cplx_trans():
            macro_boxes.insert(instance.cell.bbox().transformed(transform))
if macro_boxes.is_empty():
    fail("no SRAM macro found in the layout")
print(f"fill_metal: {macro_boxes.count()} macros")

# =============================================================================
# Kit fill inside the core
# =============================================================================
# Kit fill inside the core is removed. Arrays that cross the core edge are
# split, and only their squares outside the core are kept, because such
# arrays can run over the SRAMs next to the edge.
kit_fill_cells = set()
for number in METALS:
    for size in ("M", "S"):
        cell = layout.cell(f"Met{number}_{size}_FILL_CELL")
        if cell is not None:
            kit_fill_cells.add(cell.cell_index())
if not kit_fill_cells:
    fail("no kit metal fill cells, the kit's filler must run first")

# Deleting instances one at a time is quadratic in KLayout, so the top
# cell's instances are cleared and the kept ones inserted again.
kept = []
removed = 0
split = 0
for instance in top.each_inst():
    array = instance.cell_inst
    if instance.cell_index not in kit_fill_cells or not instance.bbox().overlaps(core):
        kept.append((array.dup(), instance.prop_id))
        continue
    removed += 1
    if core.contains(instance.bbox().p1) and core.contains(instance.bbox().p2):
        continue
    split += 1
    cell_box = layout.cell(instance.cell_index).bbox()
    for transform in array.each_cplx_trans():
        if not cell_box.transformed(transform).overlaps(core):
            kept.append((pya.CellInstArray(instance.cell_index, transform), instance.prop_id))
layout.start_changes()
top.clear_insts()
for array, prop_id in kept:
    if prop_id:
        top.insert(array, prop_id)
    else:
        top.insert(array)
layout.end_changes()
print(f"fill_metal: {removed} kit fill instances removed ({split} arrays split at the core edge), "
      f"{len(kept)} kept, {time.time() - start:.1f} s")

# =============================================================================
# Fill
# =============================================================================
# The core is filled in tiles, because Boolean operations over the whole core
# take minutes per layer. Squares stay half a fill space inside their own
# tile, so tiles never see each other's fill.
TILE          = 100.0
HALO          = 1.5

# The SRAMs' own Metal1 to Metal4 are covered by their outlines, so their
# bit cells are not flattened.
def flat(index, box, skip_macros):
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    if skip_macros:
        shapes.unselect_cells(macro_cells)
    return pya.Region(shapes) & pya.Region(box)

# KLayout's fill places each free polygon's pattern on its own origin, which
# fits far more squares between wires than one grid for the whole core. It
# can also put squares of neighbouring polygons closer than the fill space,
# or off the 5 nm grid. Such squares are moved down onto the grid, and of
# two that are too close the smaller one, or else the one further right, is
# dropped.
def on_grid(squares):
    if squares.grid_check(grid, grid).is_empty():
        return squares
    moved = pya.Region()
    moved.merged_semantics = False
    for polygon in squares.each():
        box = polygon.bbox()
        moved.insert(box.moved(-(box.left % grid), -(box.bottom % grid)))
    return moved

def too_close(a, b):
    return (max(a.left - b.right, b.left - a.right) < fill_space
            and max(a.bottom - b.top, b.bottom - a.top) < fill_space)

def separate(squares):
    grown = squares.extents(fill_space // 2 - 1)
    grown.merged_semantics = False
    crowded = squares.interacting(grown.merged().interacting(grown, 2))
    if crowded.is_empty():
        return squares, 0
    kept = squares.not_interacting(crowded)
    accepted = []
    for box in sorted((polygon.bbox() for polygon in crowded.each()),
                      key=lambda box: (-box.area(), box.left, box.bottom)):
        if not any(too_close(box, other) for other in accepted):
            accepted.append(box)
    for box in accepted:
        kept.insert(box)
    return kept, crowded.count() - len(accepted)

# The squares are placed in a layout of their own, because every change to
# the chip's layout would make the next query rebuild its trees.
scratch_layout = pya.Layout()
scratch_layout.dbu = dbu
scratch = scratch_layout.create_cell("scratch")
scratch_layer = scratch_layout.layer()
fill_cells = []
for size, pitch in SQUARES:
    cell = scratch_layout.create_cell(f"square_{size:g}")
    cell.shapes(scratch_layer).insert(pya.Box(0, 0, um(size), um(size)))
    fill_cells.append((cell, um(size), um(pitch)))

trans_layer = layout.find_layer(*TRANS)
no_metal_fill_layer = layout.find_layer(*NO_METAL_FILL)
fill_space = um(FILL_SPACE)
grid = um(GRID)
tile = um(TILE)
halo = um(HALO)
summary = []
for number, gds in METALS.items():
    layer_start = time.time()
    fill_layer = layout.layer(gds, 22)
    wire_layers = [layout.find_layer(gds, datatype) for datatype in (0, 2)]
    kit_fill_layer = layout.find_layer(gds, 22)
    no_fill_layers = [layout.find_layer(gds, datatype) for datatype in (23, 24)]
    skip = number not in UNDER_MACROS
    passes = fill_cells if number in SMALL_SQUARES else fill_cells[:1]
    placed_all = pya.Region()
    dropped = 0
    for left in range(core.left, core.right, tile):
        for bottom in range(core.bottom, core.top, tile):
            own = pya.Box(left, bottom, min(left + tile, core.right), min(bottom + tile, core.top))
            reach = own.enlarged(halo, halo)

            # Markers are widened by half a fill space, so that fill on the
            # two sides of a narrow marker stays apart.
            blocked = pya.Region()
            for index in wire_layers:
                blocked += flat(index, reach, skip).sized(um(WIRE_SPACE))
            blocked += flat(kit_fill_layer, reach, skip).sized(fill_space)
            for index in no_fill_layers:
                blocked += flat(index, reach, skip).sized(fill_space // 2)
            blocked += flat(trans_layer, reach, skip).sized(um(TRANS_SPACE))
            blocked += flat(no_metal_fill_layer, reach, skip).sized(fill_space // 2)
            if skip:
                blocked += (macro_boxes & pya.Region(reach)).sized(um(WIRE_SPACE))
            free = pya.Region(own.enlarged(-(fill_space // 2), -(fill_space // 2))) - blocked

            # Large squares first, then small ones in what they leave.
            for cell, size, pitch in passes:
                parts = pya.Region()
                unfilled = pya.Region()
                scratch.fill_region(free, cell.cell_index(), pya.Box(0, 0, size, size),
                                    pya.Vector(pitch, 0), pya.Vector(0, pitch), None,
                                    parts, pya.Vector(fill_space, fill_space), unfilled)
                free = parts + unfilled

            # A Region built on an iterator reads the layout lazily, so the
            # squares are copied before the scratch cell is cleared.
            squares = pya.Region()
            squares.merged_semantics = False
            squares.insert(scratch.begin_shapes_rec(scratch_layer))
            scratch.clear_insts()
            kept, count = separate(on_grid(squares))
            placed_all += kept
            dropped += count
    if placed_all.is_empty():
        fail(f"no Metal{number} fill placed")
    top.shapes(fill_layer).insert(placed_all)
    fill_area = placed_all.area() * dbu * dbu
    summary.append((number, fill_area, placed_all.count(), dropped, time.time() - layer_start))
    print(f"fill_metal: Metal{number} done, {time.time() - start:.1f} s", flush=True)

layout.write(output)

core_area = core.area() * dbu * dbu
for number, area, count, dropped, seconds in summary:
    print(f"fill_metal: Metal{number} filler in core {area:.0f} um2 ({100 * area / core_area:.2f}%), "
          f"{count} squares, {dropped} dropped for spacing, {seconds:.1f} s")
print(f"fill_metal: total {time.time() - start:.1f} s")

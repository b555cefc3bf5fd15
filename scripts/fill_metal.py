# -----------------------------------------------------------------------------
# fill_metal.py : dense Metal1 to Metal5 fill inside the core
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/fill_metal.py -rd def_file=FILE -rd macros="NAMES" -rd input=GDS -rd output=GDS
import re
import time
import pya

start = time.time()

# =============================================================================
# Rules
# =============================================================================
# Metal number and GDS layer, filler datatype 22, no-fill 23, slit 24
METALS        = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
TRANS         = (26, 0)
NO_METAL_FILL = (160, 0)

# The kit fills with a sparse pattern that drops to 1 um squares wherever a
# single wire crosses its 6 um cell, so the core windows stay near 20%. Its
# shapes inside the core are replaced by 2 um squares on two offset grids.
# The squares also meet the larger fill width and area of the kit's generator
# table, and keep 0.5 um from wires (MnFil.c 0.42).
WIRE_SPACE    = 0.50
FILL_SPACE    = 0.80
TRANS_SPACE   = 1.00   # MnFil.d
SQUARE        = 2.0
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
    raise SystemExit("fill_metal: the DEF has no rows")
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
    raise SystemExit("fill_metal: no SRAM macro found in the layout")
print(f"fill_metal: {macro_boxes.count()} macros")

# =============================================================================
# Kit fill inside the core
# =============================================================================
# Kit fill arrays that lie wholly inside the core are removed. Arrays that
# cross its edge stay and are kept clear of like any other fill.
kit_fill_cells = set()
for number in METALS:
    for size in ("M", "S"):
        cell = layout.cell(f"Met{number}_{size}_FILL_CELL")
        if cell is not None:
            kit_fill_cells.add(cell.cell_index())
if not kit_fill_cells:
    raise SystemExit("fill_metal: no kit metal fill cells, the kit's filler must run first")

# Deleting instances one at a time is quadratic in KLayout, so the top
# cell's instances are cleared and the kept ones inserted again.
kept = []
removed = 0
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell_index in kit_fill_cells and core.contains(box.p1) and core.contains(box.p2):
        removed += 1
    else:
        kept.append((instance.cell_inst.dup(), instance.prop_id))
layout.start_changes()
top.clear_insts()
for array, prop_id in kept:
    if prop_id:
        top.insert(array, prop_id)
    else:
        top.insert(array)
layout.end_changes()
print(f"fill_metal: {removed} kit fill instances removed, {len(kept)} kept, {time.time() - start:.1f} s")

# =============================================================================
# Fill
# =============================================================================
# The core is filled in tiles, because Boolean operations over the whole core
# take minutes per layer. A square belongs to the tile holding its lower left
# corner. Each tile is worked with a margin that holds every shape that can
# decide its squares, so a tile gives the same squares as the whole core.
TILE          = 100.0
HALO          = 5.0

# The SRAMs' own Metal1 to Metal4 are covered by their outlines, so their
# bit cells are not flattened.
def flat(index, box, skip_macros):
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    if skip_macros:
        shapes.unselect_cells(macro_cells)
    return pya.Region(shapes) & pya.Region(box)

def grid(box, offset, square, step):
    candidates = pya.Region()
    first_x = core.left + offset + max(0, -(-(box.left - core.left - offset) // step)) * step
    first_y = core.bottom + offset + max(0, -(-(box.bottom - core.bottom - offset) // step)) * step
    for x in range(first_x, min(box.right, core.right - square), step):
        for y in range(first_y, min(box.top, core.top - square), step):
            candidates.insert(pya.Box(x, y, x + square, y + square))
    return candidates

trans_layer = layout.find_layer(*TRANS)
no_metal_fill_layer = layout.find_layer(*NO_METAL_FILL)
square = um(SQUARE)
step = um(SQUARE + FILL_SPACE)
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
    placed_all = pya.Region()
    for left in range(core.left, core.right, tile):
        for bottom in range(core.bottom, core.top, tile):
            own = pya.Box(left, bottom, min(left + tile, core.right), min(bottom + tile, core.top))
            work = own.enlarged(halo, halo) & core
            reach = work.enlarged(halo, halo)

            blocked = pya.Region()
            for index in wire_layers:
                blocked += flat(index, reach, skip).sized(um(WIRE_SPACE))
            blocked += flat(kit_fill_layer, reach, skip).sized(um(FILL_SPACE))
            for index in no_fill_layers:
                blocked += flat(index, reach, skip)
            blocked += flat(trans_layer, reach, skip).sized(um(TRANS_SPACE))
            blocked += flat(no_metal_fill_layer, reach, skip)
            if skip:
                blocked += (macro_boxes & pya.Region(reach)).sized(um(WIRE_SPACE))
            free = pya.Region(work) - blocked

            # Two square grids, the second offset by half a pitch, fill what
            # the first leaves between wires.
            placed = pya.Region()
            for offset in (0, step // 2):
                candidates = grid(work, offset, square, step).inside(free)
                placed += candidates.not_interacting(placed.sized(um(FILL_SPACE) - 1))
            for polygon in placed.each():
                corner = polygon.bbox().p1
                if own.left <= corner.x < own.right and own.bottom <= corner.y < own.top:
                    placed_all.insert(polygon)
    if placed_all.is_empty():
        raise SystemExit(f"fill_metal: no Metal{number} fill placed")
    top.shapes(fill_layer).insert(placed_all)
    fill_area = placed_all.area() * dbu * dbu
    summary.append((number, fill_area, time.time() - layer_start))
    print(f"fill_metal: Metal{number} done, {time.time() - start:.1f} s", flush=True)

layout.write(output)

core_area = core.area() * dbu * dbu
for number, area, seconds in summary:
    print(f"fill_metal: Metal{number} filler in core {area:.0f} um2 ({100 * area / core_area:.2f}%), {seconds:.1f} s")
print(f"fill_metal: total {time.time() - start:.1f} s")

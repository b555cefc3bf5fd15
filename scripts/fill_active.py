# -----------------------------------------------------------------------------
# fill_active.py : Activ and GatPoly fill inside the seal ring
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/fill_active.py -rd input=GDS -rd output=GDS
import time
import pya
import sys

# KLayout ends a script that raises SystemExit with a text quietly and with
# status 0, so a refusal prints its reason and exits with status 1.
def fail(message):
    print(f"fill_active: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

start = time.time()

# =============================================================================
# Layers
# =============================================================================
ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL    = (39, 0)

# Keep-out distance of each layer in um, the larger of the Activ:filler and
# GatPoly:filler rules, because both fillers are placed in one cell.
KEEP_OUT = {
    (1, 0):    1.10,   # Activ (AFil.c1 0.42, GFil.d 1.10)
    (5, 0):    1.10,   # GatPoly (AFil.c, GFil.d)
    (6, 0):    1.10,   # Cont (AFil.c, GFil.d)
    (14, 0):   1.10,   # pSD (GFil.d)
    (7, 21):   1.10,   # nSD:block (GFil.d)
    (28, 0):   1.10,   # SalBlock (GFil.d)
    (31, 0):   1.10,   # NWell (AFil.d 1.00, GFil.e 1.10)
    (32, 0):   1.10,   # nBuLay (AFil.d, GFil.e)
    (26, 0):   1.10,   # TRANS (AFil.e 1.00, GFil.f 1.10)
    (46, 21):  1.50,   # PWell:block (AFil.i)
    (1, 22):   0.42,   # Activ:filler (AFil.b)
    (5, 22):   0.80,   # GatPoly:filler (GFil.c)
    (1, 23):   0.00,   # Activ:nofill
    (5, 23):   0.00,   # GatPoly:nofill
}
OUTLINE      = (189, 4)

# =============================================================================
# Fill cell
# =============================================================================
# A 3.4 um Activ square on a 5.0 um pitch, crossed by a 1.4 um GatPoly bar
# with 0.3 um end caps (GFil.j 0.18). Bars of neighbouring cells are 1.0 um
# apart (GFil.c 0.8).
PITCH        = 5.0
ACTIV_BOX    = pya.DBox(0.8, 0.8, 4.2, 4.2)
GATPOLY_BOX  = pya.DBox(0.5, 1.8, 4.5, 3.2)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

fill_cell = layout.create_cell("vtsar_fill_activ_gatpoly")
fill_cell.shapes(layout.layer(*ACTIV_FILL)).insert(ACTIV_BOX)
fill_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(GATPOLY_BOX)

# =============================================================================
# Fill frame
# =============================================================================
edge_seal = layout.find_layer(*EDGE_SEAL)
if edge_seal is None:
    fail("no EdgeSeal shapes, the seal ring must be added first")
frame = pya.Region(top.begin_shapes_rec(edge_seal)).merged().holes()
if frame.is_empty():
    fail("the seal ring encloses no area")

nofill = layout.find_layer(1, 23)
if nofill is None or top.shapes(nofill).is_empty():
    fail("no Activ:nofill marks, the keep-out must be marked first")

# =============================================================================
# Keep-out
# =============================================================================
# Placed cells count by their per-layer bounding boxes, which is exact for
# rows of standard cells and conservative elsewhere, and avoids flattening
# the transistors. The seal ring is ring-shaped, so its own shapes are used.
layers = {}
for (number, datatype), distance in KEEP_OUT.items():
    index = layout.find_layer(number, datatype)
    if index is not None:
        layers[index] = int(round(distance / dbu))

# The top cell's own outline is the die, so outlines count for placed cells only.
cell_layers = dict(layers)
outline = layout.find_layer(*OUTLINE)
if outline is not None:
    cell_layers[outline] = 0

def keep_out_box(cell):
    box = pya.Box()
    for index, distance in cell_layers.items():
        layer_box = cell.bbox(index)
        if not layer_box.empty():
            box += layer_box.enlarged(distance, distance)
    return box

keep_out = pya.Region()
cell_boxes = {}
seal_rings = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() == fill_cell.cell_index():
        continue
    if not cell.bbox(edge_seal).empty():
        seal_rings.append(instance)
        continue
    if cell.cell_index() not in cell_boxes:
        cell_boxes[cell.cell_index()] = keep_out_box(cell)
    box = cell_boxes[cell.cell_index()]
    if box.empty():
        continue
    for transform in instance.cell_inst.each_cplx_trans():
        keep_out.insert(box.transformed(transform))

# Top-level shapes and the seal ring
for index, distance in layers.items():
    shapes = pya.Region(top.shapes(index))
    for instance in seal_rings:
        shapes += pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
    if not shapes.is_empty():
        keep_out += shapes.merged().sized(distance)

keep_out.merge()
free = frame - keep_out
setup_time = time.time() - start

# =============================================================================
# Fill
# =============================================================================
pitch = int(round(PITCH / dbu))
fill_box = pya.Box(0, 0, pitch, pitch)
origin = frame.bbox().p1
top.fill_region(free, fill_cell.cell_index(), fill_box, origin)

layout.write(output)

# Summary
frame_area = frame.area() * dbu * dbu
activ_area = pya.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILL))).area() * dbu * dbu
gatpoly_area = pya.Region(top.begin_shapes_rec(layout.layer(*GATPOLY_FILL))).area() * dbu * dbu
print(f"fill_active: frame {frame_area:.0f} um2, free {free.area() * dbu * dbu:.0f} um2")
print(f"fill_active: Activ:filler {activ_area:.0f} um2 ({100 * activ_area / frame_area:.2f}%), "
      f"GatPoly:filler {gatpoly_area:.0f} um2 ({100 * gatpoly_area / frame_area:.2f}%)")
print(f"fill_active: keep-out {setup_time:.1f} s, total {time.time() - start:.1f} s")

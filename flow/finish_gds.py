# Seal ring and fill

import argparse
import multiprocessing
import os
import subprocess
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("merged", help="GDS from the flow's merge")
parser.add_argument("output", help="GDS with seal ring and fill")
parser.add_argument("--work", required=True, help="folder for the steps between")
parser.add_argument("--tile", type=float, default=300.0, help="side of the square tiles that fill works in, um")
parser.add_argument("--jobs", type=int, default=4, help="layers filled at once")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
started = time.time()


def say(message):
    print(f"finish_gds: {message} ({time.time() - started:.0f} s)", flush=True)


# Add the kit's seal ring over the whole die
layout = db.Layout()
layout.read(args.merged)
die = layout.top_cell().dbbox()
say(f"read {args.merged}, top {layout.top_cell().name}, die {die.width():.2f} x {die.height():.2f} um")
sealed = os.path.join(args.work, "sealed.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
                "-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
                "-rd", f"input={args.merged}", "-rd", f"output={sealed}"],
               env=environment, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
layout = db.Layout()
layout.read(sealed)
top = layout.top_cell()
say(f"seal ring added in {sealed}")


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# Keep fill out of the SRAMs and bond pads, out of the pads below Metal1, and inside the seal ring
def cells_named(prefixes):
    found = db.Region()
    indexes = []
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith(prefixes):
            found.insert(instance.bbox())
            if instance.cell_index not in indexes:
                indexes.append(instance.cell_index)
    return found.merged(), indexes


# Keep each fill a little off the outlines of the cells it leaves out, since their shapes reach the edge.
# The corner pads are left out too, because their 45 degree shapes would put fill off the grid.
macros, macro_cells = cells_named(("bondpad", "RM_IHPSG13", "sg13g2_Corner"))
pads, pad_cells = cells_named(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad", "RM_IHPSG13"))
macros_near = macros.sized(um(1.0))
macros_far = macros.sized(um(5.0))
pads = pads.sized(um(1.5))
# Snap the inside of the seal ring, whose corners are cut at 45 degrees, to the 5 nm drawing grid.
frame = db.Region(top.begin_shapes_rec(layer(39, 0))).holes().snapped(um(0.005), um(0.005))
if frame.is_empty():
    raise SystemExit("finish_gds: the seal ring has no EdgeSeal ring to fill inside")

# Keep fill 10 um off the seal ring's cut corners, where the 45 degree edges leave shapes off the grid.
corners = (db.Region(frame.bbox()) - frame).sized(um(10.0))
say(f"inside the seal ring {frame.area() * layout.dbu ** 2 / 1e6:.3f} mm2, metal fill area "
    f"{(frame - macros).area() * layout.dbu ** 2 / 1e6:.3f} mm2, device fill area {(frame - pads).area() * layout.dbu ** 2 / 1e6:.3f} mm2")


def shapes(window, number, datatype=0, left_out=()):
    """Shapes of a layer near a window, leaving out the insides of some cells."""
    iterator = top.begin_shapes_rec_touching(layer(number, datatype), window)
    if left_out:
        iterator.unselect_cells(list(left_out))
    return db.Region(iterator) & db.Region(window)


def ring(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


# Keep-outs by the kit's fill rules: space to the drawn layers, rings along the well edges
def activ_keepout(window):
    def near(number, datatype=0):
        return shapes(window, number, datatype, pad_cells)
    return (near(1).sized(um(0.42)) + (near(5) + near(6)).sized(um(1.1))
            + ring(near(31), 1.0) + near(32).sized(um(1.0))
            + near(26).sized(um(1.0)) + ring(near(46, 21), 1.5) + near(1, 23))


def gatpoly_keepout(window):
    def near(number, datatype=0):
        return shapes(window, number, datatype, pad_cells)
    drawn = near(1) + near(5) + near(6) + near(14) + near(7, 21) + near(28)
    return (drawn.sized(um(1.1)) + ring(near(31), 1.1) + near(32).sized(um(1.1))
            + near(26).sized(um(1.1)) + near(5, 23))


def device_keepout(window):
    return activ_keepout(window) + gatpoly_keepout(window)


def metal_keepout(number, space, trans_space):
    def keepout(window):
        def near(other, datatype=0):
            return shapes(window, other, datatype, macro_cells)
        return (near(number) + near(number, 2)).sized(um(space)) + near(number, 23) + near(26).sized(um(trans_space))
    return keepout


def pattern(target, name, boxes, width, height):
    """A fill cell of (layer, x0, y0, x1, y1) boxes, and its pitch box of width x height."""
    cell = target.create_cell(f"godavari_fill_{name}")
    for number, *corners in boxes:
        cell.shapes(target.layer(number, 22)).insert(db.Box(*[um(value) for value in corners]))
    return cell.cell_index(), db.Box(0, 0, um(width), um(height))


def box_pattern(number, width, height, space):
    """One box with half the space on each side, and that space."""
    half = space / 2
    return [(number, half, half, half + width, half + height)], width + space, height + space, space


# Activ and GatPoly fill go together on a 5 um pitch: an Activ square crossed by two
# GatPoly bars that end 0.18 um past it (GFil.j), and a bar in the gap to the next square.
# GatPoly fill stands 0.8 um apart (GFil.c) and Activ fill 1.6 um.
device_pattern = ([(1, 0.3, 0.8, 3.7, 4.2),
                   (5, 0.5, 0.62, 1.4, 4.38), (5, 2.2, 0.62, 3.1, 4.38), (5, 4.0, 0.0, 4.7, 5.0)], 5.0, 5.0, 0.8)


GRID = 5  # drawing grid in database units (5 nm)


def inscribed_boxes(piece):
    """Rectangles inside a piece of open area: its convex parts, which are rectangles where
    the piece is Manhattan, and else the widest rectangle in each horizontal trapezoid."""
    for part in piece.decompose_convex(db.Polygon.PO_any):
        if part.is_box():
            yield part.bbox()
            continue
        for trapezoid in part.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            bottom, top = trapezoid.bbox().bottom, trapezoid.bbox().top
            lower = [point.x for point in trapezoid.each_point_hull() if point.y == bottom]
            upper = [point.x for point in trapezoid.each_point_hull() if point.y == top]
            left, right = max(min(lower), min(upper)), min(max(lower), max(upper))
            if right > left and top > bottom:
                yield db.Box(left, bottom, right, top)


def cut_pieces(area, width, space, half_space, min_width):
    """The open area, already half a fill space closer to the drawn metal than the fill may come,
    cut by a grid of gaps into pieces. Each piece is split into rectangles, and each rectangle is
    shrunk by half a fill space on every side and snapped inwards to the drawing grid. Fill pieces
    are thus rectangles, a full space apart and a full space off the drawn metal, with no neck or
    notch, of width at least min_width and at most width, and on open ground space apart."""
    bounds = area.bbox()
    shrink = um(half_space)
    gap = space - 2 * half_space
    pitch = um(width + space)
    left = bounds.left - bounds.left % pitch
    bottom = bounds.bottom - bounds.bottom % pitch
    cuts = db.Region()
    for x in range(left, bounds.right + pitch, pitch):
        cuts.insert(db.Box(x - um(gap), bounds.bottom, x, bounds.top))
    for y in range(bottom, bounds.top + pitch, pitch):
        cuts.insert(db.Box(bounds.left, y - um(gap), bounds.right, y))
    boxes = db.Region()
    smallest = um(min_width)
    for piece in (area - cuts).each_merged():
        for box in inscribed_boxes(piece):
            x0 = -((-(box.left + shrink)) // GRID) * GRID
            y0 = -((-(box.bottom + shrink)) // GRID) * GRID
            x1 = (box.right - shrink) // GRID * GRID
            y1 = (box.top - shrink) // GRID * GRID
            if x1 - x0 >= smallest and y1 - y0 >= smallest:
                boxes.insert(db.Box(x0, y0, x1, y1))
    return boxes


# Metal fill is the open area itself, kept off the drawn metal and split into rectangles no wider
# than the kit's 5 um (MFil.a2) and at least its 1 um (MFil.a1), each 0.42 um off the drawn metal
# (MFil.c) and off every other fill piece (MFil.b), and 1 um off TRANS (MFil.d). The keep-out is
# half a fill space short of the rule, and every rectangle is then shrunk by that half space, so that
# two rectangles that touch before the shrink end a full space apart. The narrow gaps between routes
# in the core are filled too, which the local density of Metal2 and Metal3 needs there. Metal3 to
# Metal5 carry the grid and long routes, so their pieces are smaller (at most 65% on open ground) to
# stay under the 60% global limit; Metal1 and Metal2 take pieces of 4.8 um, 0.8 um apart.
METAL_FILL_SPACE = 0.42
METAL_FILL_TRANS_SPACE = 1.0
METAL_FILL_MIN_WIDTH = 1.0
HALF_SPACE = METAL_FILL_SPACE / 2


def metal_fill_keepout(number):
    return metal_keepout(number, METAL_FILL_SPACE - HALF_SPACE, METAL_FILL_TRANS_SPACE - HALF_SPACE)


# Fill kinds: layer, area, keep-out, boxes from large to small (width, height, space),
# metal pieces (largest width, space on open ground)
device_area = frame - corners - pads
metal_area = frame - corners - macros_near
top_metal_area = frame - corners - macros_far
fills = [
    ("device", 1, device_area, device_keepout, [device_pattern], None),
    ("metal1", 8, metal_area, metal_fill_keepout(8), [], (4.8, 0.8)),
    ("metal2", 10, metal_area, metal_fill_keepout(10), [], (4.8, 0.8)),
    ("metal3", 30, metal_area, metal_fill_keepout(30), [], (4.2, 1.0)),
    ("metal4", 50, metal_area, metal_fill_keepout(50), [], (4.2, 1.0)),
    ("metal5", 67, metal_area, metal_fill_keepout(67), [], (4.2, 1.0)),
    ("topmetal1", 126, top_metal_area, metal_keepout(126, 3.0, 4.9), [box_pattern(126, 5.0, 10.0, 3.0)], None),
    ("topmetal2", 134, top_metal_area, metal_keepout(134, 3.0, 4.9), [box_pattern(134, 10.0, 5.0, 3.0)], None),
]
bounds = frame.bbox()
step = um(args.tile)
tiles = [db.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
         for x in range(bounds.left, bounds.right, step) for y in range(bounds.bottom, bounds.top, step)]


def fill(index):
    """Fill one layer tile by tile into a layout of its own. Boxes of a pattern keep half their space
    inside each tile; metal pieces are shrunk by half a space, which parts them at the tile lines too."""
    name, number, open_area, keepout, boxes, pieces = fills[index]
    target = db.Layout()
    target.dbu = layout.dbu
    target_top = target.create_cell(top.name)
    patterns = [(pattern(target, f"{name}_{index}", *kind[:3]), kind[3]) for index, kind in enumerate(boxes)]
    reach = um(6.0)
    for tile in tiles:
        area = open_area & db.Region(tile)
        if area.is_empty():
            continue
        area -= keepout(tile.enlarged(reach, reach))
        for (fill_cell, pitch_box), space in patterns:
            inner = area & db.Region(tile.enlarged(-um(space / 2), -um(space / 2)))
            remaining = db.Region()
            target_top.fill_region(inner, fill_cell, pitch_box, None, remaining, db.Vector(um(0.2), um(0.2)), None)
            area = remaining
        if pieces:
            target_top.shapes(target.layer(number, 22)).insert(
                cut_pieces(area, *pieces, HALF_SPACE, METAL_FILL_MIN_WIDTH))
    path = os.path.join(args.work, f"fill_{name}.gds")
    target.write(path)
    added = db.Region(target_top.begin_shapes_rec(target.layer(number, 22))).area() * layout.dbu ** 2
    return f"{name} fill {added / 1e6:.3f} mm2 in {path}", path


# Fill the layers side by side and add each into the top cell
with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
    for message, path in pool.imap(fill, range(len(fills))):
        layout.read(path)
        say(message)
top = layout.top_cell()

# Report the densities over the die, pads and macros included
die_area = top.bbox().area()
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    covered = (db.Region(top.begin_shapes_rec(layer(number))) + db.Region(top.begin_shapes_rec(layer(number, 22)))).merged().area()
    say(f"{name} density {100.0 * covered / die_area:.1f} %")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)
say(f"wrote {args.output}")

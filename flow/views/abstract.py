"""LEF abstract of the routed block for the accelerator top."""
import sys

import odb

RESERVED_EVERY = 3
TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.064
RESERVED_LAYER = "M7"
STRAP_LAYERS = ("M8", "M9")


def fail(message):
    print(f"abstract: {message}", flush=True)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: openroad -python -exit abstract.py DATABASE.odb OUTPUT.lef")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, sys.argv[1])
except Exception as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{sys.argv[1]}: no block in the database")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect_line(x_min, y_min, x_max, y_max):
    return (f"        RECT {um(x_min - die.xMin())} {um(y_min - die.yMin())} "
            f"{um(x_max - die.xMin())} {um(y_max - die.yMin())} ;")


# reserved tracks, found as flow/reserved_tracks.tcl finds them: every third track of the
# platform's M7 grid, one wire wide
m7 = tech.findLayer(RESERVED_LAYER)
grid = block.findTrackGrid(m7)
if grid is None or grid.getNumGridPatternsX() != 1:
    fail("the database has no single M7 track pattern")
origin, count, step = grid.getGridPatternX(0)
if origin - die.xMin() != round(TRACK_OFFSET_UM * dbu) or step != round(TRACK_PITCH_UM * dbu):
    fail(f"M7 tracks at {um(origin - die.xMin())} + k {um(step)} um, expected "
         f"{TRACK_OFFSET_UM} + k {TRACK_PITCH_UM} um")
wire = m7.getWidth()
half = wire // 2
tracks = list(range(origin, die.xMax() - half + 1, RESERVED_EVERY * step))

# The flow's blockages must sit on exactly these tracks, or the routed block and the abstract
# disagree on what the top may use.
blocked = sorted((box.xMin() + box.xMax()) // 2
                 for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                 if box.getTechLayer() is not None and box.getTechLayer().getName() == RESERVED_LAYER
                 and box.xMax() - box.xMin() == wire and box.yMin() <= die.yMin()
                 and box.yMax() >= die.yMax())
if blocked != tracks:
    fail(f"{len(blocked)} reserved-track blockages in the database against {len(tracks)} "
         "reserved tracks of the M7 grid")

# M7 between the reserved wires, at the spacing of a one-wire-wide shape, which DESIGNRULEWIDTH
# gives the top's router for every obstruction however wide it is drawn
if m7.hasV55SpacingRules():
    spacing = m7.findV55Spacing(wire, die.dy())
else:
    spacing = m7.getSpacing()
edges = [die.xMin() - half - spacing] + tracks + [die.xMax() + half + spacing]
m7_obstructions = []
for left, right in zip(edges, edges[1:]):
    x_min = max(die.xMin(), left + half + spacing)
    x_max = min(die.xMax(), right - half - spacing)
    if x_max > x_min:
        m7_obstructions.append((x_min, die.yMin(), x_max, die.yMax()))

# signal pins
pins = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or (net is not None and net.isSpecial()):
        continue
    shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        fail(f"pin {bterm.getName()} has no shape")
    pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)

# supply pins: the straps on M8 and M9
supplies = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    shapes = set()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() in STRAP_LAYERS:
                shapes.add((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    for layer in STRAP_LAYERS:
        if not any(shape[0] == layer for shape in shapes):
            fail(f"{net.getName()} has no strap on {layer}")
    supplies[net.getName()] = (net.getSigType(), sorted(shapes))
if not any(kind == "POWER" for kind, _ in supplies.values()) or \
        not any(kind == "GROUND" for kind, _ in supplies.values()):
    fail("no power or no ground net with straps")

# Metal below M7 is closed except around the pins. A pin that an obstruction covers has no
# access point for the router (DRT-0073), so each pin is cut out with one pitch of clearance.
lower_layers = [layer for layer in tech.getLayers()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() < m7.getRoutingLevel()]
sheets = {}
for layer in lower_layers:
    sheet = odb.newSetFromRect(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    cutouts = [odb.newSetFromRect(max(die.xMin(), x_min - layer.getPitch()),
                                  max(die.yMin(), y_min - layer.getPitch()),
                                  min(die.xMax(), x_max + layer.getPitch()),
                                  min(die.yMax(), y_max + layer.getPitch()))
               for _, _, shapes in pins.values()
               for name, x_min, y_min, x_max, y_max in shapes if name == layer.getName()]
    for cutout in cutouts:
        sheet = odb.subtractSet(sheet, cutout)
    sheets[layer.getName()] = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                               for rect in odb.getRectangles(sheet)]

# write
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
         f"MACRO {block.getName()}",
         "  CLASS BLOCK ;",
         f"  FOREIGN {block.getName()} 0 0 ;",
         "  ORIGIN 0 0 ;",
         f"  SIZE {um(die.dx())} BY {um(die.dy())} ;"]


def pin_lines(name, direction, use, shapes):
    lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"])
    layer = None
    for shape in sorted(shapes):
        if shape[0] != layer:
            layer = shape[0]
            lines.append(f"      LAYER {layer} ;")
        lines.append(rect_line(*shape[1:]))
    lines.extend(["    END", f"  END {name}"])


for name in sorted(pins):
    direction, use, shapes = pins[name]
    pin_lines(name, direction, use, shapes)
for name in sorted(supplies):
    use, shapes = supplies[name]
    pin_lines(name, "INOUT", use, shapes)

lines.append("  OBS")
for layer in lower_layers:
    lines.append(f"    LAYER {layer.getName()} ;")
    lines.extend(rect_line(*rect) for rect in sheets[layer.getName()])
lines.append(f"    LAYER {RESERVED_LAYER} DESIGNRULEWIDTH {um(wire)} ;")
lines.extend(rect_line(*rect) for rect in m7_obstructions)
lines.extend(["  END", f"END {block.getName()}", "", "END LIBRARY"])

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
# flushed at once, so that it reaches the log in one write; SWIG's leak notices on the block-buffered
# stderr still land around it in chunks (runs v2 and v3), so the views rule matches it mid-line
print(f"abstract: {len(pins)} signal pins, supplies {' '.join(sorted(supplies))} on {' and '.join(STRAP_LAYERS)}, "
      f"{len(tracks)} reserved M7 tracks left open between {len(m7_obstructions)} M7 obstructions "
      f"{um(wire)} um in rule width, {sum(len(rects) for rects in sheets.values())} obstructions on "
      f"{lower_layers[0].getName()} to {lower_layers[-1].getName()}", flush=True)

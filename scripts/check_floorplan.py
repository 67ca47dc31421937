"""Holds the placed limay_pce and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py --work build/flow
"""
import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION = 0.46
ASPECT = 1.2
DIE_UM = (212.544, 177.120)
HALO_UM = 2.0
RESERVED_HALF_WIDTH_UM = 0.016
M7_OFFSET_UM = 0.016
M7_PITCH_UM = 0.064
SLVT_SHARE = 0.25

MACROS = {
    "u_in_bank.u_macro": ("fakeram7_64x256", "MY", "west"),
    "u_out_bank.u_macro": ("fakeram7_64x256", "MY", "west"),
    "u_cache.u_feat_even.u_macro": ("fakeram_256x64", "MY", "west"),
    "u_cache.u_feat_odd.u_macro": ("fakeram_256x64", "MY", "west"),
    "u_weights.u_weight_bank.u_macro": ("fakeram7_64x256", "R0", "east"),
    "u_scatter.u_psum_bank0_lo.u_macro": ("fakeregfile_128x64", "R0", "east"),
    "u_scatter.u_psum_bank0_hi.u_macro": ("fakeregfile_128x64", "R0", "east"),
    "u_scatter.u_psum_bank1_lo.u_macro": ("fakeregfile_128x64", "R0", "east"),
    "u_scatter.u_psum_bank1_hi.u_macro": ("fakeregfile_128x64", "R0", "east"),
}

# edge and layers of each signal port, by prefix
PIN_SIDES = [
    ("crd_", "west", {"M4", "M6"}),
    ("mem_", "west", {"M4", "M6"}),
    ("res_", "east", {"M4", "M6"}),
    ("ring_", "south", {"M5"}),
    ("scan_", "south", {"M5"}),
    ("clk", "south", {"M5"}),
    ("rst_n", "south", {"M5"}),
    ("test_mode", "south", {"M5"}),
]

failures = []



# filler and decap cells of a routed database
def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_make_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.exists(path):
        sys.exit("check_floorplan: missing " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def grid_shapes(sbox):
    """(layer, x1, y1, x2, y2) of a supply wire, or of each layer of a via."""
    if not sbox.isVia():
        return [(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
    via = sbox.getTechVia() or sbox.getBlockVia()
    x, y = sbox.getViaXY()
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/flow")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--make-dont-use", required=True, help="DONT_USE_CELLS as given to make")
    parser.add_argument("--odb", help="placed database (default: the flow's 3_place.odb)")
    args = parser.parse_args()

    results = os.path.join(args.work, "results", "asap7", "limay_pce", "base")
    config = read_make_settings(args.config)
    outline = read_make_settings(os.path.join(args.work, "outline.mk"))
    db, block = read_block(args.odb or os.path.join(results, "3_place.odb"))
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    # flow settings
    dont_use = args.make_dont_use.split()
    for cell, reason in (("DFFHQx4_ASAP7_75t_L", "DFFHQx4, which has no scan twin"),
                         ("INVx2_ASAP7_75t_R", "RVT, which waits for leakage recovery")):
        if not any(fnmatch.fnmatch(cell, pattern) for pattern in dont_use):
            fail("DONT_USE_CELLS does not hold %s" % reason)
    vts = config.get("ASAP7_USE_VT", "").split()
    if not vts or vts[0] != "LVT":
        fail("ASAP7_USE_VT must start with LVT, found '%s'" % config.get("ASAP7_USE_VT"))
    if config.get("MAX_ROUTING_LAYER") != "M7":
        fail("MAX_ROUTING_LAYER is %s, not M7" % config.get("MAX_ROUTING_LAYER"))
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(config.get(name, 0)) < HALO_UM:
            fail("%s below %.1f um" % (name, HALO_UM))

    # outline and starting utilization, from the synthesized netlist's database
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    print("die %.3f x %.3f um, aspect %.4f" % (um(die.dx()), um(die.dy()), aspect))
    if abs(aspect - ASPECT) > 0.005 * ASPECT:
        fail("die aspect ratio %.4f, not %.1f" % (aspect, ASPECT))
    _, synth = read_block(os.path.join(results, "1_synth.odb"))
    synth_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for inst in synth.getInsts())
    utilization = synth_area / (um(core.dx()) * um(core.dy()))
    print("starting utilization %.2f%% (synthesized cells and macros %.1f um2, core %.1f um2)"
          % (100 * utilization, synth_area, um(core.dx()) * um(core.dy())))
    if abs(um(die.dx()) - DIE_UM[0]) > 0.001 or abs(um(die.dy()) - DIE_UM[1]) > 0.001:
        fail("die %.3f x %.3f um, not the frozen %.3f x %.3f um" % (um(die.dx()), um(die.dy()), *DIE_UM))
    if utilization > UTILIZATION + 0.01:
        fail("starting utilization %.2f%%, above %.0f%%" % (100 * utilization, 100 * UTILIZATION))
    if "DIE_AREA" not in outline:
        fail("no outline in %s" % os.path.join(args.work, "outline.mk"))

    # macros: orientation, side, halo and nothing placed inside the halo
    halo = round(HALO_UM * dbu)
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName()] = inst
    if sorted(macros) != sorted(MACROS):
        fail("macros %s, expected %s" % (sorted(macros), sorted(MACROS)))
    keepouts = []
    for name, (master, orient, side) in MACROS.items():
        inst = macros.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        if inst.getMaster().getName() != master:
            fail("%s is a %s, not a %s" % (name, inst.getMaster().getName(), master))
        if inst.getOrient() != orient:
            fail("%s is %s, not %s" % (name, inst.getOrient(), orient))
        centre = (box.xMin() + box.xMax()) / 2
        if (side == "west") != (centre < die.xMin() + die.dx() / 2):
            fail("%s is not in the %s half" % (name, side))
        margin = inst.getHalo()
        if margin is None or min(margin.xMin(), margin.yMin(), margin.xMax(), margin.yMax()) < halo:
            fail("%s has no %.1f um halo" % (name, HALO_UM))
        keepouts.append((name, (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, keepout in keepouts:
            if overlaps(shape, keepout):
                fail("%s is inside the keep-out of %s" % (inst.getName(), name))
    for row in block.getRows():
        box = row.getBBox()
        for name, keepout in keepouts:
            if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), keepout):
                fail("row %s enters the keep-out of %s" % (row.getName(), name))

    # density cap over the merge region, the north half of the center. It is set at the floorplan
    # and dropped after global placement, so the cells are measured against the floorplan's cap.
    _, floorplan = read_block(os.path.join(results, "2_floorplan.odb"))
    caps = [blockage for blockage in floorplan.getBlockages() if 0 < blockage.getMaxDensity() < 100]
    if len(caps) != 1:
        fail("expected one density cap, found %d" % len(caps))
    for cap in caps:
        box = cap.getBBox()
        region = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        centre_y = (core.yMin() + core.yMax()) // 2
        if abs(box.yMin() - centre_y) > dbu or box.yMax() < core.yMax() - dbu:
            fail("density cap %.1f-%.1f um in y is not the north half of the core" % (um(box.yMin()), um(box.yMax())))
        used = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced() or is_fill(inst.getMaster()):
                continue
            cell = inst.getBBox()
            width = min(cell.xMax(), region[2]) - max(cell.xMin(), region[0])
            height = min(cell.yMax(), region[3]) - max(cell.yMin(), region[1])
            if width > 0 and height > 0:
                used += width * height
        density = used / ((region[2] - region[0]) * (region[3] - region[1]))
        print("merge region %.1f x %.1f um, cap %.0f%%, cells %.1f%%"
              % (um(region[2] - region[0]), um(region[3] - region[1]), cap.getMaxDensity(), 100 * density))
        if density > cap.getMaxDensity() / 100 + 0.05:
            fail("merge region density %.1f%% above its cap of %.0f%%" % (100 * density, cap.getMaxDensity()))

    # pins: edge and layer by prefix, crd_ north of mem_, nothing above M7
    edges = {}
    heights = {"crd_": [], "mem_": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_SIDES if name.startswith(rule[0])), None)
        if rule is None:
            fail("port %s has no side" % name)
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail("port %s is not placed" % name)
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if box.xMin() == die.xMin():
                edge = "west"
            elif box.xMax() == die.xMax():
                edge = "east"
            elif box.yMin() == die.yMin():
                edge = "south"
            elif box.yMax() == die.yMax():
                edge = "north"
            else:
                edge = "inside"
            edges[edge] = edges.get(edge, 0) + 1
            if edge != rule[1] or layer not in rule[2]:
                fail("port %s on the %s edge on %s, expected %s on %s" % (name, edge, layer, rule[1], "/".join(sorted(rule[2]))))
            if rule[0] in heights:
                heights[rule[0]].append(box.yMin())
    print("pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(edges.items())))
    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = set() if bterm is None else {box.getTechLayer().getName()
                                              for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if layers != {"M9"}:
            fail("supply pin %s is on %s, not on the M9 straps" % (supply, sorted(layers) or "nothing"))
    if heights["crd_"] and heights["mem_"] and min(heights["crd_"]) <= max(heights["mem_"]):
        fail("crd_ pins are not all north of the mem_ pins")

    # signal routing on M1 to M7
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        high = None
        while high is None and paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                layer = (shape.getTechVia() or shape.getVia()).getTopLayer() if shape.isVia() else shape.getTechLayer()
                if layer.getRoutingLevel() > 7:
                    high = layer.getName()
                    break
        if high is not None:
            fail("net %s has a wire on %s" % (net.getName(), high))

    # reserved M7 tracks: one blockage exactly 0.032 um wide on every third track, full die height
    m7 = tech.findLayer("M7")
    offset = round(M7_OFFSET_UM * dbu)
    pitch = round(M7_PITCH_UM * dbu)
    half = round(RESERVED_HALF_WIDTH_UM * dbu)
    expected = set()
    x = die.xMin() + offset
    while x + half <= die.xMax():
        expected.add(x)
        x += 3 * pitch
    found = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if box.xMax() - box.xMin() != 2 * half or centre not in expected or box.yMin() != die.yMin() or box.yMax() != die.yMax():
            fail("M7 blockage %.3f-%.3f x %.3f-%.3f um is not a reserved track" % (um(box.xMin()), um(box.xMax()), um(box.yMin()), um(box.yMax())))
            continue
        found.add(centre)
    missing = sorted(expected - found)
    print("reserved M7 tracks: %d expected, %d blocked" % (len(expected), len(found)))
    if missing:
        fail("%d reserved M7 tracks without a blockage, first at x = %.3f um" % (len(missing), um(missing[0])))

    # grid shapes on M6 and M7 stay between reserved tracks, and M7 ones clear them by the spacing
    spacing = m7.getSpacing()
    reserved = sorted(expected)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for layer, x1, _, x2, _ in grid_shapes(sbox):
                    if layer not in ("M6", "M7"):
                        continue
                    clearance = spacing if layer == "M7" else 0
                    for track in reserved:
                        if x1 < track + half + clearance and track - half - clearance < x2:
                            fail("%s %s shape at %.3f-%.3f um meets the reserved track at %.3f um"
                                 % (net.getName(), layer, um(x1), um(x2), um(track)))
                            break

    # scan: every register a scan flop but the four reset synchronizer flops, which have an
    # asynchronous clear and no scan twin, no DFFHQx4, SLVT within its share
    cells = slvt = rvt = kept = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        if (re.match(r"^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$", name)
                and re.match(r"^u_(core|ring)_reset_sync\.(first_stage|released)\$_DFF_PN0_$", inst.getName())):
            kept += 1
        elif re.match(r"^(DFF|DHL|DLL)", name):
            fail("%s is a %s, not a scan flop" % (inst.getName(), name))
        if name.startswith("SDF"):
            for pin in ("SE", "SI"):
                if inst.findITerm(pin).getNet() is None:
                    fail("%s has %s open" % (inst.getName(), pin))
        if master.getType().startswith("CORE") and master.getType() != "CORE_WELLTAP" and not is_fill(master):
            cells += 1
            slvt += name.endswith("_ASAP7_75t_SL")
            rvt += name.endswith("_ASAP7_75t_R")
    if kept != 4:
        fail("%d reset synchronizer flops, not 4" % kept)
    share = slvt / max(cells, 1)
    print("cells %d, SLVT %d (%.1f%%), RVT %d, reset synchronizer flops %d" % (cells, slvt, 100 * share, rvt, kept))
    if rvt:
        fail("%d RVT cells before leakage recovery" % rvt)
    if share > SLVT_SHARE:
        fail("SLVT share %.1f%% above %.0f%%" % (100 * share, 100 * SLVT_SHARE))

    if failures:
        print("check_floorplan: %d failures" % len(failures))
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()

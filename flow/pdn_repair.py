"""Supply rail repair on a routed database.

The core grid's M5 straps stop at the macro grids' halos. The last M1/M2 rail below a macro's halo lies at the
halo's edge, and pdngen trims the straps one rail short of it, so that rail reaches the grid only where it leaves
the macro column. Beside a VST bank that is a 23 um stretch of 18 nm rail fed from one end; signoff-20's static
IR drop on VSS was 4.05% at its far end, under a BUFx24 of the clock tree.

For every M2 followpin rail of VDD and VSS, the script finds the points that lie more than REACH from the rail's
nearest V2 connection (the grid's own rails come within 5.6 um). Such a rail is mended in two ways:
- join: a strap of the same net whose end lies at most JOIN from the rail, with no connection on it, is extended
  to the rail and given the via stack of the strap's other crossings (V2, M3 pad, V3, V4), copied from the grid;
- stitch: where no strap can be joined, single-cut V2 vias and a one-track M3 wire tie the rail to the next rail
  of the same net, which the grid feeds, every STEP along the stretch on free M3 tracks, over cells that draw
  on M1 alone (the detailed placer's check takes a supply wire on M3 over a cell with M2 shapes as a blocked
  layer).
Every new shape keeps clear of the shapes of other nets on its layers (signal wires and vias, the other supply,
cell pins and obstructions), and a stitch also keeps the M3 and V2 spacing rules to the grid's own pads and
cuts; a join or stitch that would not is left out and reported. The script fails if any
rail keeps a point beyond REACH after the repair, so a rail that it cannot mend stops the flow. It changes no
signal wire and no cell.

Run as: openroad -python -exit flow/pdn_repair.py, with
  TSU_PDN_IN      database to read
  TSU_PDN_OUT     database to write (may be the same file)
  TSU_PDN_REPORT  text report
  TSU_PDN_CHECK   1 to check only: report the stretches beyond REACH, change nothing, fail if there are any
"""
import bisect
import os
import sys

import odb

PITCH = 5400          # core strap pitch (flow/pdn.tcl)
RAIL_PITCH = 540      # followpin pitch of one net
REACH = 3 * PITCH // 2
JOIN = 1200
CLEAR = 50            # clearance of a join's shapes to other nets, on every layer
STEP = PITCH // 4     # stitch spacing along a stretch
SEEK = 600            # a stitch may move this far from its place to find a free track
M3_SIDE = 18          # M3 spacing to a wire on the next track
M3_END = 31           # M3 end-to-end spacing
M3_CORNER = 20        # M3 corner spacing
V2_SPACE = 27          # V2 to V2 on tracks beside each other when not aligned (18 nm when aligned)
NETS = ("VDD", "VSS")
STACK = ("VIA23", "VIA34", "VIA45")
ROUTING = ("M2", "M3", "M4", "M5", "V2", "V3", "V4")


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def via_boxes(via, x, y):
    """(layer name, x1, y1, x2, y2) of a block or tech via placed with its origin at x, y."""
    out = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        out.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return out


def reach_misses(xs, x1, x2):
    """Stretches of the rail [x1, x2] farther than REACH from every connection in xs."""
    if not xs:
        return [(x1, x2)]
    xs = sorted(xs)
    misses = []
    if xs[0] - x1 > REACH:
        misses.append((x1, xs[0] - REACH))
    for a, b in zip(xs, xs[1:]):
        if b - a > 2 * REACH:
            misses.append((a + REACH, b - REACH))
    if x2 - xs[-1] > REACH:
        misses.append((xs[-1] + REACH, x2))
    return misses


def overlaps(a, b, dx=0, dy=0):
    """Boxes (x1, y1, x2, y2) a and b closer than dx across and dy along (open intervals)."""
    return a[0] < b[2] + dx and a[2] > b[0] - dx and a[1] < b[3] + dy and a[3] > b[1] - dy


def main():
    path_in = os.environ["TSU_PDN_IN"]
    path_out = os.environ["TSU_PDN_OUT"]
    path_report = os.environ["TSU_PDN_REPORT"]
    check_only = os.environ.get("TSU_PDN_CHECK", "0") == "1"
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path_in)
    block = db.getChip().getBlock()
    tech = db.getTech()
    lines = []

    # THE GRID
    grid = {}
    for name in NETS:
        net = block.findNet(name)
        rails, v2, straps, stack, pads, swire, stitches = [], {}, [], {}, {}, None, {}
        for sw in net.getSWires():
            for box in sw.getWires():
                if box.isVia():
                    via = box.getBlockVia()
                    if via is not None and via.getName()[:5] in STACK:
                        x, y = box.getViaXY()
                        stack.setdefault((x, y), {})[via.getName()[:5]] = via
                    elif via is None and box.getTechVia() is not None and box.getTechVia().getName() == "VIA23":
                        # pdngen draws generated vias only, so a single-cut V2 is a stitch of an earlier run
                        x, y = box.getViaXY()
                        stitches.setdefault(y, []).append(x)
                    continue
                layer = box.getTechLayer().getName()
                shape = box.getWireShapeType()
                if layer == "M2" and shape == "FOLLOWPIN":
                    rails.append((box.xMin(), box.xMax(), center(box)[1]))
                elif layer == "M5" and shape == "STRIPE":
                    straps.append(box)
                    swire = sw
                elif layer == "M3":
                    pads[center(box)] = box
        for (x, y), vias in stack.items():
            if "VIA23" in vias:
                v2.setdefault(y, []).append(x)
        template = None
        for xy, vias in sorted(stack.items()):
            if len(vias) == 3 and xy in pads:
                pad = pads[xy]
                template = (vias, (pad.xMin() - xy[0], pad.yMin() - xy[1], pad.xMax() - xy[0], pad.yMax() - xy[1]),
                            pad.getWireShapeType())
                break
        if template is None or swire is None:
            print(f"PDN repair: no strap via stack of {name} to copy")
            sys.exit(1)
        grid[name] = {"rails": rails, "v2": v2, "straps": straps, "template": template, "swire": swire,
                      "stitches": stitches}

    def connections(name, x1, x2, y):
        g = grid[name]
        return [x for x in g["v2"].get(y, []) + g["stitches"].get(y, []) if x1 <= x <= x2]

    def misses_of(name):
        out = []
        for x1, x2, y in grid[name]["rails"]:
            for a, b in reach_misses(connections(name, x1, x2, y), x1, x2):
                out.append((x1, x2, y, a, b))
        return out

    # PLANS
    joins = []
    stretches = []
    for name in NETS if not check_only else ():
        g = grid[name]
        vias, pad, pad_shape = g["template"]
        m5 = [b for b in via_boxes(vias["VIA45"], 0, 0) if b[0] == "M5"]
        below, above = min(b[2] for b in m5), max(b[4] for b in m5)
        for x1, x2, y, a, b in misses_of(name):
            stretches.append((name, x1, x2, y, a, b))
            for strap in g["straps"]:
                sx, _ = center(strap)
                if not (x1 + 200 <= sx <= x2 - 200 and a - REACH <= sx <= b + REACH):
                    continue
                if any(abs(x - sx) < 200 for x in g["v2"].get(y, [])):
                    continue
                if 0 < y - strap.yMax() <= JOIN:
                    ext = ("M5", strap.xMin(), strap.yMax(), strap.xMax(), y + above)
                elif 0 < strap.yMin() - y <= JOIN:
                    ext = ("M5", strap.xMin(), y + below, strap.xMax(), strap.yMin())
                else:
                    continue
                shapes = [ext, ("M3", sx + pad[0], y + pad[1], sx + pad[2], y + pad[3])]
                for kind in STACK:
                    shapes += via_boxes(vias[kind], sx, y)
                if any(j["net"] == name and j["x"] == sx and j["y"] == y for j in joins):
                    continue
                joins.append({"net": name, "rail": (x1, x2), "x": sx, "y": y, "ext": ext, "shapes": shapes})

    # FOREIGN SHAPES
    # Every shape of another net on the layers that a join or stitch may use, near a planned join or a stretch.
    windows = []
    for j in joins:
        windows.append((min(s[1] for s in j["shapes"]) - CLEAR, min(s[2] for s in j["shapes"]) - CLEAR,
                        max(s[3] for s in j["shapes"]) + CLEAR, max(s[4] for s in j["shapes"]) + CLEAR, j["net"]))
    for name, x1, x2, y, a, b in stretches:
        windows.append((a - REACH - SEEK, y - PITCH // 5, b + REACH + SEEK, y + PITCH // 5, name))
    foreign = {}  # layer -> list of (x1, y1, x2, y2, owner, window nets)
    master_layers = {}
    above_m1_cells = []
    # The grid's own M3 pads and V2 cuts: a stitch keeps the spacing rules to them as well, since a cut
    # beside a stack's cut breaks V2 spacing and an M3 wire merged with a pad changes the cuts' enclosure.
    own = {name: {} for name in NETS}

    def consider(owner, layer, x1, y1, x2, y2):
        if layer not in ROUTING:
            return
        for w in windows:
            if w[4] != owner and x1 < w[2] and x2 > w[0] and y1 < w[3] and y2 > w[1]:
                foreign.setdefault(layer, []).append((x1, y1, x2, y2, owner))
                return

    if windows:
        for net in block.getNets():
            wire = net.getWire()
            if wire is None:
                continue
            itr = odb.dbWirePathItr()
            itr.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while itr.getNextPath(path):
                while itr.getNextShape(shape):
                    s = shape.shape
                    if s.isVia():
                        via = s.getTechVia() or s.getVia()
                        x, y = s.getViaXY()
                        for layer, a, b, c, d in via_boxes(via, x, y):
                            consider(net.getName(), layer, a, b, c, d)
                    else:
                        consider(net.getName(), s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())
        for name in NETS:
            for sw in block.findNet(name).getSWires():
                for box in sw.getWires():
                    if box.isVia():
                        via = box.getBlockVia() or box.getTechVia()
                        x, y = box.getViaXY()
                        shapes = via_boxes(via, x, y)
                    else:
                        shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                    for layer, a, b, c, d in shapes:
                        consider(name, layer, a, b, c, d)
                        if layer in ("M3", "V2"):
                            own[name].setdefault(layer, []).append((a, b, c, d, name))
        # A cell counts as a block over its whole outline on each routing layer that its master draws on.
        # Cells that draw above M1 are also kept apart from the stitches: the detailed placer's check
        # (check_placement, DPL-0010) takes a vertical M2 or M3 wire of a supply net over such a cell as a
        # blocked layer.
        for inst in block.getInsts():
            bbox = inst.getBBox()
            master = inst.getMaster()
            if master.getName() not in master_layers:
                boxes = list(master.getObstructions())
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        boxes += list(mpin.getGeometry())
                layers = {box.getTechLayer() for box in boxes if box.getTechLayer() is not None}
                master_layers[master.getName()] = (
                    {layer.getName() for layer in layers},
                    any(layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 2 for layer in layers))
            names, above_m1 = master_layers[master.getName()]
            for layer in sorted(names & set(ROUTING)):
                consider(inst.getName(), layer, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
            if above_m1 and any(bbox.xMin() < w[2] and bbox.xMax() > w[0] and bbox.yMin() < w[3]
                                and bbox.yMax() > w[1] for w in windows):
                above_m1_cells.append((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax(), inst.getName()))

    def blockers(net, shapes, rules):
        out = set()
        for layer, x1, y1, x2, y2 in shapes:
            for f in foreign.get(layer, []):
                if f[4] != net and rules(layer, (x1, y1, x2, y2), f):
                    out.add(f"{f[4]} on {layer}")
        return sorted(out)

    # JOINS
    def join_rule(layer, mine, f):
        return overlaps(mine, f, CLEAR, CLEAR)

    added_joins = 0
    for j in joins:
        g = grid[j["net"]]
        where = f"{j['net']} rail y {j['y'] / 1000:.3f} um ({j['rail'][0] / 1000:.3f} to {j['rail'][1] / 1000:.3f}), strap x {j['x'] / 1000:.3f}"
        found = blockers(j["net"], j["shapes"], join_rule)
        if found:
            lines.append(f"join left out: {where}: within {CLEAR / 1000:.3f} um of " + ", ".join(found))
            continue
        vias, pad, pad_shape = g["template"]
        _, a, b, c, d = j["ext"]
        odb.dbSBox_create(g["swire"], tech.findLayer("M5"), a, b, c, d, "STRIPE")
        odb.dbSBox_create(g["swire"], tech.findLayer("M3"), j["x"] + pad[0], j["y"] + pad[1], j["x"] + pad[2],
                          j["y"] + pad[3], pad_shape)
        for kind in STACK:
            odb.dbSBox_create(g["swire"], vias[kind], j["x"], j["y"], "STRIPE")
        g["v2"].setdefault(j["y"], []).append(j["x"])
        for layer, x1, y1, x2, y2 in j["shapes"]:
            if layer in ("M3", "V2"):
                own[j["net"]].setdefault(layer, []).append((x1, y1, x2, y2, j["net"]))
        added_joins += 1
        lines.append(f"joined: {where}, strap extended from {b / 1000:.3f} to {d / 1000:.3f} um")

    # STITCHES
    cut = tech.findVia("VIA23")
    cut_boxes = via_boxes(cut, 0, 0)
    m3_layer = tech.findLayer("M3")
    tracks = sorted(block.findTrackGrid(m3_layer).getGridX())
    m3_width = m3_layer.getWidth()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite().getWidth()

    def stitch_rule(layer, mine, f):
        if layer == "V2":
            return overlaps(mine, f, V2_SPACE, V2_SPACE)
        if layer == "M3":
            if overlaps(mine, f, M3_SIDE, M3_END):
                return True
            # a wire on the next track that does not run past both ends faces a corner
            near = overlaps(mine, f, M3_SIDE + M3_CORNER, M3_CORNER)
            past = f[1] <= mine[1] - M3_CORNER and f[3] >= mine[3] + M3_CORNER
            return near and not past
        return False  # the cuts' M2 boxes lie within the rails, which are the net's own

    def rail_at(name, x, y):
        for x1, x2, ry in grid[name]["rails"]:
            if ry == y and x1 <= x <= x2:
                return (x1, x2, ry)
        return None

    added_stitches = 0
    for name in NETS if not check_only else ():
        g = grid[name]
        for x1, x2, y, a, b in misses_of(name):
            left_out = 0
            placed = 0
            target = a
            while target <= b:
                best = None
                lo = bisect.bisect_left(tracks, target - SEEK)
                hi = bisect.bisect_right(tracks, target + SEEK)
                for x in sorted(tracks[lo:hi], key=lambda t: abs(t - target)):
                    if not x1 + 100 <= x <= x2 - 100:
                        continue
                    for other in (y - RAIL_PITCH, y + RAIL_PITCH):
                        partner = rail_at(name, x, other)
                        if partner is None:
                            continue
                        conn = connections(name, partner[0], partner[1], other)
                        if not conn or min(abs(c - x) for c in conn) > REACH:
                            continue
                        low, high = min(y, other), max(y, other)
                        # The wire runs from rail centre to rail centre, so that it lies over the two rows
                        # between them alone; the cuts' M3 boxes give the end enclosure.
                        shapes = [("M3", x - m3_width // 2, low, x + m3_width // 2, high)]
                        shapes += via_boxes(cut, x, y) + via_boxes(cut, x, other)
                        if blockers(name, shapes, stitch_rule):
                            continue
                        if any(stitch_rule(layer, (x1, y1, x2, y2), f) for layer, x1, y1, x2, y2 in shapes
                               for f in own[name].get(layer, [])):
                            continue
                        site_lo = core.xMin() + (x - m3_width // 2 - core.xMin()) // site * site
                        site_hi = core.xMin() + -(-(x + m3_width // 2 - core.xMin()) // site) * site
                        if any(c[0] < site_hi and c[2] > site_lo and c[1] < high and c[3] > low
                               for c in above_m1_cells):
                            continue
                        best = (x, other, shapes)
                        break
                    if best:
                        break
                if best is None:
                    left_out += 1
                else:
                    x, other, shapes = best
                    _, sx1, sy1, sx2, sy2 = shapes[0]
                    odb.dbSBox_create(g["swire"], m3_layer, sx1, sy1, sx2, sy2, "STRIPE")
                    odb.dbSBox_create(g["swire"], cut, x, y, "STRIPE")
                    odb.dbSBox_create(g["swire"], cut, x, other, "STRIPE")
                    g["stitches"].setdefault(y, []).append(x)
                    for layer, fx1, fy1, fx2, fy2 in shapes:
                        if layer in ("M3", "V2"):
                            own[name].setdefault(layer, []).append((fx1, fy1, fx2, fy2, name))
                    placed += 1
                target += STEP
            added_stitches += placed
            lines.append(f"stitched: {name} rail y {y / 1000:.3f} um, x {a / 1000:.3f} to {b / 1000:.3f} um: "
                         f"{placed} stitches, {left_out} places with no free track")

    # RESULT
    left = 0
    for name in NETS:
        for x1, x2, y, a, b in misses_of(name):
            left += 1
            lines.append(f"beyond reach: {name} rail y {y / 1000:.3f} um, x {a / 1000:.3f} to {b / 1000:.3f} um")
    summary = (f"pdn repair{' (check only)' if check_only else ''}: {left if check_only else len(stretches)} rail stretches beyond {REACH / 1000:.1f} um of a connection, "
               f"{added_joins} of {len(joins)} strap joins and {added_stitches} stitches added, {left} stretches left")
    lines.append(summary)
    with open(path_report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if left:
        print("PDN repair: rails remain beyond reach of the grid")
        sys.exit(1)
    if not check_only:
        odb.write_db(db, path_out)


main()

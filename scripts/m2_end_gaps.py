"""M2 end-to-end gaps of a routed database: a diagnostic, not a check.

Merges each signal net's M2 wires and the M2 pads of its M1-M2 and M2-M3
vias on each M2 track, lists the gaps between two nets' shapes on one
track that are under the end-to-end spacing, and sorts them by what faces
across the gap: M1-M2 pads on two pins of one cell, of two cells, an
M1-M2 against an M2-M3 pad, or other shapes. Cells are counted with their
instances in the database.

  openroad -python -exit scripts/m2_end_gaps.py DB [X0 Y0 X1 Y1]

DB is an .odb; the window is in um (the whole block without it). The run
record Tile back end, Pass 10, gives its reading of pass 9's route.
"""
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

END_TO_END = 0.031  # um: the kit's M2 ENDTOEND spacing


def main():
    if len(sys.argv) not in (2, 6):
        sys.exit(__doc__)
    tech = Tech()  # kept: the design reads its database through it
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    if block is None:
        sys.exit("m2_end_gaps: %s holds no block" % sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    if len(sys.argv) == 6:
        x0, y0, x1, y1 = [int(float(v) * dbu) for v in sys.argv[2:6]]
    else:
        box = block.getDieArea()
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    limit = int(round(END_TO_END * dbu))

    # track centre -> [(xlo, xhi, net name, end kind)]; an M1-M2 pad keeps
    # its via centre so that its pin's cell can be found
    tracks = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(net.getWire())
        path = odb.dbWirePath()
        while itr.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None or via.getName() not in ("VIA12", "VIA23"):
                        continue
                    box = shape.getBox()
                    cx = (box.xMin() + box.xMax()) // 2
                    cy = (box.yMin() + box.yMax()) // 2
                    pads = [b for b in via.getBoxes()
                            if b.getTechLayer() is not None and b.getTechLayer().getName() == "M2"]
                    if len(pads) != 1:
                        sys.exit("m2_end_gaps: via %s has %d M2 shapes" % (via.getName(), len(pads)))
                    pad = pads[0]
                    xlo, xhi = cx + pad.xMin(), cx + pad.xMax()
                    ylo, yhi = cy + pad.yMin(), cy + pad.yMax()
                    kind = ("V1", cx, cy) if via.getName() == "VIA12" else ("V2",)
                elif shape.getTechLayer().getName() == "M2":
                    box = shape.getBox()
                    xlo, xhi, ylo, yhi = box.xMin(), box.xMax(), box.yMin(), box.yMax()
                    kind = ("wire",)
                else:
                    continue
                if xhi < x0 or xlo > x1 or yhi < y0 or ylo > y1:
                    continue
                tracks[(ylo + yhi) // 2].append((xlo, xhi, net.getName(), kind))

    def cell_of(net_name, kind):
        if kind[0] != "V1":
            return None
        _, x, y = kind
        for iterm in block.findNet(net_name).getITerms():
            box = iterm.getInst().getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                return iterm.getInst()
        return None

    widths = defaultdict(int)
    classes = defaultdict(int)
    cells = defaultdict(int)
    for shapes in tracks.values():
        by_net = defaultdict(list)
        for item in shapes:
            by_net[item[2]].append(item)
        runs = []  # [lo, hi, kind at lo, kind at hi, net]
        for name, items in by_net.items():
            items.sort(key=lambda item: (item[0], item[1]))
            run = None
            for xlo, xhi, _, kind in items:
                if run and xlo <= run[1]:
                    if xhi > run[1] or (xhi == run[1] and kind[0] != "wire"):
                        run[1], run[3] = max(xhi, run[1]), kind
                    continue
                if run:
                    runs.append(run)
                run = [xlo, xhi, kind, kind, name]
            runs.append(run)
        runs.sort(key=lambda run: (run[0], run[1]))
        for left, right in zip(runs, runs[1:]):
            gap = right[0] - left[1]
            if left[4] == right[4] or not 0 < gap < limit:
                continue
            widths[gap] += 1
            a, b = cell_of(left[4], left[3]), cell_of(right[4], right[2])
            if a and b and a == b:
                classes["M1-M2 pads on two pins of one cell"] += 1
                cells[a.getMaster().getName()] += 1
            elif a and b:
                classes["M1-M2 pads on pins of two cells"] += 1
            elif a or b:
                classes["an M1-M2 pad and another shape"] += 1
            else:
                classes["other shapes"] += 1

    instances = defaultdict(int)
    for inst in block.getInsts():
        instances[inst.getMaster().getName()] += 1
    total = sum(widths.values())
    print("m2_end_gaps: %d gaps under %d nm between two nets on one M2 track" % (total, limit * 1000 // dbu))
    print("widths (nm: count): %s" % ", ".join(
        "%d: %d" % (w * 1000 // dbu, n) for w, n in sorted(widths.items())))
    for name, n in sorted(classes.items(), key=lambda item: -item[1]):
        print("  %6d  %s" % (n, name))
    print("cells with gaps inside them (gaps, instances):")
    for name, n in sorted(cells.items(), key=lambda item: -item[1]):
        print("  %6d  %6d  %s" % (n, instances[name], name))


main()

# Tile route mending: reroute the nets around the router's last violations
# with every other net's wires held in place.
#
# The router keeps no markers in a written database, and a router run on a
# routed tile rechecks every worker (about 45 minutes an incremental pass),
# so the few places that a route leaves are mended here instead. The report
# of the route that made the database gives the places: violations closer
# than MEND_MARGIN are grouped into windows, and each window grows by the
# margin. Every signal net with a wire in a window is a net to reroute. The
# wires of all other nets are copied into special wires of their net, which
# the router takes as fixed, and detached; the nets to reroute lose their
# wires and keep their global-route guides. After the router's passes the
# special copies go and the detached wires are attached again, so nothing
# outside the rerouted nets changes.
#
# Run as: openroad -python -exit flow/tile/mend.py
# Environment: MEND_IN (database), MEND_REPORT (the router's report of it),
# MEND_OUT (database written), MEND_WINDOWS (windows written, um, one a
# line), MEND_MARGIN (um, default 2.0), MEND_ITERATIONS (router passes,
# default 20), THREADS.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"mend: {name} is not set")
    return value


source = env("MEND_IN")
report = env("MEND_REPORT")
result = env("MEND_OUT")
windows_file = env("MEND_WINDOWS")
margin = float(env("MEND_MARGIN", "2.0"))
iterations = int(env("MEND_ITERATIONS", "20"))
threads = int(env("THREADS", "4"))
began = time.time()

# Violation boxes from the router's report, in um
pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
boxes = []
with open(report) as text:
    for line in text:
        if "bbox =" in line:
            found = pattern.search(line)
            if not found:
                sys.exit(f"mend: unparsed line in {report}: {line.strip()}")
            boxes.append([float(v) for v in found.groups()[:4]])
# Nets that the report names as a violation's sources
named = set()
with open(report) as text:
    for line in text:
        if line.strip().startswith("srcs:"):
            for source_name in line.split()[1:]:
                if source_name.startswith("net:"):
                    named.add(source_name[4:])
count = sum(1 for line in open(report) if line.startswith("violation type:"))
if count != len(boxes):
    sys.exit(f"mend: {report} names {count} violations but gives {len(boxes)} boxes")
print(f"mend: {len(boxes)} violations in {report}")
if not boxes:
    sys.exit("mend: no violation to mend; the route is clean as it stands")


def near(a, b, gap):
    return a[0] - gap <= b[2] and b[0] - gap <= a[2] and a[1] - gap <= b[3] and b[1] - gap <= a[3]


# Group the boxes into windows
windows = []
for box in boxes:
    box = list(box)
    merged = True
    while merged:
        merged = False
        for other in windows:
            if near(box, other, margin):
                windows.remove(other)
                box = [min(box[0], other[0]), min(box[1], other[1]),
                       max(box[2], other[2]), max(box[3], other[3])]
                merged = True
                break
    windows.append(box)
windows = [[w[0] - margin, w[1] - margin, w[2] + margin, w[3] + margin] for w in windows]
with open(windows_file, "w") as out:
    for w in windows:
        out.write("%.3f %.3f %.3f %.3f\n" % tuple(w))
for w in windows:
    print("mend: window (%.3f, %.3f) - (%.3f, %.3f) um" % tuple(w))

tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString(f"set_thread_count {threads}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
windows_dbu = [[int(round(v * dbu)) for v in w] for w in windows]


def in_window(x0, y0, x1, y1):
    for w in windows_dbu:
        if x1 > w[0] and x0 < w[2] and y1 > w[1] and y0 < w[3]:
            return True
    return False


def shapes(wire):
    """Every shape of a wire: ('box', layer, rect) or ('via', via, x, y, tech)"""
    found = []
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getType() == odb.dbShape.TECH_VIA:
                    found.append(("via", shape.getTechVia(), x, y, True))
                else:
                    found.append(("via", shape.getVia(), x, y, False))
            else:
                found.append(("box", shape.getTechLayer(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def touches(found):
    for item in found:
        if item[0] == "box":
            if in_window(*item[2]):
                return True
        else:
            via = item[1]
            box = via.getBBox()
            if in_window(item[2] + box.xMin(), item[3] + box.yMin(),
                         item[2] + box.xMax(), item[3] + box.yMax()):
                return True
    return False


# Sort the signal nets into those to reroute and those held
reroute = []
held = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    found = shapes(wire)
    if net.getName() in named or net.getName().replace("[", "\\[").replace("]", "\\]") in named \
            or touches(found):
        reroute.append(net)
    else:
        held.append((net, wire, found))
# The report escapes brackets as the database's names may or may not
names = {net.getName() for net in block.getNets()}
missing = {name for name in named if name not in names and name.replace("\\", "") not in names}
if missing:
    sys.exit(f"mend: the report names nets that the database lacks, e.g. {sorted(missing)[:5]}")
print(f"mend: {len(reroute)} nets to reroute ({len(named)} named by the report), {len(held)} held "
      f"({time.time() - began:.0f} s)")
unguided = [net.getName() for net in reroute if len(net.getGuides()) == 0]
if unguided:
    sys.exit(f"mend: {len(unguided)} nets to reroute have no guides, e.g. {unguided[:5]}")
with open(windows_file, "a") as out:
    for net in reroute:
        out.write(f"net {net.getName()}\n")

# Hold: special copies of the wires, the wires detached
for net, wire, found in held:
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in found:
        if item[0] == "box":
            x0, y0, x1, y1 = item[2]
            odb.dbSBox_create(swire, item[1], x0, y0, x1, y1, "NONE")
        else:
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
    wire.detach()
    net.setSpecial()

# The router reads every net's guides, and stops on those of held nets,
# whose pins are now special: keep them aside and put them back after
guides = []
for net, wire, found in held:
    for guide in list(net.getGuides()):
        box = guide.getBox()
        guides.append((net, guide.getLayer(), guide.getViaLayer(),
                       odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                       guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
        odb.dbGuide.destroy(guide)
old_length = 0
for net in reroute:
    wire = net.getWire()
    old_length += wire.getLength()
    odb.dbWire_destroy(wire)
print(f"mend: held wires copied, {old_length / dbu:.1f} um of wire removed "
      f"({time.time() - began:.0f} s)")

# Route the nets to reroute, on the route stage's layers
design.evalTclString("set_routing_layers -signal M2-M6 -clock M4-M6")
drc_report = os.path.splitext(result)[0] + "_drc.rpt"
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1 "
                     f"-droute_end_iter {iterations}")
violations = int(design.evalTclString("detailed_route_num_drvs"))

# Restore the held nets
for net, wire, found in held:
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
for net, layer, via_layer, box, congested, to_term, jumper in guides:
    guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
    guide.setIsConnectedToTerm(to_term)
    guide.setIsJumper(jumper)
new_length = sum(net.getWire().getLength() for net in reroute if net.getWire() is not None)
unrouted = [net.getName() for net in reroute if net.getWire() is None]
if unrouted:
    sys.exit(f"mend: {len(unrouted)} nets left without wires, e.g. {unrouted[:5]}")
design.writeDb(result)
print(f"mend: done, {violations} violations of the rerouted nets, {len(reroute)} nets "
      f"rerouted, {old_length / dbu:.1f} um of wire before, {new_length / dbu:.1f} um after "
      f"({time.time() - began:.0f} s)")
if violations:
    sys.exit(f"mend: {violations} violations remain after {iterations} passes")

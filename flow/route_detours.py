"""Routing detour report for a routed database (run under openroad -python).

For every signal net with wires, compares the routed length (sum of the
wire segments' lengths, vias left out) with the half-perimeter of the
box around its pins (instance pins at their cells' origins, top ports at
their first pin location).  A net is a detour when its routed length is
more than DETOUR_RATIO times that half-perimeter and more than
DETOUR_MIN_UM microns longer than it.

Environment:
  DETOUR_DB      routed database to read (required)
  DETOUR_OUT     report file to write (required)
  DETOUR_RATIO   ratio limit (default 3)
  DETOUR_MIN_UM  excess length in microns below which no net counts (default 150)
  DETOUR_LIMIT   number of detour nets allowed before the script exits 1 (default 0)

Exit status 1 when the database cannot be read, when no net has wires
(an unrouted database is no pass), or when more nets than DETOUR_LIMIT
are detours.  Run 48's first ECO round (records: runs/top_closure.rst,
section "Run 49") is the bad input it was first seen to fail on.
"""
import os
import sys

import odb


def fail(msg):
    print("route_detours: " + msg, file=sys.stderr)
    sys.exit(1)


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail("%s is not set" % name)
    return value


def routed_length(wire):
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    total = 0
    layers = {}
    while it.getNextPath(path):
        while it.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                continue
            length = max(s.xMax() - s.xMin(), s.yMax() - s.yMin())
            total += length
            name = s.getTechLayer().getName()
            layers[name] = layers.get(name, 0) + length
    return total, layers


def pin_box(net):
    xs, ys = [], []
    for it in net.getITerms():
        x, y = it.getInst().getLocation()
        xs.append(x)
        ys.append(y)
    for bt in net.getBTerms():
        ok, x, y = bt.getFirstPinLocation()
        if ok:
            xs.append(x)
            ys.append(y)
    if len(xs) < 2:
        return 0
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    db_path = env("DETOUR_DB")
    out_path = env("DETOUR_OUT")
    ratio = float(env("DETOUR_RATIO", "3"))
    min_um = float(env("DETOUR_MIN_UM", "150"))
    limit = int(env("DETOUR_LIMIT", "0"))
    if not os.path.exists(db_path):
        fail("no database " + db_path)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, db_path)
    if db is None or db.getChip() is None:
        fail("cannot read " + db_path)
    block = db.getChip().getBlock()
    dbu = float(block.getDefUnits())
    routed = 0
    detours = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        length, layers = routed_length(wire)
        hpwl = pin_box(net)
        excess = (length - hpwl) / dbu
        if length > ratio * hpwl and excess > min_um:
            detours.append((excess, net.getName(), length / dbu, hpwl / dbu, layers))
    if routed == 0:
        fail("no net of %s has wires" % db_path)
    detours.sort(reverse=True)
    with open(out_path, "w") as out:
        out.write("Routing detours of %s\n" % db_path)
        out.write("limit: routed length over %.1f x pin box half-perimeter and over %.0f um beyond it\n"
                  % (ratio, min_um))
        out.write("nets with wires: %d\n" % routed)
        out.write("detour nets: %d\n" % len(detours))
        out.write("%-48s %10s %10s  %s\n" % ("net", "routed um", "box um", "by layer (um)"))
        for excess, name, length, hpwl, layers in detours[:60]:
            by_layer = " ".join("%s:%.0f" % (k, v / dbu) for k, v in sorted(layers.items()))
            out.write("%-48s %10.1f %10.1f  %s\n" % (name, length, hpwl, by_layer))
    print("route_detours: %d detour nets of %d routed (%s)" % (len(detours), routed, out_path))
    if len(detours) > limit:
        sys.exit(1)


main()

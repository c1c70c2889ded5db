"""First step of the top's mend: the partitions' obstructions over their routed layouts.

Run by the 5_mend stage as `openroad -python flow/top_obstruct.py`, with
TOP_BUILD, TOP_PARTITION_LEFS (the floorplan abstracts), TOP_BLOCK_LEFS (the
block abstracts of flow/block_abstract.py), OBSTRUCT_IN and OBSTRUCT_OUT
(databases by stage name) and OBSTRUCT_DRC (the last route's violations).

The block abstracts' obstructions are added to the partition masters, and
every shape of a top net that overlaps, with a positive area, the part of an
obstruction that the floorplan abstract left open (the band, same layer) is
listed in OBSTRUCT_OUT.drc.rpt as net:NAME, after a copy of the last route's
violations. The repair round that follows (flow/top_fix.tcl, edit step with
FIX_DRC) takes those nets' wires off, makes their guides again and routes the
whole top. OBSTRUCT_MOVES names a list of cells to move to free sites
first, whose nets are listed as well. With OBSTRUCT_DRC empty the step only
searches, and writes OBSTRUCT_OUT.rpt and no database.
"""
import os
import re
import sys

import odb


def fail(message):
    sys.exit(f"[ERROR FLW-0240] top_obstruct: {message}")


def read_block_abstract(path):
    """The macro's name and its OBS rectangles by layer, in microns."""
    with open(path) as source:
        text = source.read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if len(macros) != 1 or not obs:
        fail(f"{path} holds {len(macros)} macros and {'an' if obs else 'no'} OBS section")
    rects = {}
    layer = None
    for line in obs.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 3:
            layer = fields[1]
            rects.setdefault(layer, [])
        elif fields[:1] == ["RECT"] and len(fields) == 6 and layer is not None:
            rects[layer].append([float(value) for value in fields[1:5]])
        else:
            fail(f"{path}: unread line in OBS: {line.strip()}")
    return macros[0], rects


def subtract(outer, inner):
    """outer minus inner, as up to four rectangles (x1, y1, x2, y2)."""
    x1, y1, x2, y2 = outer
    a1, b1, a2, b2 = max(inner[0], x1), max(inner[1], y1), min(inner[2], x2), min(inner[3], y2)
    if a1 >= a2 or b1 >= b2:
        return [outer]
    pieces = [(x1, y1, x2, b1), (x1, b2, x2, y2), (x1, b1, a1, b2), (a2, b1, x2, b2)]
    return [p for p in pieces if p[0] < p[2] and p[1] < p[3]]


def place(inst, rect):
    """A rectangle of the master in the top's coordinates, for the orientations without rotation."""
    box = inst.getBBox()
    x1, y1, x2, y2 = rect
    orient = inst.getOrient()
    if orient == "R0":
        return (box.xMin() + x1, box.yMin() + y1, box.xMin() + x2, box.yMin() + y2)
    if orient == "MX":
        return (box.xMin() + x1, box.yMax() - y2, box.xMin() + x2, box.yMax() - y1)
    if orient == "MY":
        return (box.xMax() - x2, box.yMin() + y1, box.xMax() - x1, box.yMin() + y2)
    if orient == "R180":
        return (box.xMax() - x2, box.yMax() - y2, box.xMax() - x1, box.yMax() - y1)
    fail(f"{inst.getName()} stands in orientation {orient}, which this step does not place")


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def move_cells(block, path, scale):
    """Place each listed cell at its new site, which must be free, and name the nets it touches."""
    lines = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                fail(f"{path}:{number}: expected an instance and x and y in um")
            name, x, y = fields[0], round(float(fields[1]) * scale), round(float(fields[2]) * scale)
            inst = block.findInst(name)
            if inst is None:
                fail(f"{path}:{number}: no instance {name}")
            width = inst.getMaster().getWidth()
            rows = [row for row in block.getRows() if row.getBBox().yMin() == y
                    and row.getBBox().xMin() <= x and x + width <= row.getBBox().xMax()]
            if len(rows) != 1 or (x - rows[0].getBBox().xMin()) % rows[0].getSite().getWidth():
                fail(f"{path}:{number}: ({x / scale}, {y / scale}) um is not a site of one row for {name}")
            for other in block.getInsts():
                box = other.getBBox()
                if other != inst and box.yMin() < y + inst.getMaster().getHeight() and box.yMax() > y \
                        and box.xMin() < x + width and box.xMax() > x:
                    fail(f"{path}:{number}: {name} at ({x / scale}, {y / scale}) um would overlap {other.getName()}")
            old_x, old_y = inst.getBBox().xMin(), inst.getBBox().yMin()
            inst.setOrient(rows[0].getOrient())
            inst.setLocation(x, y)
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and not net.isSpecial():
                    lines.append(f"moved cell: net:{net.getName()} inst:{name} from "
                                 f"({old_x / scale:.3f}, {old_y / scale:.3f}) to "
                                 f"({x / scale:.3f}, {y / scale:.3f}) um")
    return lines


def main():
    build = os.environ["TOP_BUILD"]
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{build}/{os.environ['OBSTRUCT_IN']}.odb")
    tech = db.getTech()
    block = db.getChip().getBlock()
    scale = tech.getDbUnitsPerMicron()
    report_lines = []

    # Bands in the top's coordinates, by layer name
    floorplan = dict(read_block_abstract(path) for path in os.environ["TOP_PARTITION_LEFS"].split())
    bands = {}
    for path in os.environ["TOP_BLOCK_LEFS"].split():
        name, rects = read_block_abstract(path)
        master = db.findMaster(name)
        if master is None or name not in floorplan:
            fail(f"{name} has no master in the database or no floorplan abstract")
        held = {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for box in master.getObstructions()}
        instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
        if not instances:
            fail(f"no instance of {name} in the database")
        for layer_name, layer_rects in rects.items():
            layer = tech.findLayer(layer_name)
            if layer is None:
                fail(f"{path} obstructs layer {layer_name}, which the technology does not hold")
            # The block abstract holds the floorplan's rectangle and, where the
            # routed shapes reach beyond it, a larger one that covers it.
            old = floorplan[name].get(layer_name, [])
            if len(old) > 1 or not 1 <= len(layer_rects) <= 2 or (len(layer_rects) == 2 and layer_rects[0] not in old):
                fail(f"{name} on {layer_name}: {len(layer_rects)} block and {len(old)} floorplan obstructions, "
                     f"which this step does not read")
            new = tuple(round(value * scale) for value in layer_rects[-1])
            pieces = subtract(new, tuple(round(value * scale) for value in old[0])) if old else [new]
            # A database that holds the obstructions already (the mend's own
            # result) is only searched.
            for rect in layer_rects:
                box = tuple(round(value * scale) for value in rect)
                if (layer_name, *box) not in held:
                    odb.dbBox_create(master, layer, *box)
            report_lines.append(f"# {name} {layer_name}: obstruction ({', '.join(f'{v / scale:.3f}' for v in new)}) um; "
                                f"band {len(pieces)} rectangles")
            for inst in instances:
                for piece in pieces:
                    bands.setdefault(layer_name, []).append((inst.getName(), place(inst, piece)))

    # Cell moves of the mend
    moved_nets = []
    moves = os.environ.get("OBSTRUCT_MOVES", "")
    if moves:
        moved_nets = move_cells(block, moves, scale)

    # Shapes of top nets in the bands
    crossings = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        found = {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                boxes = []
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    if via is None:
                        fail(f"a via of {net.getName()} names no via definition")
                    # The via's boxes sit around its origin: move them by the
                    # distance between the via's own box and the placed shape.
                    own = via.getBBox()
                    dx = shape.shape.xMin() - own.xMin()
                    dy = shape.shape.yMin() - own.yMin()
                    for box in via.getBoxes():
                        boxes.append((box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy,
                                                           box.xMax() + dx, box.yMax() + dy)))
                else:
                    box = shape.shape
                    boxes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                for layer, rect in boxes:
                    if layer is None or layer.getName() not in bands:
                        continue
                    for inst_name, band in bands[layer.getName()]:
                        if overlap_area(rect, band) > 0:
                            found.setdefault((inst_name, layer.getName()), rect)
        for (inst_name, layer_name), rect in sorted(found.items()):
            crossings.append(f"band crossing: net:{net.getName()} inst:{inst_name} layer {layer_name} "
                             f"shape ({', '.join(f'{v / scale:.3f}' for v in rect)}) um")

    out = os.environ["OBSTRUCT_OUT"]
    if not os.environ["OBSTRUCT_DRC"]:
        with open(f"{build}/{out}.rpt", "w") as report:
            report.write(f"# Top nets' shapes in the bands of the floorplan abstracts, "
                         f"{os.environ['OBSTRUCT_IN']}: {len(crossings)}\n")
            report.write("\n".join(crossings) + ("\n" if crossings else ""))
        print(f"[INFO FLW-0242] band crossings left: {len(crossings)}")
        return

    drc_path = f"{build}/{os.environ['OBSTRUCT_DRC']}"
    if not os.path.exists(drc_path):
        fail(f"no report of the last detailed route ({drc_path})")
    with open(drc_path) as source:
        last_route = source.read()
    with open(f"{build}/{out}.drc.rpt", "w") as report:
        report.write(f"# The last detailed route's violations ({os.environ['OBSTRUCT_DRC']}), copied\n")
        report.write(last_route if last_route.endswith("\n") or not last_route else last_route + "\n")
        report.write(f"# Top nets' shapes in the bands that the block abstracts now obstruct: "
                     f"{len(crossings)} (net, partition, layer)\n")
        report.write("\n".join(report_lines + crossings) + "\n")
        report.write(f"# Nets of the cells that {moves or 'no move list'} moves: {len(moved_nets)}\n")
        report.write("".join(line + "\n" for line in moved_nets))
    print(f"[INFO FLW-0241] band crossings: {len(crossings)} on "
          f"{len(set(line.split()[2] for line in crossings))} nets")
    odb.write_db(db, f"{build}/{out}.odb")


if __name__ == "__main__":
    main()

"""A partition's abstract with obstructions that cover its routed layout.

Run as `openroad -python flow/block_abstract.py FLOORPLAN_LEF ROUTED_ODB BLOCK_LEF`.

The partition's floorplan stage writes its abstract with OpenROAD's
write_abstract_lef -bloat_occupied_layers, whose obstructions cover only what
the floorplan holds. The routed are_port_w has M2 to M4 wires up to 0.8 um
beyond them along its north edge, and the top's route, which sees only the
abstract, ran wires of its own there (lvs on run 70: three shorts). Each
layer's obstruction here is the floorplan's rectangle and, where it is
larger, the bounding box of that rectangle and of every shape of the routed
partition on that layer: wires and via enclosures of signal and supply nets,
and the cells' outlines on M1 and the threshold layers. The pins and the rest
of the file are copied unchanged.
Obstructing the whole block instead took the channels' last micron from the
top's route (run 73: 36 violations).
"""
import re
import sys

import odb

CELL_LAYERS = ("M1", "LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP")


def fail(message):
    sys.exit(f"[ERROR FLW-0243] block_abstract: {message}")


def read_obstructions(text):
    """The SIZE in microns and the OBS section's single rectangle by layer."""
    size = re.search(r"^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;$", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if len(re.findall(r"^MACRO \S+$", text, re.M)) != 1 or not size or not obs:
        fail("the abstract needs one MACRO with a SIZE and an OBS section")
    rects = {}
    layer = None
    for line in obs.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 3 and fields[2] == ";":
            layer = fields[1]
            rects[layer] = []
        elif fields[:1] == ["RECT"] and len(fields) == 6 and fields[5] == ";" and layer is not None:
            rects[layer].append([float(value) for value in fields[1:5]])
        else:
            fail(f"unread line in OBS: {line.strip()}")
    for layer, layer_rects in rects.items():
        if len(layer_rects) != 1:
            fail(f"{len(layer_rects)} rectangles on {layer}; this step reads one a layer")
    if not any(re.fullmatch(r"M[1-6]", layer) for layer in rects):
        fail("the OBS section obstructs no routing layer")
    return [float(value) for value in size.groups()], obs, {k: v[0] for k, v in rects.items()}


def routed_extents(path, layers):
    """Bounding box of the routed block's shapes on each of the given layers, in dbu."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    extents = {}

    def add(layer_name, box):
        if layer_name not in layers:
            return
        old = extents.get(layer_name)
        extents[layer_name] = box if old is None else (
            min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path_item = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path_item):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        own = via.getBBox()
                        dx, dy = item.xMin() - own.xMin(), item.yMin() - own.yMin()
                        for box in via.getBoxes():
                            add(box.getTechLayer().getName(),
                                (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))
                    else:
                        add(item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    center = box.getViaXY()
                    for part in via.getBoxes():
                        add(part.getTechLayer().getName(),
                            (part.xMin() + center[0], part.yMin() + center[1],
                             part.xMax() + center[0], part.yMax() + center[1]))
                else:
                    add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        box = inst.getBBox()
        for layer_name in CELL_LAYERS:
            add(layer_name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return extents, db.getTech().getDbUnitsPerMicron()


def main():
    if len(sys.argv) != 4:
        fail("usage: block_abstract.py FLOORPLAN_LEF ROUTED_ODB BLOCK_LEF")
    with open(sys.argv[1]) as source:
        text = source.read()
    (width, height), obs, rects = read_obstructions(text)
    extents, scale = routed_extents(sys.argv[2], set(rects))
    body = ""
    for layer, rect in rects.items():
        x1, y1, x2, y2 = rect
        if layer in extents:
            e = [value / scale for value in extents[layer]]
            x1, y1, x2, y2 = min(x1, e[0]), min(y1, e[1]), max(x2, e[2]), max(y2, e[3])
        x1, y1, x2, y2 = max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)
        # The floorplan's rectangle stays beside the larger one, as the mend
        # adds the larger one to the database, which cannot drop the first.
        body += f"    LAYER {layer} ;\n     RECT  {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;\n"
        if [x1, y1, x2, y2] != rect:
            body += f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n"
    with open(sys.argv[3], "w") as target:
        target.write(text[:obs.start(1)] + body + text[obs.end(1):])


if __name__ == "__main__":
    main()

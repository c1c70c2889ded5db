import os
import re
import sys

import odb

odb_path, level_tcl = sys.argv[-2], sys.argv[-1]
failures = []
passes = []


def report(name, ok, detail):
    (passes if ok else failures).append(name)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


# Settings of the level, its shared file and the kit configuration
flow_dir = os.environ.get("FLOW_DIR", os.path.dirname(os.path.abspath(sys.argv[0])))


def tcl_settings(path):
    values = {}
    for line in open(path):
        source = re.match(r"\s*source\s+(\S+)", line)
        if source:
            values.update(tcl_settings(source.group(1).replace("$::env(FLOW_DIR)", flow_dir)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def make_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


settings = tcl_settings(level_tcl)
kit = make_settings(os.path.join(flow_dir, "config.mk"))
required = ["utilization", "core_margin", "pin_corner_keepout", "scan_chains", "link_edge", "core_edge",
            "pin_layer", "raw_clocks", "area_growth"]
missing = [name for name in required if name not in settings]
missing += [name for name in ["MAX_ROUTING_LAYER", "SUPPLY_PIN_LAYER"] if name not in kit]
if missing:
    report("settings", False, "missing " + " ".join(missing))
    sys.exit(1)

db = odb.dbDatabase.create()
db = odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / unit


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# Flow settings against the targets
report("setting utilization", float(settings["utilization"]) == 58.0,
       f"{settings['utilization']}% (target 58% in a partition)")
report("setting routing layers", kit["MAX_ROUTING_LAYER"] == "M6",
       f"top routing layer {kit['MAX_ROUTING_LAYER']} (partitions route M1 to M6)")
report("setting supply pins", kit["SUPPLY_PIN_LAYER"] == "M6", f"supply pins on {kit['SUPPLY_PIN_LAYER']} (M6)")
report("setting pin layer", layer_number(settings["pin_layer"]) <= 6, f"signal pins on {settings['pin_layer']}")
report("setting scan chains", int(settings["scan_chains"]) == 8, f"{settings['scan_chains']} chains (8)")

# Utilization of the placed design
area = 0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
        continue
    area += um(master.getWidth()) * um(master.getHeight())
    cells += 1
core_area = um(core.dx()) * um(core.dy())
utilization = 100.0 * area / core_area
target = float(settings["utilization"])
floor = target / (1.0 + float(settings["area_growth"])) - 3.0
report("utilization", floor <= utilization <= target,
       f"{utilization:.1f}% of {core_area:.0f} um2 by {cells} cells (from {floor:.1f}% to {target:.1f}%)")

# Keep-outs: the core margin and the pin-free corners
margin = round(float(settings["core_margin"]) * unit)
insets = [core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()]
report("keep-out core margin", all(inset >= margin for inset in insets),
       "core inset " + " ".join(f"{um(inset):.3f}" for inset in insets) + f" um (at least {um(margin):.3f})")
outside = []
unplaced = []
for inst in block.getInsts():
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        outside.append(inst.getName())
report("keep-out placement", not outside and not unplaced,
       f"{len(outside)} cells outside the core, {len(unplaced)} unplaced" + (f" ({outside[0]})" if outside else ""))

corner = round(float(settings["pin_corner_keepout"]) * unit)
edges = {"west": lambda b: b.xMin() <= die.xMin(), "east": lambda b: b.xMax() >= die.xMax(),
         "south": lambda b: b.yMin() <= die.yMin(), "north": lambda b: b.yMax() >= die.yMax()}
in_corner = []
wrong_side = []
wrong_layer = []
unplaced_pins = []
signal_pins = 0
supply_layers = set()
for bterm in block.getBTerms():
    net = bterm.getNet()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if net.getSigType() in ("POWER", "GROUND"):
        supply_layers.update(box.getTechLayer().getName() for box in boxes)
        continue
    signal_pins += 1
    name = bterm.getName()
    if not boxes:
        unplaced_pins.append(name)
        continue
    box = boxes[0]
    side = settings["link_edge"] if name.startswith("lnk_") else settings["core_edge"]
    if not edges[side](box):
        wrong_side.append(f"{name} (not on the {side} edge)")
    if box.getTechLayer().getName() != settings["pin_layer"] or layer_number(box.getTechLayer().getName()) > 6:
        wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    near_x = min(x - die.xMin(), die.xMax() - x) < corner
    near_y = min(y - die.yMin(), die.yMax() - y) < corner
    if near_x and near_y:
        in_corner.append(name)
report("keep-out pin corners", not in_corner,
       f"{len(in_corner)} pins within {settings['pin_corner_keepout']} um of a corner" +
       (f" ({in_corner[0]})" if in_corner else ""))
report("pin sides", not wrong_side and not unplaced_pins,
       f"{signal_pins - len(wrong_side) - len(unplaced_pins)} of {signal_pins} signal pins on their edge, link pins "
       f"{settings['link_edge']}, core and test pins {settings['core_edge']}" +
       (f"; {len(wrong_side)} not, e.g. {wrong_side[0]}" if wrong_side else "") +
       (f"; {len(unplaced_pins)} unplaced" if unplaced_pins else ""))
report("pin layers", not wrong_layer,
       f"signal pins on {settings['pin_layer']}" + (f"; {len(wrong_layer)} not, e.g. {wrong_layer[0]}" if wrong_layer else ""))

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MX", "MY")]
report("macro orientation", not turned,
       f"{len(macros)} macros, {len(turned)} not R0 or mirrored" + (f" ({turned[0]})" if turned else ""))

# Routing layers: supply pins and every wire at or below M6
report("supply pins", supply_layers == {"M6"}, "supply pins on " + (" ".join(sorted(supply_layers)) or "no layer"))
high = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and layer_number(box.getTechLayer().getName()) > 6:
                high.add(box.getTechLayer().getName())
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > 6:
                high.add(layer.getName())
report("routing layers", not high, "supply and signal wires on M1 to M6" + (f"; found {sorted(high)}" if high else ""))


# Scan chains
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return inst.getName()
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def chain_targets(net):
    # Scan inputs, lockup latches and scan outputs reached through buffers only
    targets = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                targets.append(("out", bterm.getName(), None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and pin == "SI":
                targets.append(("flop", inst.getName(), inst))
            elif master.startswith("DLL") and pin == "D":
                targets.append(("latch", inst.getName(), inst))
            elif is_buffer(inst):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return targets


def scan_enable_source(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
raw_clocks = settings["raw_clocks"].split()
sync_list = os.path.join(os.path.dirname(os.path.abspath(odb_path)), "1_synth.sync.txt")
first_stages = set()
if os.path.exists(sync_list):
    first_stages = {line.strip().replace("[", "\\[").replace("]", "\\]") for line in open(sync_list) if line.strip()}
else:
    report("scan exclusions", False, f"{sync_list} is missing")

chains = int(settings["scan_chains"])
visited = set()
lengths = []
problems = []
hops = []
lockups = 0
for chain in range(chains):
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None:
        problems.append(f"no port scan_in[{chain}]")
        continue
    net = start.getNet()
    previous = None
    latch = None
    length = 0
    while True:
        targets = chain_targets(net)
        if len(targets) != 1:
            problems.append(f"chain {chain} forks or breaks after {length} flops ({len(targets)} successors)")
            break
        kind, name, inst = targets[0]
        if kind == "out":
            if name != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends on {name}")
            break
        if kind == "latch":
            if previous is None or inst.findITerm("CLK").getNet() is None:
                problems.append(f"chain {chain} has a lockup latch {name} without a launching flop")
            net = inst.findITerm("Q").getNet()
            lockups += 1
            latch = inst
            continue
        if name in visited:
            problems.append(f"chain {chain} reaches {name} a second time")
            break
        visited.add(name)
        length += 1
        root = clock_root(inst.findITerm("CLK"))
        if previous is not None:
            previous_root = clock_root(previous.findITerm("CLK"))
            if previous_root != root and latch is None:
                problems.append(f"chain {chain} passes from {previous_root} to {root} at {name} without a lockup latch")
            if latch is not None and clock_root(latch.findITerm("CLK")) != previous_root:
                problems.append(f"lockup latch {latch.getName()} is not clocked by the launching flop's clock")
            (x0, y0), (x1, y1) = previous.getLocation(), inst.getLocation()
            hops.append(um(abs(x1 - x0) + abs(y1 - y0)))
        if root in raw_clocks:
            problems.append(f"{name} on the raw clock {root} is in chain {chain}")
        if name in first_stages:
            problems.append(f"synchronizer first stage {name} is in chain {chain}")
        if scan_enable_source(inst.findITerm("SE")) != "scan_en":
            problems.append(f"{name} takes its scan enable from elsewhere than scan_en")
        previous = inst
        latch = None
        net = inst.findITerm("QN").getNet()
        if net is None:
            problems.append(f"chain {chain} stops at {name}, whose QN is open")
            break
    lengths.append(length)

left_out = sorted(set(scan_flops) - visited)
plain_in_list = [name for name in first_stages if name in scan_flops]
# Each clock root is shared out on its own, so lengths may differ by one a root
roots_in_chains = {clock_root(scan_flops[name].findITerm("CLK")) for name in visited}
balanced = lengths and max(lengths) - min(lengths) <= max(1, len(roots_in_chains))
mean_hop = sum(hops) / len(hops) if hops else float("inf")
report("scan chains", not problems and not left_out and len(lengths) == chains,
       f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {lockups} lockup latches, "
       f"{len(left_out)} scan flops outside a chain" + (f"; {problems[0]}" if problems else "") +
       (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
report("scan balance", balanced, "chain lengths " + " ".join(str(length) for length in lengths) +
       f" over {len(roots_in_chains)} clock roots")
report("scan order by location", mean_hop <= 5.0, f"mean distance between neighbours {mean_hop:.2f} um (at most 5)")
report("scan exclusions", not plain_in_list,
       f"{len(first_stages)} synchronizer first stages and the raw-clock registers stay plain flops")

print(f"{len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)

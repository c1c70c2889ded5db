#!/usr/bin/env python3
# Netlist and cell models carrying the delays of one SDF corner, for Icarus Verilog without $sdf_annotate
import pathlib
import re
import sys

netlist_path, sdf_path, choice, kit_path, out_dir = sys.argv[1:6]
if choice not in ("min", "max"):
    sys.exit(f"annotate: value {choice} is neither min nor max")
out = pathlib.Path(out_dir)

# Icarus finds every SDF instance and pin by a linear search of the scope, and on a flat partition netlist of
# 35,000 cells and 98,000 wires its $sdf_annotate had not finished after 17 minutes. So the delays go into the
# netlist instead: each cell instance gets its arc delays as parameters of its model, and each wire delay
# becomes a delayed assign in front of the sink pin.
# As with Icarus's own annotation of what OpenSTA writes, each arc keeps its default delay for every condition,
# and timing checks are left out. An arc that the library gives for conditions only (as in XNOR2x1) takes the
# largest of its conditional delays at the slow corner and the smallest at the fast one.


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    match = re.fullmatch(r"(.*[^\\])/([A-Za-z0-9_]+)", path)
    if not match:
        return None, unescape(path)
    return unescape(match.group(1)), match.group(2)


def delays(text, where, conditional=False):
    values = re.findall(r"\(([^()]*)\)", text)
    if len(values) == 1:
        values = values * 2
    if len(values) != 2:
        sys.exit(f"annotate: delays not understood at {where}: {text}")
    result = []
    for value in values:
        parts = value.split(":")
        if len(parts) == 1:
            parts = [parts[0]] * 3
        if len(parts) != 3:
            sys.exit(f"annotate: delay {value} not understood at {where}")
        number = parts[0] if choice == "min" else parts[2]
        if number == "" and conditional:
            result.append(None)
        elif number == "":
            sys.exit(f"annotate: no {choice} value in {value} at {where}")
        else:
            result.append(max(0.0, float(number)))
    return result


# SDF
arcs = {}
conditional_arcs = {}
wires = {}
cell_type = None
instance = None
conditional = 0
timescale = None
lines = open(sdf_path).read().split("\n")
index = 0
while index < len(lines):
    line = lines[index].strip()
    index += 1
    if line.startswith("(TIMESCALE"):
        timescale = line
    elif line.startswith("(CELLTYPE"):
        cell_type = line.split('"')[1]
    elif line.startswith("(INSTANCE"):
        instance = unescape(line[len("(INSTANCE"):-1].strip())
    elif line.startswith("(COND"):
        path = lines[index].strip()
        index += 1
        match = re.fullmatch(r"\(IOPATH ([A-Za-z0-9_]+) ([A-Za-z0-9_]+) (.*)\)\)", path)
        if not match or not instance:
            sys.exit(f"annotate: conditional path not understood at line {index}: {path}")
        cell = conditional_arcs.setdefault(instance, {"type": cell_type, "arcs": {}})
        key = (match.group(1), match.group(2))
        cell["arcs"].setdefault(key, []).append(delays(match.group(3), f"line {index}", conditional=True))
        conditional += 1
    elif line.startswith("(IOPATH"):
        match = re.fullmatch(r"\(IOPATH ([A-Za-z0-9_]+) ([A-Za-z0-9_]+) (.*)\)", line)
        if not match or not instance:
            sys.exit(f"annotate: path not understood at line {index}: {line}")
        cell = arcs.setdefault(instance, {"type": cell_type, "arcs": {}})
        key = (match.group(1), match.group(2))
        if key in cell["arcs"]:
            sys.exit(f"annotate: two default arcs {key} on {instance}")
        cell["arcs"][key] = delays(match.group(3), f"line {index}")
    elif line.startswith("(INTERCONNECT"):
        match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) (.*)\)", line)
        if not match:
            sys.exit(f"annotate: wire not understood at line {index}: {line}")
        sink = split_pin(match.group(2))
        if sink in wires:
            sys.exit(f"annotate: two wires into {match.group(2)}")
        wires[sink] = delays(match.group(3), f"line {index}")
# Arcs with conditional delays only
pick = min if choice == "min" else max
from_conditions = 0
for name, cell in conditional_arcs.items():
    target = arcs.setdefault(name, {"type": cell["type"], "arcs": {}})
    for key, entries in cell["arcs"].items():
        if key in target["arcs"]:
            continue
        edges = []
        for edge in (0, 1):
            values = [entry[edge] for entry in entries if entry[edge] is not None]
            if not values:
                sys.exit(f"annotate: arc {key} of {name} has no {('rise', 'fall')[edge]} delay")
            edges.append(pick(values))
        target["arcs"][key] = edges
        from_conditions += 1

if timescale != "(TIMESCALE 1ps)":
    sys.exit(f"annotate: expected the SDF in ps, found {timescale}")
if not arcs:
    sys.exit("annotate: no cell delays in the SDF")

# Netlist
# Statements split at semicolons, and each instance is rebuilt with its parameters and its delayed inputs.
text = open(netlist_path).read()
if text.count("\nmodule ") + text.startswith("module ") != 1:
    sys.exit("annotate: the netlist must hold exactly one module")
statement_pattern = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*", re.DOTALL)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")

statements = text.split(";")
arc_names = {}
instances = []
used_types = set()
wire_count = 0
assigns = []
declarations = []
first_instance = None
pins_found = set()
for position, statement in enumerate(statements):
    match = statement_pattern.fullmatch(statement)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    plain_name = name[1:] if name.startswith("\\") else name
    used_types.add(cell)
    instances.append((cell, plain_name))
    if first_instance is None:
        first_instance = position

    def reconnect(connection):
        global wire_count
        pin, net = connection.group(1), connection.group(2)
        key = (plain_name, pin)
        if key not in wires or net is None:
            return connection.group(0)
        pins_found.add(key)
        rise, fall = wires[key]
        wire_count += 1
        wire = f"switch_wire_{wire_count}"
        declarations.append(f" wire {wire};\n")
        assigns.append(f" assign #({rise:.3f}, {fall:.3f}) {wire} = {net.strip()} ;\n")
        return f".{pin}({wire})"

    body = connection_pattern.sub(reconnect, body)
    parameters = ""
    if plain_name in arcs:
        cell_arcs = arcs[plain_name]
        if cell_arcs["type"] != cell:
            sys.exit(f"annotate: {plain_name} is {cell} in the netlist and {cell_arcs['type']} in the SDF")
        names = arc_names.setdefault(cell, set(cell_arcs["arcs"]))
        if names != set(cell_arcs["arcs"]):
            sys.exit(f"annotate: {plain_name} has arcs {sorted(cell_arcs['arcs'])}, other {cell} cells {sorted(names)}")
        values = []
        for (source, sink), (rise, fall) in sorted(cell_arcs["arcs"].items()):
            values.append(f".delay_{source}_{sink}_rise({rise:.3f})")
            values.append(f".delay_{source}_{sink}_fall({fall:.3f})")
        parameters = " #(" + ", ".join(values) + ")"
    statements[position] = f"\n {cell}{parameters} {name} ({body})"

missing_cells = [name for cell, name in instances if cell in arc_names and name not in arcs]
if missing_cells:
    sys.exit(f"annotate: {len(missing_cells)} cells have no delays in the SDF, for example {missing_cells[0]}")
names = {name for cell, name in instances}
unknown = [name for name in arcs if name not in names]
if unknown:
    sys.exit(f"annotate: {len(unknown)} SDF cells are not in the netlist, for example {unknown[0]}")
stray_wires = [key for key in wires if key[0] is not None and key not in pins_found]
if stray_wires:
    sys.exit(f"annotate: {len(stray_wires)} SDF wires end on no netlist pin, for example {stray_wires[0]}")
output_wires = [key for key in wires if key[0] is None]

# The wires are declared ahead of the first instance, and the assigns go in just before endmodule
statements[first_instance] = "\n" + "".join(declarations) + statements[first_instance]
netlist = ";".join(statements)
end = netlist.rindex("endmodule")
netlist = "`timescale 1ps/1fs\n" + netlist[:end] + "".join(assigns) + netlist[end:]
(out / "netlist.v").write_text(netlist)

# Cell models
# The function of every cell is the kit's, read from its RVT model, which serves the LVT and SLVT cells of the
# same name as well. The kit's specify block gives way to one path a timing arc, with the delays as parameters.
kit = pathlib.Path(kit_path)
kit_text = "".join(path.read_text() for path in sorted(kit.glob("asap7sc7p5t_*.v")))
kit_text += (kit / "empty.v").read_text()
primitives = re.findall(r"`ifdef _udp_def_\w+_.*?`endif", kit_text, re.DOTALL)
modules = dict(re.findall(r"^module (\w+)\s*(.*?^endmodule)", kit_text, re.DOTALL | re.MULTILINE))

models = ["`timescale 1ps/1fs\n"] + [primitive + "\n" for primitive in primitives]
for cell in sorted(used_types):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
    if base not in modules:
        sys.exit(f"annotate: the kit has no model of {cell}")
    kit_paths = "=>" in "".join(re.findall(r"specify.*?endspecify", modules[base], re.DOTALL))
    if kit_paths and cell not in arc_names:
        sys.exit(f"annotate: the SDF has no delays for any {cell} cell")
    body = re.sub(r"\n\s*specify.*?endspecify", "", modules[base], flags=re.DOTALL)

    # Power-up state
    # Every flop loads 0 from a clock pulse of the testbench before the clocks start. The toggles of the reset
    # handshake have no reset by design, so from an unknown start they would stay unknown for good in a
    # four-state simulation.
    if re.search(r"\baltos_dff_(r|s|sr)", body):
        sys.exit(f"annotate: {cell} has a set or reset, which the power-up load does not cover")
    body, flops = re.subn(r"\baltos_dff \((\w+), (\w+), (\w+), (\w+), (\w+)\)",
                          r"altos_dff (\1, \2, switch_tb.power_up ? switch_tb.power_up_clk : \3, "
                          r"switch_tb.power_up ? 1'b0 : \4, \5)", body)
    if re.search(r"\baltos_dff\b", body) and flops != 1:
        sys.exit(f"annotate: the flop in {cell} has an unexpected form")

    # The kit's timing checks drove the delayed copies of the inputs, which now follow the pins directly
    ports = re.match(r"\((.*?)\)", body, re.DOTALL)
    copies = ""
    for port in re.findall(r"\w+", ports.group(1)) if ports else []:
        if re.search(rf"\bdelayed_{port}\b", body):
            copies += f"\tassign delayed_{port} = {port};\n"
    paths = ""
    if cell in arc_names:
        specparams = ""
        specify = ""
        for source, sink in sorted(arc_names[cell]):
            specparams += f"\tparameter real delay_{source}_{sink}_rise = 0.0;\n"
            specparams += f"\tparameter real delay_{source}_{sink}_fall = 0.0;\n"
            specify += f"\t\t({source} => {sink}) = (delay_{source}_{sink}_rise, delay_{source}_{sink}_fall);\n"
        paths = specparams + "\tspecify\n" + specify + "\tendspecify\n"
    body = body[: body.rindex("endmodule")] + copies + paths + "endmodule"
    models.append(f"`celldefine\nmodule {cell} {body}\n`endcelldefine\n\n")
(out / "cells.v").write_text("".join(models))

# Probes
# The flow keeps the instance names of the clock wrappers, so the mux output is the AO22 of the test mux, and
# the glitch-free mux itself ends in the OR of the two gated clocks.
def probe(pattern, prefix):
    found = [name for cell, name in instances if re.search(pattern, name) and cell.startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"annotate: {len(found)} {prefix} instances match {pattern}, one expected")
    return "\\" + found[0] + " "


# Icarus drops a pulse that is shorter than the delay of the path it enters, so the testbench is told the longest
# cell and wire delay and refuses to judge pulses that such a path could have swallowed.
longest = max([max(values) for cell in arcs.values() for values in cell["arcs"].values()] +
              [max(wires[key]) for key in pins_found])
top = re.search(r"^module\s+(\w+)", text, re.MULTILINE).group(1)
(out / "probes.vh").write_text(
    "// Written by annotate.py from the netlist\n"
    f"`define SWITCH_DUT {top}\n"
    f"`define SWITCH_LONGEST_DELAY {longest:.3f}\n"
    f"`define SWITCH_MUX_OUT dut.{probe(r'link_clock[.]test_mux[.]', 'AO22')}.Y\n"
    f"`define SWITCH_OR_OUT dut.{probe(r'link_clock[.]mux_or[.]', 'OR2')}.Y\n"
)

largest_output = max((max(wires[key]) for key in output_wires), default=0.0)
print(f"annotate: {len(arcs)} cells with {sum(len(cell['arcs']) for cell in arcs.values())} arcs, "
      f"{wire_count} wire delays, {choice} values, {conditional} conditional delays of which {from_conditions} "
      f"arcs took theirs from conditions alone, "
      f"{len(output_wires)} wires into output pins left out (at most {largest_output:.3f} ps), "
      f"longest delay {longest:.1f} ps")

#!/usr/bin/env python3
# Copy of a partition netlist whose full-rate stop ignores the link side, as f_stop = delay & f_reset_n
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

statement_pattern = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*", re.DOTALL)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
output_pins = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

# Cells
statements = text.split(";")
cells = []
for position, statement in enumerate(statements):
    match = statement_pattern.fullmatch(statement)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: (net or "").strip() for pin, net in connection_pattern.findall(match.group(3))}
    cells.append((position, match.group(1), match.group(2).strip().lstrip("\\"), pins))

# Synchronizer outputs
# The D pin of each second stage carries the stage1 net of the RTL, so a QN output is the complement of f_active.
stages = {}
for position, cell, name, pins in cells:
    match = re.search(r"link_clock\.mux_f_active_sync\.stage2\[(\d)\]_reg$", name)
    if not match:
        continue
    bit = match.group(1)
    if not pins.get("D", "").lstrip("\\").endswith(f"link_clock.mux_f_active_sync.stage1[{bit}]"):
        sys.exit(f"tie_active_nor: {name} does not take the stage1 net at its D pin")
    if "QN" in pins:
        stages[bit] = (pins["QN"], True)
    elif "Q" in pins:
        stages[bit] = (pins["Q"], False)
if sorted(stages) != ["0", "1", "2", "3"]:
    sys.exit(f"tie_active_nor: found second stages {sorted(stages)}, expected bits 0 to 3")
inverted = {value[1] for value in stages.values()}
if len(inverted) != 1:
    sys.exit("tie_active_nor: the four second stages mix Q and QN outputs")
inverted = inverted.pop()
outputs = {value[0] for value in stages.values()}

# The term is the one cell whose inputs are exactly the four synchronizer outputs. An AND4 of complements or a
# NOR4 of true values is ~|f_active and is tied to 0; a NAND4 or OR4 gives its complement and is tied to 1.
found = [(cell, name, pins) for position, cell, name, pins in cells
         if {net for pin, net in pins.items() if pin not in output_pins} == outputs]
if len(found) != 1:
    sys.exit(f"tie_active_nor: {len(found)} cells take exactly the four synchronizer outputs, one expected")
cell, name, pins = found[0]
kind = re.match(r"[A-Z]+\d", cell).group(0)
values = {("AND4", True): "1'b0", ("NOR4", False): "1'b0", ("NAND4", True): "1'b1", ("OR4", False): "1'b1"}
if (kind, inverted) not in values:
    sys.exit(f"tie_active_nor: {name} is a {cell} on {'QN' if inverted else 'Q'} outputs, not a NOR or OR")
constant = values[(kind, inverted)]
term = pins["Y"]

# Loads of the term
loads = 0
for position, load_cell, load_name, load_pins in cells:
    if load_name == name:
        continue
    changed = [pin for pin, net in load_pins.items() if net == term and pin not in output_pins]
    if not changed:
        continue
    statement = statements[position]
    for pin in changed:
        statement, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(term)}\s*\)", f".{pin}({constant})", statement)
        if count != 1:
            sys.exit(f"tie_active_nor: pin {pin} of {load_name} not rewritten")
        loads += 1
    statements[position] = statement
if loads == 0:
    sys.exit(f"tie_active_nor: the term {term} of {name} drives no pin")

open(target, "w").write(";".join(statements))
print(f"tie_active_nor: {target} has {term} ({cell} {name}) tied to {constant} at {loads} load pins")

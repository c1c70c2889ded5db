#!/usr/bin/env python3
# Writes a copy of a partition netlist with one fault for the netlist simulations to catch
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "tb" / "netlist"))
import netlist_sim  # noqa: E402


def instance_block(text, name):
    """Span of one instance statement, found by its name in plain or escaped form"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = rf"^ \w+ {re.escape(name)} \("
    else:
        pattern = rf"^ \w+ \\{re.escape(name)} +\("
    matches = list(re.finditer(pattern, text, flags=re.M))
    if len(matches) != 1:
        sys.exit(f"break_netlist: {len(matches)} instances named {name}")
    end = text.index(");", matches[0].start()) + 2
    return matches[0].start(), end


def set_pin(text, name, pin, value):
    start, end = instance_block(text, name)
    block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"break_netlist: {name} has {count} connections of pin {pin}")
    return text[:start] + block + text[end:]


def chain_flops(netlist, level, chain, position, count):
    module = netlist_sim.read_netlist(netlist)[level]
    members = netlist_sim.trace_chains(module, {})[chain].members
    if position + count > len(members):
        sys.exit(f"break_netlist: chain {chain} has only {len(members)} flops")
    return members[position:position + count]


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["bypass", "scan-enable-low", "floating-input"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--level", required=True)
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--position", type=int, default=0)
parser.add_argument("--instance", help="instance whose D input is left floating")
arguments = parser.parse_args()
text = Path(arguments.netlist).read_text()

# One flop taken out of a chain: the next flop takes its scan input, and its own is tied low
if arguments.fault == "bypass":
    flop, following = chain_flops(arguments.netlist, arguments.level, arguments.chain, arguments.position, 2)
    start, end = instance_block(text, flop)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    text = set_pin(text, following, "SI", source)
    text = set_pin(text, flop, "SI", "1'b0")
    detail = f"{flop} taken out of chain {arguments.chain}"

# One flop that captures its functional input in shift
elif arguments.fault == "scan-enable-low":
    flop, = chain_flops(arguments.netlist, arguments.level, arguments.chain, arguments.position, 1)
    text = set_pin(text, flop, "SE", "1'b0")
    detail = f"scan enable of {flop} on chain {arguments.chain} tied low"

# An undriven net on a reset path, which the four-state simulation sees as unknown
else:
    if not arguments.instance:
        sys.exit("break_netlist: floating-input needs --instance")
    text = set_pin(text, arguments.instance, "D", "floating_input")
    text = re.sub(rf"(^module {arguments.level} \(.*?\);\n)", r"\1 wire floating_input;\n", text, count=1,
                  flags=re.M | re.S)
    detail = f"D input of {arguments.instance} left floating"

Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text)
print(f"break_netlist: {detail}, written to {arguments.output}")

#!/usr/bin/env python3
# Scan flush and four-state reset simulations of a gate-level netlist, run with Icarus Verilog
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TB_DIR = Path(__file__).resolve().parent
REPOSITORY = TB_DIR.parent.parent
SRAM_MODELS = [REPOSITORY / "tb" / "models" / "fakeram_256x128.sv", REPOSITORY / "tb" / "models" / "fakeram_256x64.sv"]
CHAINS = 8
COMPARED_BITS = 1100

# kit models
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
# Every flop and latch output moves 50 ps after its clock or data, and every gate is zero delay. The clock
# trees and clock gates then settle in zero time while no register output has moved yet, so a register never
# captures a value launched on the same edge, whatever the depth of its clock path.
CLOCK_TO_OUTPUT = "0.05"


class CheckError(Exception):
    pass


def write_cell_models(target):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    text = ""
    for name in KIT_MODEL_FILES:
        path = source / name
        if not path.is_file():
            raise CheckError(f"kit cell model {path} is missing")
        text += zero_delay_models(path.read_text(), name) + "\n"

    # The kit ships RVT models only. LVT and SLVT cells have the same function and pins.
    models = ""
    for threshold in THRESHOLDS:
        models += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.is_file() or target.read_text() != models:
        scratch = target.with_suffix(f".{os.getpid()}")
        scratch.write_text(models)
        scratch.replace(target)


def zero_delay_models(content, file_name):
    """The kit's models without their timing sections, with a delay on every register output"""
    result = []
    for module in re.split(r"(?=^module )", content, flags=re.M):
        name = re.match(r"module (\w+)", module)
        if not name:
            result.append(module)
            continue
        name = name.group(1)

        # The timing checks, their condition gates and the delayed copies of the inputs do nothing at zero
        # delay, but the condition gates would be evaluated on every input change.
        module, count = re.subn(r"^\s*// Timing\n.*?^\s*endspecify\n", "", module, flags=re.M | re.S)
        if count != 1 and file_name.startswith("asap7sc7p5t_"):
            raise CheckError(f"kit model {name} in {file_name} has no timing section where expected")
        module = re.sub(r"^\s*wire delayed_\w+(, delayed_\w+)*;\n", "", module, flags=re.M)
        module = re.sub(r"\bdelayed_(\w+)", r"\1", module)

        if file_name.startswith("asap7sc7p5t_SEQ") and not name.startswith("ICG"):
            module, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                    rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3);", module, flags=re.M)
            if count != 1:
                raise CheckError(f"kit model {name} has {count} register outputs, expected one")
        result.append(module)
    return "".join(result)


# Netlist reader
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
                   re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.connections = None
        self.aliases = None

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def index(self):
        if self.connections is None:
            self.connections = {}
            for instance in self.instances:
                for pin, nets in instance.pins.items():
                    for position, net in enumerate(nets):
                        self.connections.setdefault(net, []).append((instance, pin, position))
        return self.connections


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"netlist {path} is missing")
    tokens = []
    for match in TOKEN.finditer(path.read_text()):
        if match.group(1) is not None:
            tokens.append(match.group(1))
        elif match.group(2) is not None or match.group(3) is not None or match.group(4) is not None:
            tokens.append(match.group(0))
        elif match.group(5) is not None:
            tokens.append(match.group(5))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{path}: bad concatenation in {module.name} near '{token}'")
        constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(3).replace("_", "").lower()
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if re.fullmatch(r"\d+'.*", token):
            raise CheckError(f"{path}: constant {token} is not in binary")
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    declared = (high, low)
                while True:
                    name = take()
                    if declared:
                        module.ranges[name] = declared
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    separator = take()
                    if separator == ";":
                        break
            elif token == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                cell = token
                if peek() == "#":
                    raise CheckError(f"{path}: parameterized instance of {cell} in {module.name}")
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(Instance(cell, name, pins))
        modules[module.name] = module
    return modules


# Chain tracer
SCAN_FLOP = re.compile(r"^SDF([HL])x")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^D[HL]Lx")


class Chain:
    def __init__(self):
        self.length = 0
        self.inverting = 0
        self.latches = 0
        self.inverters = 0
        self.members = []


def net_of(instance, pin, what):
    nets = instance.pins.get(pin, [])
    if len(nets) != 1:
        raise CheckError(f"{what}: pin {pin} of {instance.name} is not connected")
    return nets[0]


def follow(module, start, partitions):
    """Scan inputs reached from a net through buffers, inverters, latches and assigns"""
    connections = module.index()
    if module.aliases is None:
        module.aliases = {}
        for target, source in module.assigns:
            module.aliases.setdefault(source, []).append(target)
    aliases = module.aliases
    ends = []
    stack = [(start, 0, 0, 0)]
    seen = set()
    while stack:
        net, parity, latches, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and module.ports.get("scan_out") == "output":
            ends.append(("port", net, parity, latches, inverters))
        for target in aliases.get(net, []):
            stack.append((target, parity, latches, inverters))
        for instance, pin, position in connections.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell) and pin == "SI":
                ends.append(("flop", instance, parity, latches, inverters))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((net_of(instance, "Y", "buffer"), parity, latches, inverters))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((net_of(instance, "Y", "inverter"), parity ^ 1, latches, inverters + 1))
            elif LATCH.match(cell) and pin == "D":
                stack.append((net_of(instance, "Q", "latch"), parity, latches + 1, inverters))
            elif cell in partitions and pin == "scan_in":
                ends.append(("partition", (instance, position), parity, latches, inverters))
    return ends


def trace_chains(module, partitions):
    """Each chain from scan_in[k] to scan_out[k], with its flops in order"""
    chains = []
    on_chain = set()
    for chain_index in range(CHAINS):
        chain = Chain()
        net = f"scan_in[{chain_index}]"
        where = f"scan_in[{chain_index}]"
        while True:
            ends = follow(module, net, partitions)
            if not ends:
                raise CheckError(f"chain {chain_index} is broken after {where}: net {net} reaches no scan input")
            if len(ends) > 1:
                names = ", ".join(describe(end) for end in ends[:4])
                raise CheckError(f"chain {chain_index} forks after {where} into {names}")
            kind, what, parity, latches, inverters = ends[0]
            chain.inverting ^= parity
            chain.latches += latches
            chain.inverters += inverters
            if kind == "port":
                if what != f"scan_out[{chain_index}]":
                    raise CheckError(f"chain {chain_index} comes out at {what}")
                break
            if kind == "flop":
                if what.name in on_chain:
                    raise CheckError(f"chain {chain_index} reaches {what.name} a second time")
                if SCAN_FLOP.match(what.cell).group(1) == "L":
                    raise CheckError(f"chain {chain_index} holds the falling-edge flop {what.name}, which this "
                                     "bench does not time")
                on_chain.add(what.name)
                chain.length += 1
                chain.inverting ^= 1
                chain.members.append(what.name)
                where = what.name
                net = net_of(what, "QN", f"chain {chain_index}")
            else:
                instance, position = what
                partition = partitions[instance.cell]
                msb, lsb = partition["module"].ranges["scan_in"]
                bit = msb - position if msb >= lsb else msb + position
                inner = partition["chains"][bit]
                chain.length += inner.length
                chain.inverting ^= inner.inverting
                chain.latches += inner.latches
                chain.inverters += inner.inverters
                chain.members.append(f"{instance.name}:{bit}")
                where = f"{instance.name} scan_out[{bit}]"
                outputs = instance.pins.get("scan_out", [])
                out_msb, out_lsb = partition["module"].ranges["scan_out"]
                out_position = out_msb - bit if out_msb >= out_lsb else bit - out_msb
                if len(outputs) <= out_position:
                    raise CheckError(f"{instance.name} has no scan_out[{bit}] connection")
                net = outputs[out_position]
        chains.append(chain)

    return chains


def check_stray_flops(module, chains):
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.members)
    stray = [instance.name for instance in module.instances
             if SCAN_FLOP.match(instance.cell) and instance.name not in on_chain]
    if stray:
        raise CheckError(f"{len(stray)} scan flops of {module.name} are on no chain, the first {stray[0]}")


def describe(end):
    kind, what = end[0], end[1]
    if kind == "flop":
        return what.name
    if kind == "partition":
        return f"{what[0].name} scan_in"
    return what


def read_scan_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"stitching report {path} is missing")
    rows = {}
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or not lines[0].split()[:3] == ["chain", "flops", "lockups"]:
        raise CheckError(f"stitching report {path} has no chain table heading")
    for line in lines[1:]:
        match = re.match(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+\S", line)
        if not match:
            raise CheckError(f"stitching report {path}: unparsed line '{line.strip()}'")
        rows[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(rows) != list(range(CHAINS)):
        raise CheckError(f"stitching report {path} lists chains {sorted(rows)}, expected 0 to {CHAINS - 1}")
    return rows


def load_level(netlist, top_name):
    modules = read_netlist(netlist)
    if top_name not in modules:
        raise CheckError(f"netlist {netlist} holds no module {top_name}")
    return modules[top_name]


def load_partitions(specifications, trace):
    partitions = {}
    for specification in specifications or []:
        name, netlist, report = (specification.split(":") + [None, None])[:3]
        module = load_level(netlist, name)
        entry = {"module": module, "netlist": netlist}
        if trace:
            entry["chains"] = trace_chains(module, {})
            entry["report"] = read_scan_report(report)
            check_against_report(name, entry["chains"], {name: 1}, {name: entry["report"]}, None)
            check_stray_flops(module, entry["chains"])
        partitions[name] = entry
    return partitions


def check_against_report(level, chains, counts, reports, own_report):
    """Chain lengths and lockups of the netlist against the stitching reports"""
    for index, chain in enumerate(chains):
        flops = sum(reports[name][index][0] * count for name, count in counts.items())
        lockups = sum(reports[name][index][1] * count for name, count in counts.items())
        if own_report is not None:
            flops += own_report[index][0]
            lockups += own_report[index][1]
        if chain.length != flops:
            raise CheckError(f"{level} chain {index} has {chain.length} flops in the netlist, the stitching "
                             f"reports give {flops}")
        if chain.latches != lockups:
            raise CheckError(f"{level} chain {index} passes {chain.latches} latches in the netlist, the stitching "
                             f"reports give {lockups} lockups")


# Simulation
def compile_and_run(work, top, sources, defines, timeout, log):
    cells = work.parent / "cells" / "asap7_cells.v"
    write_cell_models(cells)
    image = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, "-I", str(work), "-I", str(TB_DIR)]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += [str(cells)] + [str(source) for source in sources]
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        start = time.time()
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog ran past {timeout} s")
        except FileNotFoundError:
            raise CheckError("iverilog is not installed")
        if status != 0:
            raise CheckError(f"iverilog failed with status {status}, see {log}")
        out.write(f"TIME compile {time.time() - start:.0f} s\nvvp -n {image}\n")
        out.flush()
        start = time.time()
        try:
            status = subprocess.run(["vvp", "-n", str(image)], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"vvp ran past {timeout} s")
        except FileNotFoundError:
            raise CheckError("vvp is not installed")
        out.write(f"TIME run {time.time() - start:.0f} s\n")
    text = Path(log).read_text()
    if status != 0:
        raise CheckError(f"vvp failed with status {status}, see {log}")
    return text


def verdict_lines(text, log):
    results = [line for line in text.splitlines() if line.startswith("RESULT ")]
    if len(results) != 1:
        raise CheckError(f"the simulation printed {len(results)} result lines, see {log}")
    return results[0].split(" ", 2)[1:]


def write_chain_include(path, chains, cycles):
    lines = [f"localparam int CHAINS = {CHAINS};", f"localparam int SHIFT_CYCLES = {cycles};",
             f"localparam int COMPARED_BITS = {COMPARED_BITS};", ""]
    lines.append("function automatic int chain_length(input int chain);")
    lines.append("  case (chain)")
    lines += [f"    {index}: return {chain.length};" for index, chain in enumerate(chains)]
    lines += ["    default: return 0;", "  endcase", "endfunction", ""]
    lines.append("function automatic bit chain_inverts(input int chain);")
    lines.append("  case (chain)")
    lines += [f"    {index}: return 1'b{chain.inverting};" for index, chain in enumerate(chains)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    path.write_text("// Generated by tb/netlist/netlist_sim.py from the traced netlist\n" + "\n".join(lines) + "\n")


def scan_flush(arguments, work, log):
    partitions = load_partitions(arguments.partition, trace=True)
    module = load_level(arguments.netlist, arguments.level)
    chains = trace_chains(module, partitions)
    if partitions:
        counts = {}
        for instance in module.instances:
            if instance.cell in partitions:
                counts[instance.cell] = counts.get(instance.cell, 0) + 1
        reports = {name: entry["report"] for name, entry in partitions.items()}
        check_against_report(arguments.level, chains, counts, reports, read_scan_report(arguments.report))
    else:
        check_against_report(arguments.level, chains, {arguments.level: 1},
                             {arguments.level: read_scan_report(arguments.report)}, None)
    check_stray_flops(module, chains)

    # Every chain compares the same number of bits once its own length has been shifted in, which for a
    # partition is more than two chain lengths of stream. The top's chains are eight times longer, and there
    # the window is kept to this size to bound the run time.
    longest = max(chain.length for chain in chains)
    cycles = longest + COMPARED_BITS
    write_chain_include(work / "scan_chains.svh", chains, cycles)
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain.length} flops, {chain.latches} lockup latches, {chain.inverters} inverters, "
              f"{'inverting' if chain.inverting else 'not inverting'}")

    sources = [TB_DIR / "scan_flush_check.sv"]
    netlists = [entry["netlist"] for entry in partitions.values()] + [arguments.netlist]
    if partitions:
        top = "scan_flush_top"
        sources += [TB_DIR / "scan_flush_top.sv"] + SRAM_MODELS
        defines = {}
    else:
        top = "scan_flush_port"
        sources += [TB_DIR / "scan_flush_port.sv"]
        defines = {"PORT_MODULE": arguments.level}
    text = compile_and_run(work, top, sources + netlists, defines, arguments.timeout, log)
    verdict, detail = verdict_lines(text, log)
    return verdict == "PASS", f"{CHAINS} chains of {min(c.length for c in chains)} to {longest} flops, {cycles} " \
                              f"shift cycles, {detail}"


def reset_x(arguments, work, log):
    partitions = load_partitions(arguments.partition, trace=False)
    load_level(arguments.netlist, arguments.level)
    sources = [TB_DIR / "reset_x_watch.sv"]
    netlists = [entry["netlist"] for entry in partitions.values()] + [arguments.netlist]
    if partitions:
        top = "reset_x_top"
        sources += [TB_DIR / "reset_x_top.sv"] + SRAM_MODELS
        defines = {}
    else:
        top = "reset_x_port"
        sources += [TB_DIR / "reset_x_port.sv"]
        defines = {"PORT_MODULE": arguments.level}
    defines.update(dict(definition.split("=", 1) for definition in arguments.define or []))
    text = compile_and_run(work, top, sources + netlists, defines, arguments.timeout, log)
    verdict, detail = verdict_lines(text, log)
    return verdict == "PASS", detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan-flush", "reset-x"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="stitching report of the level's own chains")
    parser.add_argument("--partition", action="append", help="MODULE:NETLIST[:REPORT] of a black-box partition")
    parser.add_argument("--define", action="append", help="NAME=VALUE for the testbench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{arguments.check}.log"
    log.unlink(missing_ok=True)
    start = time.time()
    try:
        if arguments.check == "scan-flush":
            if not arguments.report:
                raise CheckError("no stitching report given")
            passed, detail = scan_flush(arguments, work, log)
        else:
            passed, detail = reset_x(arguments, work, log)
    except CheckError as error:
        passed, detail = False, str(error)
    except Exception as error:
        passed, detail = False, f"the check could not run ({type(error).__name__}: {error})"
    seconds = time.time() - start
    print(f"{'PASS' if passed else 'FAIL'} {arguments.check} {arguments.level} ({arguments.netlist}): {detail}, "
          f"{seconds:.0f} s")
    if log.is_file():
        for line in log.read_text().splitlines():
            if line.startswith(("CHECK ", "ERROR ", "TIME ")):
                print(line)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

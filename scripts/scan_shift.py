#!/usr/bin/env python3
"""Scan chains of a level's netlist, traced against the stitch report and shifted in Verilator."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
SRAM_MODELS = sorted(glob.glob(os.path.join(ROOT, "sram", "*.v")))
SLICES = 8
SLICE_CHAINS = 16
TOP_FIRST_CHAIN = 128

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=#]", re.S)


class Failure(Exception):
    pass


# Netlist reading
def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    items = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position + len(gap) - len(gap.lstrip())) + 1
            raise Failure(f"{path}:{line}: cannot read '{gap.strip()[:40]}'")
        position = match.end()
        item = match.group()
        if not item.startswith("//") and not item.startswith("/*"):
            items.append(item)
    if text[position:].strip():
        raise Failure(f"{path}: cannot read its end")
    return items


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.drivers = {}
        self.loads = {}


def read_net(items, position):
    """One net expression: name, name[bit], name[msb:lsb], constant or {list}; MSB first."""
    item = items[position]
    if item == "{":
        nets = []
        position += 1
        while items[position] != "}":
            part, position = read_net(items, position)
            nets.extend(part)
            if items[position] == ",":
                position += 1
        return nets, position + 1
    if "'" in item:
        return ["constant:" + item], position + 1
    name = plain(item)
    position += 1
    if position < len(items) and items[position] == "[" and not item.startswith("\\"):
        msb = int(items[position + 1])
        if items[position + 2] == ":":
            lsb = int(items[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return [name], position


def read_netlist(path):
    items = tokens(path)
    modules = {}
    position = 0
    module = None
    while position < len(items):
        item = items[position]
        if item == "module":
            module = Module(plain(items[position + 1]))
            modules[module.name] = module
            position = items.index(";", position) + 1
        elif item == "endmodule":
            module = None
            position += 1
        elif item in ("input", "output", "wire", "inout"):
            end = items.index(";", position)
            width = None
            body = items[position + 1:end]
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in [plain(b) for b in body if b != ","]:
                if item in ("input", "output"):
                    bits = [name] if width is None else \
                        [f"{name}[{b}]" for b in range(min(width), max(width) + 1)]
                    (module.inputs if item == "input" else module.outputs).update(bits)
            position = end + 1
        elif item == "assign":
            left, position = read_net(items, position + 1)
            right, position = read_net(items, position + 1)
            for target, source in zip(left, right):
                module.assigns[target] = source
            position += 1
        else:
            master = plain(item)
            name = plain(items[position + 1])
            position += 2
            if items[position] != "(":
                raise Failure(f"{path}: cannot read the statement at {master} {name}")
            position += 1
            pins = {}
            while items[position] != ")":
                if items[position] != ".":
                    raise Failure(f"{path}: cannot read the pins of {name}")
                pin = items[position + 1]
                if items[position + 3] == ")":
                    nets, position = [], position + 4
                else:
                    nets, position = read_net(items, position + 3)
                    position += 1
                pins[pin] = nets
                if items[position] == ",":
                    position += 1
            if items[position + 1] != ";":
                raise Failure(f"{path}: no semicolon after {name}")
            position += 2
            module.instances[name] = (master, pins)
    return modules


def index_nets(module, blocks):
    for name, (master, pins) in module.instances.items():
        block = blocks.get(master)
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                if block is None:
                    port = pin
                    is_output = pin in OUTPUT_PINS
                else:
                    port = f"{pin}[{bit}]"
                    if port not in block.inputs and port not in block.outputs:
                        port = pin
                    is_output = port in block.outputs
                if is_output:
                    if net in module.drivers:
                        raise Failure(f"{module.name}: net {net} has two drivers")
                    module.drivers[net] = (name, port)
                else:
                    module.loads.setdefault(net, []).append((name, port))


def trace_back(module, net):
    """Follows a net back through buffers, inverters and assigns to what starts it."""
    inversions = 0
    for _ in range(1000):
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net in module.inputs:
            return ("port", net, None), inversions
        if net.startswith("constant:"):
            return ("constant", net, None), inversions
        if net not in module.drivers:
            return ("open", net, None), inversions
        name, port = module.drivers[net]
        master = module.instances[name][0]
        pins = module.instances[name][1]
        if re.match(r"(BUF|HB\d)", master):
            net = pins["A"][0]
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins["A"][0]
        elif master.startswith("SDFH") and port == "QN":
            return ("flop", name, None), inversions
        else:
            return ("cell", name, port), inversions
    raise Failure(f"{module.name}: net {net} loops through buffers")


def pin_net(module, name, port):
    master, pins = module.instances[name]
    if "[" in port:
        pin, bit = port[:-1].split("[")
        nets = pins[pin]
        return nets[len(nets) - 1 - int(bit)]
    return pins[port][0]


# Stitch report
def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            chain, position = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise Failure(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append(fields[2].replace("\\", ""))
    if not chains:
        raise Failure(f"{path}: no chains")
    return chains


def check_chains(module, chains, faults):
    """Each flop's SI must come from the previous flop's QN, the first from scan_in."""
    flops = {n for n, (master, _) in module.instances.items() if master.startswith("SDFH")}
    listed = set()
    for chain, order in sorted(chains.items()):
        inverters = 0
        previous = ("port", f"scan_in[{chain}]", None)
        for position, name in enumerate(order):
            if name not in flops:
                faults.append(f"chain {chain} position {position}: {name} is not a scan flop here")
                previous = ("flop", name, None)
                continue
            listed.add(name)
            source, inverted = trace_back(module, pin_net(module, name, "SI"))
            inverters += inverted
            if source != previous:
                faults.append(f"chain {chain} position {position}: SI of {name} comes from "
                              f"{source[0]} {source[1]}, the report gives {previous[1]}")
            previous = ("flop", name, None)
        source, inverted = trace_back(module, f"scan_out[{chain}]")
        inverters += inverted
        if source != previous:
            faults.append(f"chain {chain}: scan_out[{chain}] comes from {source[0]} {source[1]}, "
                          f"the report ends on {previous[1]}")
        # Only the flops' QN may invert, which the shift test counts on.
        if inverters % 2:
            faults.append(f"chain {chain} passes {inverters} inverters")
    for name in sorted(flops - listed)[:20]:
        faults.append(f"scan flop {name} is on no chain")
    return len(listed)


def check_block_chains(module, faults):
    """At the top, scan_in and scan_out 16k to 16k+15 reach slice k's own ports."""
    for slice_number in range(SLICES):
        instance = f"u_slice{slice_number}"
        if instance not in module.instances:
            faults.append(f"no instance {instance}")
            continue
        for chain in range(SLICE_CHAINS):
            port = slice_number * SLICE_CHAINS + chain
            source, inverted = trace_back(module, pin_net(module, instance, f"scan_in[{chain}]"))
            if source != ("port", f"scan_in[{port}]", None) or inverted % 2:
                faults.append(f"{instance} scan_in[{chain}] comes from {source[0]} {source[1]}")
            source, inverted = trace_back(module, f"scan_out[{port}]")
            if source != ("cell", instance, f"scan_out[{chain}]") or inverted % 2:
                faults.append(f"scan_out[{port}] comes from {source[0]} {source[1]} {source[2]}")


# Simulation
def cell_models(work, netlists):
    """The kit's RVT models, copies renamed for the LVT and SLVT cells, and empty fill cells."""
    stdcell = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) != 5:
        raise Failure(f"expected five RVT cell model files in {stdcell}, found {len(files)}")
    path = os.path.join(work, "cells.v")
    with open(path + ".new", "w") as models:
        models.write("// Generated by scripts/scan_shift.py from the kit's RVT cell models\n")
        # Every file repeats the same primitives, which are kept once.
        primitives = set()

        def first_primitive(match):
            if match.group(1) in primitives:
                return ""
            primitives.add(match.group(1))
            return match.group(0)

        for vt in ("R", "L", "SL"):
            for name in files:
                with open(name) as source:
                    text = source.read()
                text = re.sub(r"\bprimitive\s+(\w+).*?\bendprimitive\b", first_primitive, text,
                              flags=re.S)
                if vt != "R":
                    text = re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + vt, text)
                models.write(text + "\n")
        masters = set()
        for netlist in netlists:
            with open(netlist) as source:
                masters.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:R|L|SL))\s",
                                          source.read(), flags=re.M))
        for master in sorted(masters):
            models.write(f"module {master};\nendmodule\n")
    os.replace(path + ".new", path)
    return path


def stub_slices(work, netlist, block, kept):
    """A copy of the top netlist in which every slice but one is an empty stand-in."""
    widths = {}
    for bit in block.inputs | block.outputs:
        name, _, index = bit.partition("[")
        widths[name] = max(widths.get(name, 0), int(index[:-1]) + 1 if index else 0)
    lines = ["// Generated by scripts/scan_shift.py: msc_slice with its ports alone",
             "module msc_slice_stub (" + ", ".join(sorted(widths)) + ");"]
    for name, width in sorted(widths.items()):
        direction = "output" if (f"{name}[0]" if width else name) in block.outputs else "input"
        vector = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction}{vector} {name};")
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    stub = os.path.join(work, "msc_slice_stub.v")
    with open(stub, "w") as output:
        output.write("\n".join(lines) + "\n")
    with open(netlist) as source:
        text = source.read()
    count = 0
    for slice_number in range(SLICES):
        if slice_number != kept:
            text, replaced = re.subn(rf"^(\s*)msc_slice(\s+u_slice{slice_number}\s*\()",
                                     r"\1msc_slice_stub\2", text, flags=re.M)
            count += replaced
    if count != SLICES - 1:
        raise Failure(f"{netlist}: found {count} of the {SLICES - 1} slices to stand in for")
    copy = os.path.join(work, "top_one_slice.v")
    with open(copy, "w") as output:
        output.write(text)
    return [copy, stub]


def build(work, top, netlists, jobs):
    cells = cell_models(work, netlists)
    # Each slice copy runs the one compiled slice, which Verilator would otherwise inline
    # eight times over.
    config = os.path.join(work, "scan_shift.vlt")
    with open(config, "w") as rules:
        rules.write("`verilator_config\n")
        if top:
            rules.write('no_inline -module "msc_slice"\n')
    sources = [config, BENCH] + netlists + SRAM_MODELS + [cells]
    # The C++ is built at -O1: the default -Os took half an hour for the slice alone, and
    # -O0 made the run nine times slower.
    options = ["--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    if top:
        options.append("-DSCAN_TOP")
    stamp = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        with open(source, "rb") as data:
            stamp.update(hashlib.sha256(data.read()).digest())
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "Vscan_shift_tb")
    stamp_file = os.path.join(work, "build.sha256")
    if os.path.exists(binary) and os.path.exists(stamp_file):
        with open(stamp_file) as old:
            if old.read().strip() == stamp.hexdigest():
                print(f"scan_shift: the simulation of {', '.join(netlists)} is up to date")
                return binary
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    command = ["verilator"] + options + ["-Mdir", objects, "-j", str(jobs)] + sources
    log = os.path.join(work, "verilator.log")
    print(f"scan_shift: building the simulation, log in {log}")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure(f"Verilator failed ({result.returncode}), see {log}")
    with open(stamp_file, "w") as new:
        new.write(stamp.hexdigest() + "\n")
    return binary


def simulate(work, binary, lengths, seed, shift_core_cycles):
    chain_file = os.path.join(work, "chains.txt")
    with open(chain_file, "w") as chains:
        for chain, flops in sorted(lengths.items()):
            chains.write(f"{chain} {flops}\n")
    command = [binary, f"+chains={chain_file}", f"+seed={seed}"]
    if shift_core_cycles:
        command.append(f"+shift_core_cycles={shift_core_cycles}")
    log = os.path.join(work, "simulation.log")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    for line in text.splitlines():
        if line.startswith("scan_shift:") or "%Error" in line or "%Fatal" in line:
            print(line)
    passed = re.search(r"scan_shift: PASS, (\d+) chains", text)
    if result.returncode != 0 or not passed:
        raise Failure(f"the simulation failed ({result.returncode}), see {log}")
    if int(passed.group(1)) != len(lengths):
        raise Failure(f"the simulation tested {passed.group(1)} chains of {len(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["msc_slice", "jarrah_msc"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, help="the level's stitch report")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--slice-chains", help="the slice's stitch report, for the top")
    parser.add_argument("--work", required=True, help="a scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--shift-core-cycles", type=int, default=0,
                        help="shift clock period in core cycles (8 when not given)")
    parser.add_argument("--slice", type=int, choices=range(SLICES),
                        help="at the top, simulate this slice alone and stand in for the others")
    arguments = parser.parse_args()
    top = arguments.level == "jarrah_msc"
    if top and not (arguments.slice_netlist and arguments.slice_chains):
        parser.error("the top needs --slice-netlist and --slice-chains")
    os.makedirs(arguments.work, exist_ok=True)

    faults = []
    try:
        for path in [arguments.netlist, arguments.chains] + \
                ([arguments.slice_netlist, arguments.slice_chains] if top else []):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")

        # Chains against the report
        netlists = [arguments.netlist]
        modules = read_netlist(arguments.netlist)
        if arguments.level not in modules:
            raise Failure(f"{arguments.netlist} holds no module {arguments.level}")
        blocks = {}
        if top:
            netlists.append(arguments.slice_netlist)
            blocks = read_netlist(arguments.slice_netlist)
            if "msc_slice" not in blocks:
                raise Failure(f"{arguments.slice_netlist} holds no module msc_slice")
        module = modules[arguments.level]
        index_nets(module, blocks)
        chains = read_report(arguments.chains)
        expected = range(TOP_FIRST_CHAIN, TOP_FIRST_CHAIN + 16) if top else range(SLICE_CHAINS)
        if sorted(chains) != list(expected):
            raise Failure(f"{arguments.chains} holds chains {sorted(chains)}")
        flops = check_chains(module, chains, faults)
        lengths = {chain: len(order) for chain, order in chains.items()}
        print(f"scan_shift: {arguments.level} has {flops} scan flops on {len(chains)} chains "
              f"of {min(lengths.values())} to {max(lengths.values())}")
        if top:
            block = blocks["msc_slice"]
            index_nets(block, {})
            slice_chains = read_report(arguments.slice_chains)
            if sorted(slice_chains) != list(range(SLICE_CHAINS)):
                raise Failure(f"{arguments.slice_chains} holds chains {sorted(slice_chains)}")
            slice_faults = []
            check_chains(block, slice_chains, slice_faults)
            faults.extend(f"msc_slice: {fault}" for fault in slice_faults)
            check_block_chains(module, faults)
            simulated = range(SLICES) if arguments.slice is None else [arguments.slice]
            for slice_number in simulated:
                for chain, order in slice_chains.items():
                    lengths[slice_number * SLICE_CHAINS + chain] = len(order)
            if arguments.slice is not None:
                print(f"scan_shift: NOTE only u_slice{arguments.slice} is simulated; the chains "
                      f"of the other slices are traced in the netlist alone")
                netlists = stub_slices(arguments.work, arguments.netlist, block,
                                       arguments.slice) + [arguments.slice_netlist]
        for fault in faults[:40]:
            print(f"scan_shift: FAULT {fault}")

        # Shift
        binary = build(arguments.work, top, netlists, arguments.jobs)
        simulate(arguments.work, binary, lengths, arguments.seed, arguments.shift_core_cycles)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan_shift: FAIL, {type(error).__name__}: {error}")
        return 1
    if faults:
        print(f"scan_shift: FAIL, {len(faults)} faults against the stitch report")
        return 1
    print(f"scan_shift: PASS, {len(lengths)} chains of {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

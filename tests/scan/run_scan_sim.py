#!/usr/bin/env python3
# ============================================================================
# run_scan_sim.py  Scan shift simulation of the dwf_tile and dwf_top netlists
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

TILE_NETLIST = "build/flow/dwf_tile/results/asap7/dwf_tile/base/6_final.v"
TOP_NETLIST  = "build/flow/dwf_top/results/asap7/dwf_top/base/6_final.v"
SRAM_MODELS  = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x28.sv"]

CLOCK_PERIOD_NS = 10
MAX_CYCLES      = 65536

# The kit's own Verilog models cover RVT only, and under Verilator their
# sequential primitives let a chain of four SDFH shift through in one edge.
# The models are therefore made from the Liberty files of all three VTs.
LIBERTY_GROUPS   = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]

BUFFER     = re.compile(r"^(BUFx|HB\dxp|assign$)")
INVERTER   = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_FLOP  = re.compile(r"^SDFHx")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's Liberty files describe the clock gate by a statetable, which
# read_liberty skips, so the model is written here. The latch is transparent
# while the clock is low, as in latch_posedge_precontrol.
CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


def net_key(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.loads = {}


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Port directions and ranges of every module in model files
def read_port_directions(paths):
    masters = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for item in declaration.finditer(match.group(2)):
                direction, msb, lsb, names = item.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    ports[name] = (direction, None if msb is None else int(msb),
                                   None if lsb is None else int(lsb))
            masters[match.group(1)] = ports
    return masters


# Instances and bit connections of a structural netlist
def read_netlist(path, masters):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    # Bits of one expression, most significant first
    def expression(start, module):
        bits = []
        index = start
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = expression(index, module)
                bits.extend(part)
            return bits, index + 1
        token = tokens[index]
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(digits, base)
            bits = [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
            return bits, index + 1
        name = net_key(token)
        index += 1
        if index < count and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                return port_bits(name, msb, lsb), index + 5
            return [f"{name}[{msb}]"], index + 3
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            return port_bits(name, msb, lsb), index
        return [name], index

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = net_key(tokens[position])
                        if msb is not None:
                            module.vectors[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, msb, lsb)
                    position += 1
                position += 1
                continue

            # An assign is kept as a buffer per bit, for the tracer only
            if keyword == "assign":
                targets, position = expression(position + 1, module)
                sources, position = expression(position + 1, module)
                if len(targets) != len(sources):
                    raise CheckError(f"{path}: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    name = f"assign.{len(module.instances)}"
                    module.instances[name] = ("assign", {"A": source, "Y": target})
                    module.loads.setdefault(source, []).append((name, "A"))
                    module.loads.setdefault(target, []).append((name, "Y"))
                position += 1
                continue

            master = keyword
            name = net_key(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise CheckError(f"{path}: cannot read the instance {name} of {master}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise CheckError(f"{path}: cannot read the connections of {name}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                bits, position = expression(position, module)
                position += 1
                declared = masters.get(master, {}).get(pin)
                if declared is None and len(bits) == 1:
                    pin_names = [pin]
                elif declared is None:
                    raise CheckError(f"{path}: no model declares the bus pin {master}/{pin}")
                else:
                    pin_names = port_bits(pin, declared[1], declared[2])
                if len(pin_names) != len(bits):
                    raise CheckError(f"{path}: width of {name}/{pin} is {len(bits)}, "
                                     f"the model has {len(pin_names)}")
                for pin_bit, net in zip(pin_names, bits):
                    pins[pin_bit] = net
                    module.loads.setdefault(net, []).append((name, pin_bit))
            position += 2
            module.instances[name] = (master, pins)
        position += 1
    return modules


# ============================================================================
# Chain tracer
# ============================================================================

class Chain:
    def __init__(self, length, invert, flops):
        self.length = length
        self.invert = invert
        self.flops = flops


def pin_direction(masters, master, pin_bit):
    pin = pin_bit.split("[")[0]
    declared = masters.get(master, {}).get(pin)
    return None if declared is None else declared[0]


# Walk from scan_out[chain] back to scan_in[chain]
def trace_chain(module, chain, masters, inner_chains):
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    length = 0
    invert = False
    flops = []
    seen = set()
    while True:
        if net == target:
            flops.reverse()
            return Chain(length, invert, flops)
        if net in seen:
            raise CheckError(f"chain {chain} of {module.name} loops at net {net}")
        seen.add(net)
        port = net.split("[")[0]
        if port in module.ports and module.ports[port][0] == "input":
            raise CheckError(f"chain {chain} of {module.name} reaches the input {net}, not {target}")
        drivers = [(instance, pin) for instance, pin in module.loads.get(net, [])
                   if pin_direction(masters, module.instances[instance][0], pin) == "output"]
        if len(drivers) != 1:
            raise CheckError(f"chain {chain} of {module.name}: net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        master, pins = module.instances[instance]
        if BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            invert = not invert
            net = pins.get("A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            length += 1
            invert = not invert
            flops.append(instance)
            net = pins.get("SI")
        elif (master, pin) in inner_chains:
            inner = inner_chains[(master, pin)]
            length += inner.length
            invert ^= inner.invert
            flops.append(f"{instance}/{pin}")
            net = pins.get(pin.replace("scan_out", "scan_in"))
        else:
            raise CheckError(f"chain {chain} of {module.name}: net {net} is driven by "
                             f"{instance}/{pin} ({master})")
        if net is None or net.startswith("1'b"):
            raise CheckError(f"chain {chain} of {module.name}: {instance} has no scan input net")


def read_stitch_report(path):
    chains = {}
    pattern = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flip-flops\s+(\S+) -> (\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            chain, clock, count, first, last = match.groups()
            chains[int(chain)] = (clock, int(count), first.replace("\\", ""), last.replace("\\", ""))
        elif line.strip():
            raise CheckError(f"{path}: unparsed line: {line}")
    return chains


# Counts and end points against the stitch report
def compare_report(module, chains, report_path, failures):
    report = read_stitch_report(report_path)
    for chain, (clock, count, first, last) in sorted(report.items()):
        if chain not in chains:
            continue
        own = [flop for flop in chains[chain].flops if "/" not in flop]
        if len(own) != count:
            failures.append(f"{module.name} chain {chain}: {len(own)} flip-flops in the netlist, "
                            f"{count} in {report_path}")
        elif own[0] != first or own[-1] != last:
            failures.append(f"{module.name} chain {chain}: ends {own[0]} -> {own[-1]} in the "
                            f"netlist, {first} -> {last} in {report_path}")


# ============================================================================
# Cell models
# ============================================================================

# Cell models from the kit's Liberty files
def build_cell_library(work, platform):
    target = work / "cells" / "asap7_cells.v"
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty file for {group} {flavour} under {platform}")
            libraries.append(found[0])
    stamp = "\n".join(str(path) for path in libraries)
    stamp_file = target.with_suffix(".src")
    if target.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        return target
    target.parent.mkdir(parents=True, exist_ok=True)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += "opt_clean -purge\n"
    script += f"write_verilog -noattr {target}\n"
    (target.parent / "cells.ys").write_text(script)
    run_logged(["yosys", "-q", "-s", str(target.parent / "cells.ys")], target.parent / "yosys.log", 600)
    stamp_file.write_text(stamp)
    return target


# Clock gates and empty physical cells
def write_extra_cells(work, used, known):
    text = []
    for master in sorted(used - set(known)):
        if CLOCK_GATE.match(master):
            text.append(CLOCK_GATE_MODEL.format(name=master))
        elif PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule\n")
    path = work / "cells" / "extra_cells.v"
    path.write_text("\n".join(text))
    return path


# ============================================================================
# Simulation
# ============================================================================

def run_logged(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def simulate(args, work, sources, defines, plusargs):
    build = work / args.simulator
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-j", str(args.threads), "--build-jobs", str(args.threads),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
                   "--Mdir", str(build / "obj"), "-o", "scan_sim"]
        # Verilated flat, the top with eight tiles did not finish elaboration
        # in 35 minutes. The tile is therefore built once as a hierarchical
        # block and instantiated eight times.
        if "SCAN_TOP" in defines:
            config = build / "hierarchy.vlt"
            config.write_text('`verilator_config\nhier_block -module "dwf_tile"\n')
            command += ["--hierarchical", str(config)]
        command += [f"+define+{define}" for define in defines] + [str(path) for path in sources]
        start = time.time()
        run_logged(command, build / "build.log", args.timeout)
        print(f"verilator build {time.time() - start:.0f} s")
        run = [str(build / "obj" / "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        command = ["iverilog", "-g2012", "-o", str(build / "scan_sim.vvp"), "-s", "scan_tb"]
        command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
        start = time.time()
        run_logged(command, build / "build.log", args.timeout)
        print(f"iverilog build {time.time() - start:.0f} s")
        run = ["vvp", "-n", str(build / "scan_sim.vvp")]
    start = time.time()
    log = build / "run.log"
    problem = None
    try:
        run_logged(run + plusargs, log, args.timeout)
    except CheckError as error:
        problem = str(error)
    print(f"{args.simulator} run {time.time() - start:.0f} s, log {log}")
    return (log.read_text() if log.exists() else ""), problem


# ============================================================================
# Main
# ============================================================================

def chain_list(text, total):
    chains = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        chains.extend(range(int(low), int(high or low) + 1))
    if not chains or min(chains) < 0 or max(chains) >= total:
        raise CheckError(f"chains {text} are outside 0..{total - 1}")
    return sorted(set(chains))


def default_report(netlist):
    path = Path(netlist)
    if "/results/" not in str(path):
        return None
    return Path(str(path.parent).replace("/results/", "/reports/")) / "scan_chains.rpt"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlists")
    parser.add_argument("--mode", choices=["top", "tile"], default="top")
    parser.add_argument("--tile-netlist", default=str(ROOT / TILE_NETLIST))
    parser.add_argument("--top-netlist", default=str(ROOT / TOP_NETLIST))
    parser.add_argument("--tile-report", help="scan_chains.rpt of the tile (default beside the netlist)")
    parser.add_argument("--top-report", help="scan_chains.rpt of the top (default beside the netlist)")
    parser.add_argument("--chains", help="chains to shift, for example 16-19 (default all)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--check-bits", type=int, default=256)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_sim"))
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work) / args.mode
    work.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    failures = []
    try:
        for tool in ["yosys", "verilator" if args.simulator == "verilator" else "iverilog"]:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on the PATH")

        # Models
        cells = build_cell_library(work, platform)
        srams = [ROOT / path for path in SRAM_MODELS]
        masters = read_port_directions([cells] + srams)
        masters["assign"] = {"A": ("input", None, None), "Y": ("output", None, None)}

        # Netlists
        tile_path = Path(args.tile_netlist)
        if not tile_path.exists():
            raise CheckError(f"no tile netlist {tile_path}")
        tile = read_netlist(tile_path, masters).get("dwf_tile")
        if tile is None:
            raise CheckError(f"{tile_path} holds no module dwf_tile")
        masters["dwf_tile"] = tile.ports
        netlists = [tile_path]
        used = {master for master, _ in tile.instances.values()}
        top = None
        if args.mode == "top":
            top_path = Path(args.top_netlist)
            if not top_path.exists():
                raise CheckError(f"no top netlist {top_path}")
            top = read_netlist(top_path, masters).get("dwf_top")
            if top is None:
                raise CheckError(f"{top_path} holds no module dwf_top")
            netlists.append(top_path)
            used |= {master for master, _ in top.instances.values()}
        extra = write_extra_cells(work, used, masters)
        masters.update(read_port_directions([extra]))
        missing = sorted(used - set(masters))
        if missing:
            raise CheckError(f"no simulation model for {', '.join(missing)}")

        # Chains by tracing, checked against the stitch reports
        total = (top or tile).ports["scan_in"][1] + 1
        selected = chain_list(args.chains, total) if args.chains else list(range(total))
        unselected = [chain for chain in range(total) if chain not in selected]
        tile_chains = {}
        for chain in range(tile.ports["scan_in"][1] + 1):
            try:
                tile_chains[chain] = trace_chain(tile, chain, masters, {})
            except CheckError as error:
                failures.append(str(error))
        reports = [(tile, tile_chains, args.tile_report, tile_path)]
        chains = tile_chains
        if top is not None:
            inner = {("dwf_tile", f"scan_out[{chain}]"): found for chain, found in tile_chains.items()}
            chains = {}
            for chain in selected:
                try:
                    chains[chain] = trace_chain(top, chain, masters, inner)
                except CheckError as error:
                    failures.append(str(error))
            reports.append((top, chains, args.top_report, top_path))
        for module, traced, given, netlist in reports:
            report = Path(given) if given else default_report(netlist)
            if report is not None and report.exists():
                compare_report(module, traced, report, failures)
                print(f"{module.name}: chains checked against {report}")
            elif given:
                failures.append(f"no stitch report {report}")
            else:
                print(f"{module.name}: no stitch report beside the netlist, lengths from the netlist only")
        if unselected:
            print(f"chains {','.join(map(str, unselected))} are not selected and are not shifted")

        # Chain table for the testbench: check flag, polarity and length
        table = []
        longest = 0
        for chain in range(total):
            found = chains.get(chain)
            if chain in selected and found is not None and found.length == 0:
                failures.append(f"chain {chain} holds no flip-flop")
                table.append("00000000")
            elif chain in selected and found is not None:
                table.append(f"{(1 << 31) | (int(found.invert) << 30) | found.length:08x}")
                longest = max(longest, found.length)
            else:
                table.append("00000000")
        (work / "chains.hex").write_text("\n".join(table) + "\n")
        cycles = longest + args.check_bits
        if cycles > MAX_CYCLES:
            raise CheckError(f"{cycles} shift cycles exceed the testbench limit of {MAX_CYCLES}")
        for chain in selected:
            if chain in chains:
                found = chains[chain]
                print(f"chain {chain:2d}  {found.length:6d} flip-flops  "
                      f"{'inverting' if found.invert else 'non-inverting'}")

        # Simulation
        sources = [HERE / "scan_tb.sv", cells, extra] + netlists
        defines = [f"SCAN_CHAINS={total}"]
        if top is not None:
            sources += srams
            defines.append("SCAN_TOP")
        plusargs = [f"+chains={work / 'chains.hex'}", f"+cycles={cycles}",
                    f"+period_ns={CLOCK_PERIOD_NS}"]
        output, problem = simulate(args, work, sources, defines, plusargs)
        if problem:
            failures.append(problem)
        for line in output.splitlines():
            if line.startswith(("chain", "SCAN", "ERROR", "%Error", "%Fatal")):
                print(line)
        summaries = re.findall(r"^chain\s+(\d+)\s+length\s+(\d+)\s+\S+\s+(\d+) bits checked\s+(\d+) mismatches",
                               output, re.M)
        checked = {int(chain) for chain, _, bits, errors in summaries if int(bits) > 0 and int(errors) == 0}
        for chain in selected:
            if chain not in checked:
                failures.append(f"chain {chain}: no passing result from the simulation")
        if not re.search(r"^SCAN SHIFT PASS$", output, re.M) or re.search(r"^SCAN SHIFT FAIL", output, re.M):
            failures.append("the simulation did not report SCAN SHIFT PASS")
    except CheckError as error:
        failures.append(str(error))

    elapsed = time.time() - started
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan shift {args.mode}: {'FAIL' if failures else 'PASS'} in {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

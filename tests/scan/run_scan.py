#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import selectors
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "scan_tb.sv"
WRAPPERS = HERE / "scan_cells.v"
WRITER = HERE / "write_netlist.tcl"
BUILD = ROOT / "build" / "scan"

DEFAULTS = {"part": "build/pae_part/final.odb", "top": "build/pae_top/final.odb"}
MODULES = {"part": "pae_part", "top": "pae_top"}
CHAINS = {"part": 4, "top": 20}

SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
CELL_LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

SCAN_CELL = re.compile(r"sg13g2_sdf\w+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|dlyb|clkbuf)\w*$")
INVERTER_CELL = re.compile(r"sg13g2_(inv|clkinv)\w*$")
WRAPPED_CELLS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
SYNCHRONIZER = "stage1"

PATTERN_SEED = 0x5CA4
MAX_RUN = 31
WINDOW = 256
MIN_COMPARED = 64

PASS = 0
FAIL = 1
BROKEN = 2


class Broken(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def shown(path):
    path = Path(path)
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# tools and files

def need_tools(names):
    for name in names:
        if shutil.which(name) is None:
            raise Broken(f"{name} is not on PATH")


def kit_path(relative):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Broken("PDK_ROOT is not set")
    path = Path(kit) / "ihp-sg13g2" / "libs.ref" / relative
    if not path.is_file():
        raise Broken(f"missing kit file {path}")
    return path


def run_step(name, command, log, timeout, echo=None, environment=None):
    start = time.monotonic()
    deadline = start + timeout
    with open(log, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True, errors="replace",
                                   cwd=ROOT, env=environment)
        selector = selectors.DefaultSelector()
        selector.register(process.stdout, selectors.EVENT_READ)
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                process.kill()
                process.wait()
                raise Broken(f"{name} timed out after {timeout} s, see {shown(log)}")
            if not selector.select(timeout=min(remaining, 1.0)):
                continue
            line = process.stdout.readline()
            if not line:
                break
            out.write(line)
            if echo is not None:
                echo(line)
        status = process.wait()
    return status, time.monotonic() - start


def tail(log, count=15):
    # The cell models' edge-sensitive ifnone paths only draw notes, as no delays are used.
    lines = [line.rstrip() for line in open(log, errors="replace")][1:]
    lines = [line for line in lines if line and "sorry: ifnone" not in line]
    for line in lines[-count:]:
        print(f"  {line}", flush=True)


def netlist_of(level, argument, work, timeout):
    path = Path(argument)
    if not path.is_absolute():
        path = ROOT / path
    if not path.is_file():
        raise Broken(f"missing file {argument}")
    if path.suffix != ".odb":
        say(f"{level}: reading netlist {argument}")
        return path

    # write the netlist from the database
    need_tools(["openroad"])
    netlist = work / f"{MODULES[level]}.v"
    log = work / f"write_{level}.log"
    environment = dict(os.environ, ODB=str(path), NETLIST=str(netlist),
                       CELL_LIBERTY=str(kit_path(CELL_LIBERTY)))
    say(f"{level}: writing a netlist from {argument}")
    status, seconds = run_step("netlist writing",
                               ["openroad", "-no_init", "-threads", "1", "-exit", str(WRITER)],
                               log, timeout, environment=environment)
    if status != 0 or not netlist.is_file():
        tail(log)
        raise Broken(f"openroad could not write the {level} netlist, see {shown(log)}")
    say(f"{level}: wrote {shown(netlist)} in {seconds:.1f} s")
    return netlist


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
PORT_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_directions(path):
    # Take the port directions of every cell and macro model in a kit file.
    directions = {}
    module = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*)", line)
        if module is not None and match:
            for name in match.group(3).replace(")", "").split(","):
                name = name.strip()
                if re.fullmatch(r"\w+", name):
                    module[name] = match.group(1)
        if line.strip().startswith("endmodule"):
            module = None
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.pins = {}
        self.raw = {}
        self.alias = {}
        self.parse(path.read_text(errors="replace"))

    def canon(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, token):
        name = net_name(token)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.raw.setdefault(name, token)
        return [name]

    def expression(self, stream):
        token = next(stream)
        if token == ")":
            return [], token
        if token == "{":
            bits = []
            while True:
                token = next(stream)
                if token == "}":
                    break
                if token != ",":
                    bits += self.bits(token)
            return bits, next(stream)
        return self.bits(token), next(stream)

    def parse(self, text):
        stream = tokens(text)
        for token in stream:
            if token == "module":
                if self.module is not None:
                    raise Broken(f"{shown(self.path)} holds more than one module")
                self.module = net_name(next(stream))
                while next(stream) != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                names = []
                bus = None
                for item in stream:
                    if item == ";":
                        break
                    if item == "[":
                        high = int(next(stream))
                        next(stream)
                        low = int(next(stream))
                        next(stream)
                        bus = (high, low)
                    elif item != ",":
                        names.append(net_name(item))
                for name in names:
                    if bus is not None:
                        self.buses[name] = bus
                    if token != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = token
            elif token == "assign":
                left = self.bits(next(stream))
                if next(stream) != "=":
                    raise Broken(f"unparsed assign in {shown(self.path)}")
                right = self.bits(next(stream))
                if next(stream) != ";" or len(left) != len(right):
                    raise Broken(f"unparsed assign in {shown(self.path)}")
                for target, source in zip(left, right):
                    if self.canon(source) != target:
                        self.alias[target] = source
            elif token == "endmodule":
                continue
            else:
                self.instance(token, stream)
        if self.module is None:
            raise Broken(f"no module in {shown(self.path)}")

    def instance(self, cell, stream):
        token = next(stream)
        name = net_name(token)
        self.raw[name] = token
        if next(stream) != "(":
            raise Broken(f"unparsed statement at {cell} {name} in {shown(self.path)}")
        pins = {}
        token = next(stream)
        while token != ")":
            if token != ".":
                raise Broken(f"unparsed connection of {name} in {shown(self.path)}")
            pin = next(stream)
            if next(stream) != "(":
                raise Broken(f"unparsed connection of {name} in {shown(self.path)}")
            bits, closing = self.expression(stream)
            if closing != ")":
                raise Broken(f"unparsed connection of {name}.{pin} in {shown(self.path)}")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            token = next(stream)
            if token == ",":
                token = next(stream)
        if next(stream) != ";":
            raise Broken(f"unparsed statement at {name} in {shown(self.path)}")
        self.instances.append((cell, name, pins))
        self.pins[name] = pins


# chain tracing

def pin_direction(directions, cell, pin):
    ports = directions.get(cell, {})
    return ports.get(pin, ports.get(PORT_BIT.sub(r"\1", pin)))


def trace_chains(level, netlist, directions, partition):
    count = CHAINS[level]
    drivers = {}
    for index, (cell, name, pins) in enumerate(netlist.instances):
        for pin, net in pins.items():
            if pin_direction(directions, cell, pin) == "output":
                drivers[netlist.canon(net)] = (index, pin)

    chains = []
    visited = {}
    for chain in range(count):
        net = netlist.canon(f"scan_out[{chain}]")
        flops = []
        last_net = None
        length = 0
        polarity = 0
        problem = None
        seen = set()
        while True:
            if netlist.ports.get(net) == "input":
                if net != f"scan_in[{chain}]":
                    problem = f"traced back to {net}, not scan_in[{chain}]"
                break
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            index, pin = drivers[net]
            if index in seen:
                problem = f"loop through {netlist.instances[index][1]}"
                break
            seen.add(index)
            cell, name, pins = netlist.instances[index]
            if SCAN_CELL.match(cell) and pin == "Q":
                if not flops:
                    last_net = net
                flops.append(name)
                visited.setdefault(name, []).append(chain)
                length += 1
                net = pins.get("SCD")
            elif BUFFER_CELL.match(cell):
                net = pins.get("A")
            elif INVERTER_CELL.match(cell):
                polarity ^= 1
                net = pins.get("A")
            elif cell == "pae_part" and partition is not None and PORT_BIT.match(pin) \
                    and PORT_BIT.match(pin).group(1) == "scan_out":
                inner = int(PORT_BIT.match(pin).group(2))
                part_chain = partition[inner]
                if part_chain["length"] is None:
                    problem = f"{name} chain {inner} has no traced length"
                    break
                if not flops:
                    last_net = f"{name}/{part_chain['last_net']}"
                flops += [f"{name}/{flop}" for flop in reversed(part_chain["flops"])]
                length += part_chain["length"]
                polarity ^= part_chain["polarity"]
                net = pins.get(f"scan_in[{inner}]")
            else:
                problem = f"trace stops at {name} ({cell} pin {pin})"
                break
            if net is None:
                problem = f"{name} ({cell}) has no scan input connection"
                break
            net = netlist.canon(net)

        flops.reverse()
        chains.append({
            "chain": chain,
            "length": None if problem else length,
            "polarity": polarity,
            "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None,
            "last_net": last_net,
            "problem": problem,
            "flops": flops,
        })

    # account for every scan flop
    scan_flops = [name for cell, name, pins in netlist.instances if SCAN_CELL.match(cell)]
    off_chain = [name for name in scan_flops if name not in visited]
    shared = [name for name, members in visited.items() if len(members) > 1]
    return chains, scan_flops, off_chain, shared


def check_structure(level, netlist, directions, partition):
    chains, scan_flops, off_chain, shared = trace_chains(level, netlist, directions, partition)
    problems = []
    for chain in chains:
        if chain["problem"]:
            problems.append(f"chain {chain['chain']}: {chain['problem']}")
        if chain["polarity"]:
            say(f"{level}: chain {chain['chain']} inverts, compared inverted")
        # Flag a synchronizer's first stage at the end of a chain, by its instance or its output net.
        if chain["last"] and (SYNCHRONIZER in chain["last"] or SYNCHRONIZER in chain["last_net"]):
            chain["problem"] = f"ends on synchronizer first stage {chain['last']}"
            problems.append(f"chain {chain['chain']}: {chain['problem']}")
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, "
                        f"first {off_chain[0]}")
    if shared:
        problems.append(f"{len(shared)} scan flops are on more than one chain, first {shared[0]}")
    total = sum(chain["length"] or 0 for chain in chains)
    say(f"{level}: traced {len(chains)} chains, {len(scan_flops)} scan flops in {netlist.module}, "
        f"{total} flops on chains")
    for problem in problems:
        say(f"{level}: structure: {problem}")
    return chains, problems, len(scan_flops)


# bad input

def damage(netlist, chains, work):
    # Reconnect the scan input of the middle flop of chain 1 to the output of the
    # middle flop of chain 2, as a misrouted scan connection would.
    for chain in (1, 2):
        if len(chains[chain]["flops"]) < 3:
            raise Broken(f"chain {chain} is too short to damage")
    victim = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    donor = chains[2]["flops"][len(chains[2]["flops"]) // 2]
    donor_net = netlist.pins[donor]["Q"]
    statement = re.compile(r"(\s" + re.escape(netlist.raw[victim]) + r"\s*\([^;]*?\.SCD\()([^()]*)(\))", re.S)
    source = netlist.path.read_text(errors="replace")
    damaged, replaced = statement.subn(lambda match: match.group(1) + netlist.raw[donor_net] + " " + match.group(3),
                                       source, count=1)
    if replaced != 1:
        raise Broken(f"could not find the scan input of {victim} to damage")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / netlist.path.name
    copy.write_text(damaged)
    say(f"bad input: {shown(copy)} has the scan input of {victim} (chain 1) on net {donor_net}, "
        f"the output of {donor} (chain 2)")
    return copy


# simulation

def simulation_copy(netlist, work):
    # Point the scan flops at the delayed wrappers.
    text = netlist.path.read_text(errors="replace")
    used = set(re.findall(r"^\s*(sg13g2_sdf\w+)\s", text, flags=re.M))
    missing = used - WRAPPED_CELLS
    if missing:
        raise Broken(f"no delayed wrapper for {', '.join(sorted(missing))} in {shown(WRAPPERS)}")
    text = re.sub(r"^(\s*)sg13g2_(sdf\w+)(\s)", r"\1scan_\2\3", text, flags=re.M)
    copy = work / f"{netlist.module}_sim.v"
    copy.write_text(text)
    return copy


def write_patterns(level, cycles, work):
    # Shift runs of random length from 1 to 31 bits, a different stream on each chain.
    # Runs keep the toggle rate near 6 %, which cuts the simulation time several-fold
    # against random bits, and still give every flop both transitions.
    generator = random.Random(PATTERN_SEED)
    streams = []
    for chain in range(CHAINS[level]):
        stream = []
        value = generator.getrandbits(1)
        while len(stream) < cycles:
            stream += [value] * generator.randint(1, MAX_RUN)
            value ^= 1
        streams.append(stream[:cycles])
    path = work / "patterns.mem"
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS[level]))) + "\n")
    return streams, path


def simulate(level, netlists, cycles, work, timeout):
    streams, patterns = write_patterns(level, cycles, work)
    sources = [BENCH, WRAPPERS] + netlists + [kit_path(model) for model in SRAM_MODELS]
    command_file = work / "sources.f"
    lines = ["+timescale+1ns/10ps", "+define+FUNCTIONAL"] + [str(path) for path in sources]
    lines += [f"-l {kit_path(model)}" for model in CELL_MODELS]
    command_file.write_text("\n".join(lines) + "\n")

    # compile
    image = work / "sim.vvp"
    log = work / "compile.log"
    say(f"{level}: compiling {len(netlists)} netlists with the kit's cell models")
    status, seconds = run_step(f"{level} compilation",
                               ["iverilog", "-g2012", "-s", "scan_tb", "-P", f"scan_tb.TOP={int(level == 'top')}",
                                "-P", f"scan_tb.CYCLES={cycles}", "-o", str(image), "-c", str(command_file)],
                               log, timeout)
    if status != 0 or not image.is_file():
        tail(log)
        raise Broken(f"{level} compilation failed, see {shown(log)}")
    say(f"{level}: compiled in {seconds:.1f} s")

    # shift
    unload = work / "unload.txt"
    if unload.exists():
        unload.unlink()
    log = work / "sim.log"

    def progress(line):
        if line.startswith("scan:"):
            say(f"{level}: {line[5:].strip()}")

    status, seconds = run_step(f"{level} simulation",
                               ["vvp", "-n", str(image), f"+patterns={patterns}", f"+unload={unload}"],
                               log, timeout, echo=progress)
    if status != 0:
        tail(log)
        raise Broken(f"{level} simulation exited with status {status}, see {shown(log)}")
    if not any(line.startswith("scan: unload complete") for line in open(log, errors="replace")):
        tail(log)
        raise Broken(f"{level} simulation ended early, see {shown(log)}")
    words = [line.strip() for line in open(unload)]
    if len(words) != cycles or any(len(word) != CHAINS[level] for word in words):
        raise Broken(f"{level} unload file {shown(unload)} has {len(words)} of {cycles} lines or a bad width")
    say(f"{level}: shifted {cycles} cycles in {seconds:.1f} s")
    outputs = [[word[CHAINS[level] - 1 - chain] for word in words] for chain in range(CHAINS[level])]
    return streams, outputs, seconds


def find_length(stream, output, polarity, cycles):
    expected = [str(bit ^ polarity) for bit in stream]
    for length in range(0, cycles - MIN_COMPARED + 1):
        if output[length:] == expected[:cycles - length]:
            return length
    return None


def judge(level, chains, streams, outputs, cycles):
    for chain, stream, output in zip(chains, streams, outputs):
        traced = chain["length"]
        found = find_length(stream, output, chain["polarity"], cycles)

        # look for another chain's pattern
        foreign = None
        if found is None:
            for other, other_stream in enumerate(streams):
                length = find_length(other_stream, output, 0, cycles) if other != chain["chain"] else None
                if length is not None:
                    foreign = (other, length)
                    break

        # count unknown bits once the chain is flushed
        flushed = next((value for value in (found, traced, foreign and foreign[1]) if value is not None),
                       cycles - WINDOW)
        unknown = [cycle for cycle in range(flushed, cycles) if output[cycle] not in "01"]
        chain.update(simulated=found, unknown=len(unknown), first_unknown=unknown[0] if unknown else None)

        if unknown:
            result = f"unknown bit at scan_out after the flush, {len(unknown)} from cycle {unknown[0]}"
        elif foreign is not None:
            result = f"the pattern of chain {foreign[0]} comes out after {foreign[1]} cycles"
        elif found is None and traced is not None:
            expected = [str(bit ^ chain["polarity"]) for bit in stream]
            wrong = [cycle for cycle in range(traced, cycles) if output[cycle] != expected[cycle - traced]]
            result = f"no length found, {len(wrong)} bits differ after {traced} cycles, first at cycle {wrong[0]}"
        elif found is None:
            result = "no length found, the pattern does not come out"
        elif traced is not None and found != traced:
            result = f"the pattern comes out after {found} cycles, not {traced}"
        elif chain["problem"]:
            result = chain["problem"]
        else:
            result = None
        chain["result"] = "PASS" if result is None else "FAIL"
        chain["message"] = result
        say(f"{level}: chain {chain['chain']:2d}: traced {fmt(traced)}, simulated {fmt(found)}, "
            f"{chain['result']}{'' if result is None else ', ' + result}")


def fmt(value):
    return "-" if value is None else str(value)


# levels

def check_level(level, netlists, chains, work, timeout):
    lengths = [chain["length"] for chain in chains if chain["length"] is not None]
    cycles = (max(lengths) if lengths else 0) + WINDOW
    start = time.monotonic()
    streams, outputs, seconds = simulate(level, netlists, cycles, work, timeout)
    judge(level, chains, streams, outputs, cycles)
    return {"cycles": cycles, "simulation_seconds": round(seconds, 1),
            "seconds": round(time.monotonic() - start, 1)}


def main():
    parser = argparse.ArgumentParser(
        description="Shift a known pattern through every scan chain of the final netlists.",
        epilog="Exit status: 0 pass, 1 a chain failed, 2 the check could not run.")
    parser.add_argument("--part", default=DEFAULTS["part"],
                        help=f"partition netlist (.v) or database (.odb), default {DEFAULTS['part']}")
    parser.add_argument("--top", default=DEFAULTS["top"],
                        help=f"top netlist (.v) or database (.odb), default {DEFAULTS['top']}")
    parser.add_argument("--level", choices=["part", "top", "all"], default="all",
                        help="level to simulate (default all; the top always reads the partition)")
    parser.add_argument("--bad-input", action="store_true",
                        help="simulate a copy of the partition netlist with one scan input reconnected")
    parser.add_argument("--jobs", type=int, default=2, choices=range(1, 5),
                        help="levels simulated at once (default 2, at most 4)")
    parser.add_argument("--timeout", type=int, default=900,
                        help="seconds allowed for each step (default 900)")
    arguments = parser.parse_args()

    levels = ["part", "top"] if arguments.level == "all" else [arguments.level]
    mode = "bad_input" if arguments.bad_input else "good"
    work = BUILD / mode
    work.mkdir(parents=True, exist_ok=True)
    results_file = work / "scan_results.json"
    if results_file.exists():
        results_file.unlink()
    start = time.monotonic()
    summary = {"mode": mode, "levels": {}}
    status = PASS

    try:
        need_tools(["iverilog", "vvp"])
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
        runtime = subprocess.run(["vvp", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
        say(f"using {version.splitlines()[0] if version else 'iverilog of unknown version'}")

        # Icarus 12 leaves the kit's delayed timing-check signals undriven, so every
        # flop stays unknown. Refuse it rather than report a chain fault.
        releases = [re.search(r"version (\d+)\.(\d+)", text) for text in (version, runtime)]
        if None in releases or int(releases[0].group(1)) < 13:
            raise Broken("Icarus Verilog 13 or later is needed")
        if releases[0].groups() != releases[1].groups():
            raise Broken(f"iverilog {'.'.join(releases[0].groups())} and vvp {'.'.join(releases[1].groups())} differ")

        # read the netlists
        directions = {}
        for model in CELL_MODELS + SRAM_MODELS:
            directions.update(read_directions(kit_path(model)))
        part_netlist = Netlist(netlist_of("part", arguments.part, work, arguments.timeout))
        if part_netlist.module != "pae_part":
            raise Broken(f"{shown(part_netlist.path)} holds {part_netlist.module}, not pae_part")
        part_chains, part_problems, part_flops = check_structure("part", part_netlist, directions, None)
        if arguments.bad_input:
            part_netlist = Netlist(damage(part_netlist, part_chains, work / "damaged"))
            part_chains, part_problems, part_flops = check_structure("part", part_netlist, directions, None)

        plans = {}
        if "part" in levels:
            plans["part"] = ([part_netlist], part_chains, part_problems, part_flops)
        if "top" in levels:
            top_netlist = Netlist(netlist_of("top", arguments.top, work, arguments.timeout))
            if top_netlist.module != "pae_top":
                raise Broken(f"{shown(top_netlist.path)} holds {top_netlist.module}, not pae_top")
            directions["pae_part"] = part_netlist.ports
            top_chains, top_problems, top_flops = check_structure("top", top_netlist, directions, part_chains)
            parts = sum(1 for cell, name, pins in top_netlist.instances if cell == "pae_part")
            plans["top"] = ([top_netlist, part_netlist], top_chains, top_problems,
                            top_flops + parts * part_flops)

        # simulate the levels
        def run(level):
            netlists, chains, problems, flops = plans[level]
            level_work = work / level
            level_work.mkdir(parents=True, exist_ok=True)
            copies = [simulation_copy(netlist, level_work) for netlist in netlists]
            return check_level(level, copies, chains, level_work, arguments.timeout)

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {level: pool.submit(run, level) for level in plans}
            runs = {level: future.result() for level, future in futures.items()}

        # collect the figures
        for level, (netlists, chains, problems, flops) in plans.items():
            failing = [chain for chain in chains if chain["result"] != "PASS"]
            if failing or problems:
                status = FAIL
            figures = [{key: value for key, value in chain.items() if key != "flops"} for chain in chains]
            summary["levels"][level] = dict(runs[level], netlists=[shown(netlist.path) for netlist in netlists],
                                            scan_flops=flops, structure_problems=problems,
                                            failing_chains=len(failing), chains=figures)
    except Broken as problem:
        say(f"could not run: {problem}")
        status = BROKEN
    except StopIteration:
        say("could not run: a netlist ends in the middle of a statement")
        status = BROKEN
    except Exception as problem:
        say(f"could not run: {type(problem).__name__}: {problem}")
        status = BROKEN

    # report and decide
    summary["seconds"] = round(time.monotonic() - start, 1)
    summary["result"] = ["PASS", "FAIL", "BROKEN"][status]
    results_file.write_text(json.dumps(summary, indent=2) + "\n")
    say(f"summary after {summary['seconds']:.1f} s, figures in {shown(results_file)}")
    for level, figures in summary["levels"].items():
        lengths = ", ".join(fmt(chain["simulated"]) for chain in figures["chains"])
        say(f"{level}: {figures['scan_flops']} scan flops, lengths {lengths}, "
            f"{figures['failing_chains']} failing chains, {len(figures['structure_problems'])} structure problems")
    print("SCAN PASS" if status == PASS else "SCAN FAIL", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())

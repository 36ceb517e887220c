#!/usr/bin/env python3
"""Shift a pseudo-random sequence through every scan chain of a ptc netlist in Verilator."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
MODELS = HERE / "scan_cells.sv"
TOP = "ptc"
BENCH = "scan_bench"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SEED = 1
EXTRA_CYCLES = 64
THREADS = 3
YOSYS_SECONDS = 300
BUILD_SECONDS = 1200
RUN_SECONDS = 300

POWER_PINS = ("VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1")
HELD_HIGH = ("test_mode", "scan_en", "rst_core_n", "rst_link_n")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df[a-z]+_\d+")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df[a-z]+_\d+")
NAME = r"(\\\S+[ \t]|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0",
            "supply1", "tri", "reg"}


class CheckError(Exception):
    pass


@dataclass
class Chain:
    index: int
    clock: str
    count: int
    first: str
    last: str
    flops: list = field(default_factory=list)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def identifier(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


# chain report

def read_report(path):
    if not path.is_file():
        raise CheckError(f"chain report {path} not found")
    header = re.compile(r"chain (\d+) +(\S+) +(\d+) flops +(\S+) \.\. (\S+)")
    member = re.compile(r" +(\d+) (\S+)")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        head = header.fullmatch(line)
        item = member.fullmatch(line)
        if head:
            index, clock, count, first, last = head.groups()
            chains.append(Chain(int(index), clock, int(count), unescape(first), unescape(last)))
        elif item and chains and int(item[1]) == chains[-1].index:
            chains[-1].flops.append(unescape(item[2]))
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")

    if not chains:
        raise CheckError(f"{path} lists no chain")
    seen = {}
    for chain in chains:
        if chain.index in seen:
            raise CheckError(f"{path}: chain {chain.index} is listed twice")
        seen[chain.index] = chain
        if chain.count != len(chain.flops):
            raise CheckError(f"{path}: chain {chain.index} claims {chain.count} flops "
                             f"and lists {len(chain.flops)}")
        if chain.count == 0 or chain.flops[0] != chain.first or chain.flops[-1] != chain.last:
            raise CheckError(f"{path}: chain {chain.index} does not run from {chain.first} "
                             f"to {chain.last}")
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in owner:
                raise CheckError(f"{path}: {flop} is listed in chain {owner[flop]} "
                                 f"and chain {chain.index}")
            owner[flop] = chain.index
    return sorted(chains, key=lambda chain: chain.index)


# netlist

def read_netlist(path):
    if not path.is_file():
        raise CheckError(f"netlist {path} not found")
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if modules != [TOP]:
        raise CheckError(f"{path} must hold the flat module {TOP} only, it holds "
                         f"{', '.join(modules) or 'no module'}")

    # Power connections are dropped, since the Liberty models have no supply pins.
    power = "|".join(POWER_PINS)
    text = re.sub(rf",\s*\.({power})\s*\([^()]*\)", "", text)
    text = re.sub(rf"\(\s*\.({power})\s*\([^()]*\)\s*,?", "(", text)

    # Instances left without any connection are taps, fill and decap.
    physical = {}

    def drop(match):
        physical[match[1]] = physical.get(match[1], 0) + 1
        return ""

    text = re.sub(rf"^[ \t]*(\w+)[ \t]+{NAME}[ \t]*\(\s*\)\s*;[ \t]*\n", drop, text, flags=re.M)

    ports = {}
    declaration = rf"^[ \t]*(input|output|inout)[ \t]*(?:\[(\d+):(\d+)\])?[ \t]*{NAME}[ \t]*;"
    for match in re.finditer(declaration, text, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 0
        ports[identifier(name)] = (direction, width)
    nets = set(ports)
    for match in re.finditer(rf"^[ \t]*wire[ \t]*(?:\[\d+:\d+\])?[ \t]*{NAME}[ \t]*;", text, re.M):
        nets.add(identifier(match[1]))

    # The clock tree builder names a buffer like the net it drives, which Verilator refuses,
    # so such instances get a suffix.
    instances = {}
    aliases = {}

    def record(match):
        cell, token = match.groups()
        if cell in KEYWORDS:
            return match[0]
        name = identifier(token)
        if name in instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        instances[name] = cell
        if name not in nets:
            return match[0]
        alias = f"{name}__instance"
        aliases[name] = alias
        return f"{match[0][:match.start(2) - match.start()]}{verilog_name(alias)}("

    text = re.sub(rf"^[ \t]*(\w+)[ \t]+{NAME}[ \t]*\(", record, text, flags=re.M)
    clashes = set(aliases.values()) & (nets | set(instances))
    if clashes:
        raise CheckError(f"{path}: cannot rename {', '.join(sorted(clashes))}")
    return text, ports, instances, aliases, physical


def check_membership(chains, ports, instances):
    problems = []
    listed = set()
    for chain in chains:
        for flop in chain.flops:
            listed.add(flop)
            cell = instances.get(flop)
            if cell is None:
                problems.append(f"chain {chain.index}: {flop} is not in the netlist")
            elif not SCAN_FLOP.fullmatch(cell):
                problems.append(f"chain {chain.index}: {flop} is a {cell}, not a scan flop")
    unlisted = sorted(name for name, cell in instances.items()
                      if FLOP.fullmatch(cell) and name not in listed)
    if unlisted:
        problems.append(f"{len(unlisted)} flops of the netlist are in no chain, "
                        f"for example {', '.join(unlisted[:3])}")

    width = ports.get("scan_in", ("", 0))[1]
    if ports.get("scan_in", ("",))[0] != "input" or ports.get("scan_out", ("",))[0] != "output":
        problems.append("the netlist has no scan_in input or scan_out output")
    elif ports["scan_out"][1] != width:
        problems.append("scan_in and scan_out differ in width")
    elif [chain.index for chain in chains] != list(range(width)):
        problems.append(f"the report lists chains {[chain.index for chain in chains]} "
                        f"for {width} scan inputs")
    for name in set(HELD_HIGH) | {chain.clock for chain in chains}:
        if ports.get(name) != ("input", 0):
            problems.append(f"the netlist has no one-bit input {name}")
    return problems


# cell models

def write_cell_models(instances, liberty, build):
    if not liberty.is_file():
        raise CheckError(f"Liberty {liberty} not found")
    own = set(re.findall(r"^module\s+(\w+)", MODELS.read_text(), re.M))
    wanted = sorted(set(instances.values()) - own)
    models = build / "cells.v"
    models.unlink(missing_ok=True)
    script = build / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {liberty}\n"
                      f"select {' '.join(wanted)}\n"
                      f"write_verilog -noattr -selected {models}\n")
    run(["yosys", "-q", "-l", str(build / "cells.log"), "-s", str(script)], "yosys",
        YOSYS_SECONDS)
    if not models.is_file():
        raise CheckError("yosys wrote no cell models")
    made = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    missing = sorted(set(wanted) - made)
    if missing:
        raise CheckError(f"no model for the cells {', '.join(missing)} "
                         "(no Liberty function and not in scan_cells.sv)")
    return models


# bench

def stimulus(chain_count, length):
    sequences = []
    for index in range(chain_count):
        generator = random.Random(SEED + index)
        sequences.append([generator.getrandbits(1) for _ in range(length)])
    return sequences


def write_bench(chains, ports, aliases, sequences, results, path):
    length = len(sequences[0])
    width = len(chains)
    clocks = sorted({chain.clock for chain in chains})
    lines = [f"module {BENCH};", ""]
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  logic [{width - 1}:0] scan_out;")
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append("  int results;")
    lines.append("")

    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in ("scan_in", "scan_out") or name in clocks:
            connections.append(f"    .{verilog_name(name)}({name})")
        elif name in HELD_HIGH:
            connections.append(f"    .{verilog_name(name)}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{verilog_name(name)}('0)")
    lines.append(f"  {TOP} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    words = []
    for cycle in range(length):
        value = sum(sequences[index][cycle] << index for index in range(width))
        words.append(f"{width}'h{value:x}")
    lines.append(f"  localparam logic [{width - 1}:0] STIMULUS [{length}] = '{{")
    for start in range(0, length, 12):
        lines.append("    " + ", ".join(words[start:start + 12])
                     + ("," if start + 12 < length else ""))
    lines.append("  };")
    lines.append("")

    # Each clock is pulsed on its own, so that a flop on the wrong clock shows in the
    # chain length.
    lines.append("  initial begin")
    lines.append(f'    results = $fopen("{results}", "w");')
    lines.append(f"    for (int cycle = 0; cycle < {length}; cycle++) begin")
    lines.append("      scan_in = STIMULUS[cycle];")
    for clock in clocks:
        lines.append(f"      #5 {clock} = 1'b1;")
        lines.append(f"      #5 {clock} = 1'b0;")
    lines.append('      #5 $fdisplay(results, "out %0d %b", cycle, scan_out);')
    for chain in chains:
        state = ", ".join(f"dut.{verilog_name(aliases.get(flop, flop))}.Q"
                          for flop in chain.flops)
        lines.append(f"      if (cycle == {chain.count - 1}) begin")
        lines.append(f'        $fdisplay(results, "state {chain.index} %b", {{{state}}});')
        lines.append("      end")
    lines.append("    end")
    lines.append('    $fdisplay(results, "done");')
    lines.append("    $fclose(results);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# tools

def run(command, name, seconds, log=None):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not on PATH")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} still running after {seconds} s")
    if log is not None:
        log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise CheckError(f"{name} failed with code {result.returncode}\n{tail}")
    return result


def simulate(files, build):
    objects = build / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    # Unconnected cell outputs (spare tie pins, unused macro ports) are normal in a netlist.
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "--top-module", BENCH, "--Mdir", str(objects), "-o", "scan_sim",
               "-CFLAGS", "-O1", "-Wno-PINMISSING", *map(str, files)]
    run(command, "verilator", BUILD_SECONDS, build / "verilator.log")
    run([str(objects / "scan_sim")], "simulation", RUN_SECONDS, build / "simulation.log")


def read_results(path, chains, length):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no {path.name}")
    width = len(chains)
    outputs = []
    states = {}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        out = re.fullmatch(rf"out (\d+) ([01]{{{width}}})", line)
        state = re.fullmatch(r"state (\d+) ([01]+)", line)
        if out and int(out[1]) == len(outputs) and not done:
            outputs.append([int(bit) for bit in reversed(out[2])])
        elif state and int(state[1]) < width and int(state[1]) not in states:
            states[int(state[1])] = [int(bit) for bit in state[2]]
        elif line == "done" and not done:
            done = True
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
    if not done or len(outputs) != length or len(states) != width:
        raise CheckError(f"{path.name} is incomplete")
    return outputs, states


# judgement

def measured_length(outputs, sequence, index):
    # Bit j of scan_in is sampled at scan_out after cycle j + length - 1.
    cycles = len(outputs)
    for length in range(1, cycles - EXTRA_CYCLES + 2):
        if all(outputs[cycle][index] == sequence[cycle + 1 - length]
               for cycle in range(length - 1, cycles)):
            return length
    return None


def judge(chain, outputs, states, sequence):
    problems = []
    length = measured_length(outputs, sequence, chain.index)
    if length != chain.count:
        found = f"gives it back after {length} cycles" if length else "never gives it back"
        problems.append(f"scan_out {found}")

    state = states[chain.index]
    if len(state) != chain.count:
        problems.append(f"state read has {len(state)} bits")
    else:
        wrong = [position for position, bit in enumerate(state)
                 if bit != sequence[chain.count - 1 - position]]
        if wrong:
            names = ", ".join(f"{chain.flops[position]} (position {position})"
                              for position in wrong[:3])
            problems.append(f"{len(wrong)} flops hold the wrong bit, first {names}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate-level netlist from write_verilog")
    parser.add_argument("report", type=Path, help="chain report of stitch_scan_chains")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build" / "scan" / "check")
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / LIBERTY)
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the shift runs and some chain fails")
    args = parser.parse_args()
    start = time.time()

    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        build = args.build.resolve()
        build.mkdir(parents=True, exist_ok=True)
        chains = read_report(args.report)
        text, ports, instances, aliases, physical = read_netlist(args.netlist)
        problems = check_membership(chains, ports, instances)
        if problems:
            for problem in problems:
                print(f"scan: {problem}")
            raise CheckError("the report does not match the netlist")
        if physical:
            left = ", ".join(f"{count} {cell}" for cell, count in sorted(physical.items()))
            print(f"scan: left out, no connections: {left}")
        if aliases:
            print(f"scan: {len(aliases)} instances renamed, as they share a name with a net")

        netlist = build / "netlist.v"
        netlist.write_text(text)
        models = write_cell_models(instances, args.liberty, build)
        length = max(chain.count for chain in chains) + EXTRA_CYCLES
        sequences = stimulus(len(chains), length)
        results = build / "shift.txt"
        results.unlink(missing_ok=True)
        bench = build / f"{BENCH}.sv"
        write_bench(chains, ports, aliases, sequences, results, bench)
        simulate([MODELS, models, netlist, bench], build)
        outputs, states = read_results(results, chains, length)
    except (CheckError, OSError) as error:
        print(f"scan: ERROR, {error}")
        return 2

    failed = []
    for chain in chains:
        problems = judge(chain, outputs, states, sequences[chain.index])
        verdict = "FAIL, " + "; ".join(problems) if problems else "PASS"
        print(f"scan: chain {chain.index}  {chain.clock:<8} {chain.count:5d} flops  {verdict}")
        if problems:
            failed.append(chain.index)

    flops = sum(chain.count for chain in chains)
    seconds = time.time() - start
    if failed:
        print(f"scan: FAIL, chains {', '.join(map(str, failed))} of {len(chains)} "
              f"({length} shift cycles, {seconds:.0f} s)")
    else:
        print(f"scan: PASS, {len(chains)} chains, {flops} flops, {length} shift cycles, "
              f"{seconds:.0f} s")

    if args.expect_fail:
        if failed:
            print("scan: fails as expected")
            return 0
        print("scan: ERROR, passes but should fail")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

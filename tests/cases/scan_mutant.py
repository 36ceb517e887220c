#!/usr/bin/env python3
"""Bad inputs for the scan check, made from the real netlist and chain report."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks" / "scan"))
import run as scan  # noqa: E402

CHAIN = 2


def expected_bits(chains):
    length = max(chain.count for chain in chains) + scan.EXTRA_CYCLES
    sequence = scan.stimulus(len(chains), length)[CHAIN]
    chain = chains[CHAIN]
    return [sequence[chain.count - 1 - position] for position in range(chain.count)]


def swap_report(report, output):
    # The two neighbours must end the shift on different bits, or the swap would not show.
    chains = scan.read_report(report)
    chain = chains[CHAIN]
    bits = expected_bits(chains)
    position = next(position for position in range(chain.count // 2, chain.count - 1)
                    if bits[position] != bits[position + 1])
    names = chain.flops[position:position + 2]

    lines = report.read_text().splitlines()
    rows = [number for number, line in enumerate(lines)
            if re.fullmatch(rf" +{CHAIN} \S+", line)
            and scan.unescape(line.split()[1]) in names]
    if len(rows) != 2:
        sys.exit(f"scan_mutant: cannot find {names} in {report}")
    lines[rows[0]], lines[rows[1]] = lines[rows[1]], lines[rows[0]]
    output.write_text("\n".join(lines) + "\n")
    print(f"scan_mutant: chain {CHAIN} with {names[0]} and {names[1]} swapped in {output}")


def instance_span(text, name):
    match = re.search(rf"^[ \t]*\w+[ \t]+{re.escape(scan.verilog_name(name))}[ \t]*\(", text,
                      re.M)
    if match is None:
        sys.exit(f"scan_mutant: instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def skip_flop(netlist, report, output):
    # The flop after the skipped one takes its scan data from the flop before, so the chain
    # is one flop shorter than listed.
    chains = scan.read_report(report)
    chain = chains[CHAIN]
    middle = chain.count // 2
    before, skipped, after = chain.flops[middle - 1:middle + 2]

    text = netlist.read_text()
    start, end = instance_span(text, before)
    q_net = re.search(r"\.Q\((.*?)\s*\)\s*[,)]", text[start:end], re.S)
    if q_net is None:
        sys.exit(f"scan_mutant: {before} has no Q connection")
    start, end = instance_span(text, after)
    statement = text[start:end]
    changed, count = re.subn(r"\.SCD\((.*?)\s*\)(\s*[,)])",
                             lambda match: f".SCD({q_net[1]} ){match[2]}", statement,
                             flags=re.S)
    if count != 1:
        sys.exit(f"scan_mutant: cannot rewire {after}")
    output.write_text(text[:start] + changed + text[end:])
    print(f"scan_mutant: chain {CHAIN} skips {skipped} in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap", help="report with two neighbours of one chain swapped")
    swap.add_argument("report", type=Path)
    swap.add_argument("output", type=Path)
    skip = commands.add_parser("skip", help="netlist where one chain jumps over a flop")
    skip.add_argument("netlist", type=Path)
    skip.add_argument("report", type=Path)
    skip.add_argument("output", type=Path)
    args = parser.parse_args()

    args.output.parent.mkdir(parents=True, exist_ok=True)
    try:
        if args.command == "swap":
            swap_report(args.report, args.output)
        else:
            skip_flop(args.netlist, args.report, args.output)
    except (scan.CheckError, OSError) as error:
        sys.exit(f"scan_mutant: {error}")


if __name__ == "__main__":
    main()

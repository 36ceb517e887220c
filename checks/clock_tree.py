#!/usr/bin/env python3
"""Insertion delay and skew of the Kasese-PTC clock trees, measured by OpenSTA."""

import argparse
import math
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "checks", "clock_tree.tcl")

CORNERS = ["slow", "fast", "typical"]
MODES = ["func", "shift"]
CLOCKS = ["clk_core", "clk_link"]
JUDGED_CORNER = "slow"
INSERTION_MAX = 3.5
SKEW_MAX = 0.7
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
SESSION_TIMEOUT = 900
WORST_SHOWN = 3


class Fault(Exception):
    pass


def parse_spef(items, corners):
    spef = {}
    for item in items:
        corner, separator, path = item.partition("=")
        if not separator or corner not in CORNERS or not path:
            raise Fault("--spef %s: expected CORNER=FILE with CORNER one of %s" % (item, ", ".join(CORNERS)))
        if not os.path.isfile(path):
            raise Fault("SPEF file %s not found" % path)
        spef[corner] = os.path.abspath(path)
    # Mixing extracted and estimated wires across corners would make the figures incomparable.
    if spef:
        missing = [corner for corner in corners if corner not in spef]
        if missing:
            raise Fault("no SPEF given for corner %s" % ", ".join(missing))
    return spef


def run_session(database, corner, mode, spef, stem):
    output = "%s.%s.%s.tsv" % (stem, corner, mode)
    log = "%s.%s.%s.log" % (stem, corner, mode)
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_TREE_DB": database,
        "CLOCK_TREE_CORNER": corner,
        "CLOCK_TREE_MODE": mode,
        "CLOCK_TREE_SPEF": spef.get(corner, ""),
        "CLOCK_TREE_OUT": output,
        "THREADS": environment.get("THREADS", "3"),
    })
    command = ["openroad", "-no_init", "-exit", SESSION]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Fault("%s %s: OpenROAD took over %d s, see %s" % (corner, mode, SESSION_TIMEOUT, log))
        except OSError as error:
            raise Fault("%s %s: OpenROAD did not start: %s" % (corner, mode, error))
    if result.returncode != 0:
        raise Fault("%s %s: OpenROAD exited with %d, see %s" % (corner, mode, result.returncode, log))
    if not os.path.isfile(output):
        raise Fault("%s %s: OpenROAD wrote no sink list, see %s" % (corner, mode, log))
    return output


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault("%s: unparsed value %r" % (where, text))
    # OpenSTA gives an unreached pin an infinite arrival.
    if not math.isfinite(value) or abs(value) > 1e6:
        raise Fault("%s: no arrival (%s)" % (where, text))
    return value


def read_sinks(path, corner, mode):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "session\t%s\t%s" % (corner, mode):
        raise Fault("%s: not the sink list of %s %s" % (path, corner, mode))
    if lines[-1] != "end":
        raise Fault("%s: sink list is incomplete" % path)

    roots = {}
    sinks = {clock: [] for clock in CLOCKS}
    unclocked = []
    unannotated = []
    nets = None
    for index, line in enumerate(lines[1:-1], 2):
        where = "%s line %d" % (path, index)
        fields = line.split("\t")
        if fields[0] == "root" and len(fields) == 4:
            roots[fields[1]] = (fields[2], number(fields[3], where))
        elif fields[0] == "sink" and len(fields) == 6:
            clock, pin, cell, count, arrival = fields[1:]
            if count != "1":
                raise Fault("%s: %s is reached by %s clocks" % (where, pin, count))
            if clock in sinks:
                sinks[clock].append((pin, cell, number(arrival, where)))
        elif fields[0] == "unclocked" and len(fields) == 2:
            unclocked.append(fields[1])
        elif fields[0] == "unannotated" and len(fields) == 2:
            unannotated.append(fields[1])
        elif fields[0] == "nets" and len(fields) == 2 and fields[1].isdigit():
            nets = int(fields[1])
        else:
            raise Fault("%s: unparsed line %r" % (where, line))

    for clock in CLOCKS:
        if clock not in roots:
            raise Fault("%s %s: clock %s is not defined" % (corner, mode, clock))
        if not sinks[clock]:
            raise Fault("%s %s: no sinks found for %s" % (corner, mode, clock))
    if not nets:
        raise Fault("%s %s: no clock nets traced" % (corner, mode))
    if unclocked:
        raise Fault("%s %s: %d register clock pins reached by no clock, first %s"
                    % (corner, mode, len(unclocked), unclocked[0]))
    if unannotated:
        raise Fault("%s %s: %d clock tree drivers have no parasitics, first %s"
                    % (corner, mode, len(unannotated), unannotated[0]))
    return roots, sinks, nets


def summarize(root, sinks):
    source = root[1]
    delays = sorted(((arrival - source, pin, cell) for pin, cell, arrival in sinks), reverse=True)
    values = [delay for delay, _, _ in delays]
    return {
        "sinks": len(delays),
        "macro_pins": sum(1 for _, _, cell in delays if cell == MACRO),
        "root": root,
        "max": values[0],
        "min": values[-1],
        "mean": sum(values) / len(values),
        "skew": values[0] - values[-1],
        "latest": delays[:WORST_SHOWN],
        "latest_macro": next((item for item in delays if item[2] == MACRO), None),
        "earliest": delays[-1],
    }


def judge(corner, clock, figures):
    if corner != JUDGED_CORNER:
        return []
    misses = []
    if figures["max"] > INSERTION_MAX:
        misses.append("insertion %.3f > %.3f ns" % (figures["max"], INSERTION_MAX))
    if figures["skew"] > SKEW_MAX:
        misses.append("skew %.3f > %.3f ns" % (figures["skew"], SKEW_MAX))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed or routed OpenROAD database with its clock tree")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner, for a routed database")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    arguments = parser.parse_args()

    # Session logs and sink lists go beside the report.
    report_path = os.path.abspath(arguments.report)
    stem = os.path.splitext(report_path)[0]
    lines = []
    failures = []
    started = time.time()
    try:
        database = os.path.abspath(arguments.database)
        if not os.path.isfile(database):
            raise Fault("database %s not found" % arguments.database)
        spef = parse_spef(arguments.spef, arguments.corners)
        if JUDGED_CORNER not in arguments.corners:
            raise Fault("corner %s must be measured, since its limits are judged" % JUDGED_CORNER)
        os.makedirs(os.path.dirname(report_path), exist_ok=True)

        lines.append("Clock tree of %s" % arguments.database)
        if spef:
            lines.append("Parasitics: " + ", ".join("%s %s" % (c, spef[c]) for c in arguments.corners))
        else:
            lines.append("Parasitics: estimated from placement")
        lines.append("Limits: %s at %s, insertion delay %.2f ns, skew %.2f ns, in every mode"
                     % (" and ".join(CLOCKS), JUDGED_CORNER, INSERTION_MAX, SKEW_MAX))
        lines.append("Figures are late rise arrivals at the sinks, derated, from the clock port, in ns.")
        lines.append("The sink count includes the macro clock pins, which the macro column counts apart.")
        lines.append("")
        lines.append("%-8s %-6s %-9s %6s %6s %8s %8s %8s %8s  %s"
                     % ("corner", "mode", "clock", "sinks", "macro", "max", "min", "mean", "skew", "result"))

        details = []
        for corner in arguments.corners:
            for mode in MODES:
                session_start = time.time()
                output = run_session(database, corner, mode, spef, stem)
                roots, sinks, nets = read_sinks(output, corner, mode)
                for clock in CLOCKS:
                    figures = summarize(roots[clock], sinks[clock])
                    misses = judge(corner, clock, figures)
                    if misses:
                        result = "FAIL " + ", ".join(misses)
                        failures.extend("%s %s %s: %s" % (corner, mode, clock, miss) for miss in misses)
                    elif corner == JUDGED_CORNER:
                        result = "pass"
                    else:
                        result = "reported"
                    lines.append("%-8s %-6s %-9s %6d %6d %8.3f %8.3f %8.3f %8.3f  %s"
                                 % (corner, mode, clock, figures["sinks"], figures["macro_pins"],
                                    figures["max"], figures["min"], figures["mean"], figures["skew"],
                                    result))
                    details.append("%s %s %s, root %s at %.3f ns" % (corner, mode, clock, *figures["root"]))
                    for delay, pin, cell in figures["latest"]:
                        details.append("  latest    %8.3f  %s (%s)" % (delay, pin, cell))
                    delay, pin, cell = figures["earliest"]
                    details.append("  earliest  %8.3f  %s (%s)" % (delay, pin, cell))
                    if figures["latest_macro"]:
                        delay, pin, cell = figures["latest_macro"]
                        details.append("  macro     %8.3f  %s" % (delay, pin))
                details.append("%s %s: %d clock nets traced, session %.0f s"
                               % (corner, mode, nets, time.time() - session_start))
        lines.append("")
        lines.append("Worst sinks")
        lines.extend(details)
    except Fault as fault:
        failures.append(str(fault))

    lines.append("")
    lines.append("Run time %.0f s" % (time.time() - started))
    for failure in failures:
        lines.append("FAIL %s" % failure)
    lines.append("Clock tree check: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        with open(report_path, "w") as stream:
            stream.write(text)
    except OSError as error:
        print("FAIL report %s not written: %s" % (arguments.report, error))
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

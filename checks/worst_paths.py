#!/usr/bin/env python3
"""Worst setup path of each Kasese-PTC path group at the slow corner, one list per core period."""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "checks", "worst_paths.tcl")
SESSION_TIMEOUT = 900
CORNER = "slow"
CORNER_LIBRARY = "ss_100C_1v60"
MODE = "func"
PERIOD_TOLERANCE = 0.0005

# Object sets are Tcl regular expressions over full names, except a clock, which is a name.
SETS = {
    "sram_macros": ("macros", r"^u_(strip_buffer|road_bank)/[^/]+/u_macro$"),
    "sram_outputs": ("pins", r"^u_(strip_buffer|road_bank)/[^/]+/u_macro/dout[01]\["),
    "flops": ("flops", r"."),
    "window": ("flops", r"^u_window/"),
    "road_units": ("flops", r"^road\[[0-9]+\]\.u_road/"),
    "sorter": ("flops", r"^u_sorter/"),
    "merge": ("flops", r"^u_sorter/u_merge/"),
    "trigger": ("flops", r"^u_trigger_out/"),
    "cluster_inputs": ("inputs", r"^clu_"),
    "trigger_outputs": ("outputs", r"^trg_"),
    "link_clock": ("clock", "clk_link"),
}

GROUPS = [
    ("sram_read", "SRAM read to capture flop", "sram_macros", "sram_outputs", "flops"),
    ("window_road", "window to road unit", "window", None, "road_units"),
    ("road_sorter", "road unit to sorter", "road_units", None, "sorter"),
    ("merge_trigger", "sorter merge to trigger register", "merge", None, "trigger"),
    ("cluster_inputs", "cluster inputs", "cluster_inputs", None, None),
    ("trigger_outputs", "trigger outputs", None, None, "trigger_outputs"),
    ("link", "link domain, captured by clk_link", None, None, "link_clock"),
]
ROLES = ("from", "through", "to")


class Fault(Exception):
    pass


def parse_overrides(items):
    sets = dict(SETS)
    for item in items:
        name, separator, pattern = item.partition("=")
        if not separator or name not in sets or not pattern:
            raise Fault("--pattern %s: expected SET=PATTERN with SET one of %s" % (item, ", ".join(sets)))
        sets[name] = (sets[name][0], pattern)
    return sets


def check_spef(path):
    if not os.path.isfile(path):
        raise Fault("SPEF file %s not found" % path)
    with open(path, errors="replace") as stream:
        head = [stream.readline() for _ in range(5)]
    design = [line.split()[1].strip('"') for line in head if line.startswith("*DESIGN ")]
    if not design:
        raise Fault("%s: no *DESIGN line, not a SPEF file" % path)
    return design[0]


def write_groups(path, sets):
    with open(path, "w") as stream:
        for group, _, *roles in GROUPS:
            specs = ["-" if name is None else "%s:%s" % sets[name] for name in roles]
            stream.write("\t".join([group] + specs) + "\n")


def run_session(database, spef, period, groups, stem):
    output = "%s.%s.tsv" % (stem, period)
    log = "%s.%s.log" % (stem, period)
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ)
    threads = min(int(environment.get("THREADS", "4")), 4)
    environment.update({
        "WORST_PATHS_DB": database,
        "WORST_PATHS_SPEF": spef,
        "WORST_PATHS_PERIOD": period,
        "WORST_PATHS_GROUPS": groups,
        "WORST_PATHS_OUT": output,
        "THREADS": str(threads),
    })
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit", SESSION]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Fault("%s ns: OpenROAD took over %d s, see %s" % (period, SESSION_TIMEOUT, log))
        except OSError as error:
            raise Fault("%s ns: OpenROAD did not start: %s" % (period, error))
    if result.returncode != 0:
        raise Fault("%s ns: OpenROAD exited with %d, see %s" % (period, result.returncode, log))
    if not os.path.isfile(output):
        raise Fault("%s ns: OpenROAD wrote no path list, see %s" % (period, log))
    return output


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault("%s: unparsed value %r" % (where, text))


def read_paths(path, period):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != "session\t%s\t%s\t%s" % (period, CORNER, MODE):
        raise Fault("%s: not the path list of %s ns" % (path, period))
    if lines[-1] != "end":
        raise Fault("%s: path list is incomplete" % path)

    session = {"libraries": [], "corners": None, "clocks": {}, "spef_warnings": None,
               "sets": {}, "paths": {}, "points": {}, "negative": {}}
    for index, line in enumerate(lines[1:-1], 2):
        where = "%s line %d" % (path, index)
        fields = line.split("\t")
        kind = fields[0]
        if kind == "liberty" and len(fields) == 2:
            session["libraries"].append(fields[1])
        elif kind == "corners":
            session["corners"] = fields[1:]
        elif kind == "clock" and len(fields) == 3:
            session["clocks"][fields[1]] = number(fields[2], where)
        elif kind == "spef_warnings" and len(fields) == 2:
            session["spef_warnings"] = int(number(fields[1], where))
        elif kind == "set" and len(fields) == 5:
            session["sets"][(fields[1], fields[2])] = int(number(fields[4], where))
        elif kind == "path" and len(fields) == 10:
            group, start, end, launch, capture, check = fields[1:7]
            arrival, required, slack = (number(text, where) for text in fields[7:10])
            session["paths"][group] = {
                "start": start, "end": end, "launch": launch, "capture": capture, "check": check,
                "arrival": arrival, "required": required, "slack": slack,
            }
        elif kind == "point" and len(fields) == 12:
            group, pin, cell, direction = fields[1:5]
            if "-" in fields[8:10]:
                raise Fault("%s: pin %s has no location" % (where, pin))
            session["points"].setdefault(group, []).append({
                "pin": pin, "cell": cell, "direction": direction, "port": fields[5] == "1",
                "buffer": fields[6] == "1", "inverter": fields[7] == "1",
                "x": number(fields[8], where), "y": number(fields[9], where),
                "arrival": number(fields[10], where), "annotated": fields[11] == "1",
            })
        elif kind == "negative" and len(fields) == 3:
            session["negative"][fields[1]] = int(number(fields[2], where))
        else:
            raise Fault("%s: unparsed line %r" % (where, line))
    return session


def check_session(session, period):
    if session["corners"] != [CORNER]:
        raise Fault("%s ns: corners %s loaded, expected %s alone"
                    % (period, " ".join(session["corners"] or ["none"]), CORNER))
    if not session["libraries"] or CORNER_LIBRARY not in os.path.basename(session["libraries"][0]):
        raise Fault("%s ns: corner %s does not read the %s library" % (period, CORNER, CORNER_LIBRARY))
    core = session["clocks"].get("clk_core")
    if core is None or abs(core - float(period)) > PERIOD_TOLERANCE:
        raise Fault("%s ns: clk_core has period %s" % (period, core))
    if session["spef_warnings"] is None or session["spef_warnings"] > 0:
        raise Fault("%s ns: read_spef gave %s warnings, see the session log" % (period, session["spef_warnings"]))


def instance(point):
    if point["port"]:
        return point["pin"]
    return point["pin"].rsplit("/", 1)[0]


def describe(points, where):
    stages = {"logic": 0, "buffers": 0, "inverters": 0}
    hop = None
    unannotated = []
    for previous, point in zip(points, points[1:]):
        if instance(previous) == instance(point):
            if point["direction"] == "output":
                if point["buffer"]:
                    stages["buffers"] += 1
                elif point["inverter"]:
                    stages["inverters"] += 1
                else:
                    stages["logic"] += 1
        else:
            if not previous["annotated"]:
                unannotated.append(previous["pin"])
            length = abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
            if hop is None or length > hop[0]:
                hop = (length, previous["pin"], point["pin"])
    if unannotated:
        raise Fault("%s: %d nets on the path have no parasitics, first driven by %s"
                    % (where, len(unannotated), unannotated[0]))
    if hop is None:
        raise Fault("%s: path has no net" % where)
    xs = [point["x"] for point in points]
    ys = [point["y"] for point in points]
    return {
        "stages": stages,
        "box": (min(xs), min(ys), max(xs), max(ys)),
        "hop": hop,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed OpenROAD database")
    parser.add_argument("--spef", required=True, help="sign-off's extracted parasitics of the slow corner")
    parser.add_argument("--periods", nargs="+", required=True, help="core clock periods in ns")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--pattern", action="append", default=[], metavar="SET=PATTERN",
                        help="replace the pattern of one object set, for a netlist with other names")
    arguments = parser.parse_args()

    # Session logs and path lists go beside the report.
    report_path = os.path.abspath(arguments.report)
    stem = os.path.splitext(report_path)[0]
    lines = []
    failures = []
    started = time.time()
    try:
        sets = parse_overrides(arguments.pattern)
        database = os.path.abspath(arguments.database)
        if not os.path.isfile(database):
            raise Fault("database %s not found" % arguments.database)
        spef = os.path.abspath(arguments.spef)
        design = check_spef(spef)
        periods = []
        for period in arguments.periods:
            if number(period, "--periods") <= 0:
                raise Fault("--periods %s: not a period" % period)
            periods.append("%.3f" % float(period))
        os.makedirs(os.path.dirname(report_path), exist_ok=True)
        groups = stem + ".groups.tsv"
        write_groups(groups, sets)

        lines.append("Worst paths of %s (design %s)" % (arguments.database, design))
        lines.append("Corner %s (%s), mode %s, propagated clocks, parasitics %s"
                     % (CORNER, CORNER_LIBRARY, MODE, arguments.spef))
        lines.append("Times in ns, places in um. Each period has its own session with the slow corner alone.")

        sessions = {}
        for period in periods:
            session_start = time.time()
            output = run_session(database, spef, period, groups, stem)
            sessions[period] = read_paths(output, period)
            check_session(sessions[period], period)
            sessions[period]["time"] = time.time() - session_start
        first = sessions[periods[0]]
        lines.append("Libraries: %s" % ", ".join(os.path.basename(item) for item in first["libraries"]))
        lines.append("")

        lines.append("Object sets")
        lines.append("%-16s %-8s %7s  %s" % ("set", "kind", "objects", "pattern"))
        set_counts = {}
        for group, _, *roles in GROUPS:
            for role, name in zip(ROLES, roles):
                if name is None:
                    continue
                counts = {sessions[period]["sets"].get((group, role)) for period in periods}
                if len(counts) != 1 or None in counts:
                    raise Fault("group %s: %s set %s not reported by every session" % (group, role, name))
                set_counts[name] = counts.pop()
        for name, count in set_counts.items():
            lines.append("%-16s %-8s %7d  %s" % (name, sets[name][0], count, sets[name][1]))
        empty = [name for name, count in set_counts.items() if count == 0]
        if empty:
            raise Fault("object sets that match nothing: %s" % ", ".join(empty))
        lines.append("")

        lines.append("Groups")
        lines.append("%-16s %-18s %-16s %-16s  %s" % ("group", "from", "through", "to", "meaning"))
        for group, meaning, *roles in GROUPS:
            lines.append("%-16s %-18s %-16s %-16s  %s" % (group, *[name or "-" for name in roles], meaning))
        lines.append("")

        details = {}
        for period in periods:
            session = sessions[period]
            for group, *_ in GROUPS:
                where = "%s at %s ns" % (group, period)
                if group not in session["paths"]:
                    raise Fault("%s: no path found" % where)
                if group not in session["points"]:
                    raise Fault("%s: path has no points" % where)
                if group not in session["negative"]:
                    raise Fault("%s: no count of failing endpoints" % where)
                details[(period, group)] = describe(session["points"][group], where)

        lines.append("Worst slack, with the count of endpoints at negative slack")
        lines.append("%-16s" % "group" + "".join("%20s" % ("%s ns" % period) for period in periods))
        for group, *_ in GROUPS:
            cells = ["%10.3f %-9s" % (sessions[period]["paths"][group]["slack"],
                                      "(%d)" % sessions[period]["negative"][group]) for period in periods]
            lines.append(("%-16s" % group + "".join(" " + cell for cell in cells)).rstrip())
        lines.append("")

        for period in periods:
            session = sessions[period]
            lines.append("Paths at %s ns, session %.0f s" % (period, session["time"]))
            for group, meaning, *_ in GROUPS:
                path = session["paths"][group]
                detail = details[(period, group)]
                stages = detail["stages"]
                x0, y0, x1, y1 = detail["box"]
                length, driver, load = detail["hop"]
                check = " under set_max_delay" if path["check"] == "max_delay" else ""
                lines.append("%s, %s" % (group, meaning))
                lines.append("  start %s (%s)" % (path["start"], path["launch"]))
                lines.append("  end   %s (%s%s)" % (path["end"], path["capture"], check))
                lines.append("  arrival %.3f  required %.3f  slack %.3f  endpoints below zero %d"
                             % (path["arrival"], path["required"], path["slack"], session["negative"][group]))
                lines.append("  stages %d: logic %d, inverters %d, buffers %d"
                             % (sum(stages.values()), stages["logic"], stages["inverters"], stages["buffers"]))
                lines.append("  box (%.1f, %.1f) to (%.1f, %.1f), %.1f x %.1f"
                             % (x0, y0, x1, y1, x1 - x0, y1 - y0))
                lines.append("  longest hop %.1f, %s to %s" % (length, driver, load))
            lines.append("")
        lines.append("Stages count the cells after the launch pin. The box spans the pins of the data path,")
        lines.append("and a hop is the Manhattan distance from a net's driver to the next pin on the path.")
    except Fault as fault:
        failures.append(str(fault))

    lines.append("Run time %.0f s" % (time.time() - started))
    for failure in failures:
        lines.append("FAIL %s" % failure)
    lines.append("Worst path report: %s" % ("FAIL" if failures else "complete"))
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

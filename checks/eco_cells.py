#!/usr/bin/env python3
"""Standard cells touched by ECO rounds, and the frozen part of the layout that they start from."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import time

LIMIT = 3.0
READ_TIMEOUT = 300

LEFT_OUT_MASTER = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|decap|tapvpwrvgnd)_\d+$")
LEFT_OUT_NAME = re.compile(r"FILLER|^decap_")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*_\d+$")
# Latches only: the dlygate and dlymetal delay cells also start with dl, and they are data-path
# buffers that a round may resize.
LATCH = re.compile(r"^sky130_fd_sc_hd__(dl[xr]|sdl)\w*_\d+$")
CLOCK_NAME = re.compile(r"clk.*(trunk|tap|branch|centre|leaf|direct|_trim)")

KINDS = [("flop", "flops"), ("latch", "latches"), ("clock gate", "clock gates"),
         ("clock cell", "other clock tree cells"), ("macro", "macros")]
CHANGES = ["added", "removed", "resized", "moved"]


class CheckError(Exception):
    pass


# reading a database, inside OpenROAD

def frozen_kind(name, master, clocked):
    if master.isBlock():
        return "macro"
    master_name = master.getName()
    if CLOCK_GATE.match(master_name):
        return "clock gate"
    if FLOP.match(master_name):
        return "flop"
    if LATCH.match(master_name):
        return "latch"
    if name in clocked or CLOCK_NAME.search(name):
        return "clock cell"
    return ""


def snapshot(path, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckError("%s holds no block" % path)

    clocked = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            clocked.update(iterm.getInst().getName() for iterm in net.getITerms())

    cells, left_out = {}, 0
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        if LEFT_OUT_MASTER.match(master.getName()) or LEFT_OUT_NAME.search(name):
            left_out += 1
            continue
        x, y = inst.getLocation()
        cells[name] = [master.getName(), x, y, inst.getOrient(), frozen_kind(name, master, clocked)]

    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                shapes.append([layer.getName() if layer else "", box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()])
        pins[bterm.getName()] = sorted(shapes)

    def rect(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    with open(output, "w") as handle:
        json.dump({"block": block.getName(), "dbu": block.getDbUnitsPerMicron(),
                   "die": rect(block.getDieArea()), "core": rect(block.getCoreArea()),
                   "cells": cells, "left_out": left_out, "pins": pins}, handle)


# reading a database from plain Python

def read_layout(path, scratch, index):
    if not os.path.isfile(path):
        raise CheckError("%s does not exist" % path)
    output = os.path.join(scratch, "%d.json" % index)

    # OpenDB aborts the whole process on a damaged file, so every database is read in a child
    # of its own and a crash is reported as a database that cannot be read.
    command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__),
               "--snapshot", path, output]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=READ_TIMEOUT)
    except FileNotFoundError:
        raise CheckError("openroad not found, so %s cannot be read" % path)
    except subprocess.TimeoutExpired:
        raise CheckError("reading %s took longer than %d s" % (path, READ_TIMEOUT))
    if result.returncode != 0 or not os.path.isfile(output):
        lines = (result.stderr + result.stdout).splitlines()
        reasons = [line for line in lines if "what():" in line] or \
            [line for line in lines if re.match(r"\w*Error\b|\[ERROR", line)]
        reason = reasons[-1].replace("what():", "").strip() if reasons else \
            "openroad exit code %d" % result.returncode
        raise CheckError("%s cannot be read (%s)" % (path, reason))
    with open(output) as handle:
        layout = json.load(handle)
    layout["path"] = path
    return layout


def standard(layout):
    return {name: record for name, record in layout["cells"].items() if record[4] != "macro"}


def compare(before, after):
    old, new = standard(before), standard(after)
    common = old.keys() & new.keys()
    changes = {
        "added": new.keys() - old.keys(),
        "removed": old.keys() - new.keys(),
        "resized": {name for name in common if old[name][0] != new[name][0]},
        "moved": {name for name in common if old[name][1:4] != new[name][1:4]},
    }
    changes["touched"] = set().union(*changes.values())
    return changes


def point(record, dbu):
    return "(%.3f, %.3f)" % (record[1] / dbu, record[2] / dbu)


def frozen_changes(frozen, before, after, new_flops=()):
    """Frozen items that differ between two neighbouring databases."""
    dbu = frozen["dbu"]
    found = []
    for name, record in frozen["cells"].items():
        kind = record[4]
        if not kind:
            continue
        old, new = before["cells"].get(name), after["cells"].get(name)
        if old is None and new is None or old and new and old[:4] == new[:4]:
            continue
        if new is None:
            found.append("%s %s removed" % (kind, name))
        elif old is None:
            found.append("%s %s put back" % (kind, name))
        else:
            details = []
            if old[0] != new[0]:
                details.append("resized from %s to %s" % (old[0], new[0]))
            if old[1:3] != new[1:3]:
                details.append("moved from %s to %s um" % (point(old, dbu), point(new, dbu)))
            if old[3] != new[3]:
                details.append("turned from %s to %s" % (old[3], new[3]))
            found.append("%s %s %s" % (kind, name, ", ".join(details)))

    for name, record in after["cells"].items():
        if record[4] and name not in before["cells"] and name not in frozen["cells"]:
            if record[4] == "flop" and any(fnmatch.fnmatchcase(name, pattern) for pattern in new_flops):
                continue
            found.append("new %s %s (%s)" % (record[4], name, record[0]))

    for name in sorted(before["pins"].keys() | after["pins"].keys()):
        old, new = before["pins"].get(name), after["pins"].get(name)
        if old == new:
            continue
        if new is None:
            found.append("pin %s removed" % name)
        elif old is None:
            found.append("new pin %s" % name)
        else:
            found.append("pin %s shapes changed (%d before, %d after)" % (name, len(old), len(new)))

    for area in ("die", "core"):
        if before[area] != after[area]:
            found.append("%s area changed from %s to %s um" % (
                area, [v / dbu for v in before[area]], [v / dbu for v in after[area]]))
    return found


def share(count, denominator):
    return 100.0 * count / denominator


def table(rows, denominator):
    width = max(len("database"), max(len(row[1]) for row in rows))
    lines = ["%-9s %-*s %8s %8s %8s %8s %8s %8s" % (
        "round", width, "database", "added", "removed", "resized", "moved", "touched", "share")]
    for label, path, changes in rows:
        counts = [len(changes[key]) for key in CHANGES + ["touched"]]
        lines.append("%-9s %-*s %8s %8s %8s %8s %8s %7.2f%%" % (
            (label, width, path) + tuple("{:,}".format(c) for c in counts)
            + (share(counts[-1], denominator),)))
    return lines


def run(args, out):
    started = time.time()
    with tempfile.TemporaryDirectory(prefix="eco_cells_") as scratch:
        layouts = [read_layout(path, scratch, index)
                   for index, path in enumerate([args.frozen] + args.rounds)]
    frozen, rounds = layouts[0], layouts[1:]

    denominator = len(standard(frozen))
    if denominator == 0:
        raise CheckError("%s has no standard cells to count against" % args.frozen)
    macros = len(frozen["cells"]) - denominator
    out("eco cells: frozen layout %s, block %s" % (frozen["path"], frozen["block"]))
    out("denominator: %s standard cells (%s fill, decap and tap cells and %d macros left out)"
        % ("{:,}".format(denominator), "{:,}".format(frozen["left_out"]), macros))
    out("")

    # touched cells
    rows, union = [], {key: set() for key in CHANGES + ["touched"]}
    previous = frozen
    for number, layout in enumerate(rounds, 1):
        changes = compare(previous, layout)
        rows.append((str(number), layout["path"], changes))
        for key in union:
            union[key] |= changes[key]
        previous = layout
    total = compare(frozen, rounds[-1])
    rows.append(("total", "%s against the frozen layout" % rounds[-1]["path"], total))
    if len(rounds) > 1:
        rows.append(("any round", "cells touched in at least one round", union))
    for line in table(rows, denominator):
        out(line)
    out("")

    # frozen items
    counts = {}
    for record in frozen["cells"].values():
        if record[4]:
            counts[record[4]] = counts.get(record[4], 0) + 1
    kinds = ", ".join("{:,} {}".format(counts.get(kind, 0), plural) for kind, plural in KINDS)
    out("frozen: %s, %d block pins, die and core area" % (kinds, len(frozen["pins"])))
    if args.new_flops:
        allowed = sorted(name for name, record in rounds[-1]["cells"].items()
                         if record[4] == "flop" and name not in frozen["cells"]
                         and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.new_flops))
        out("new flops allowed by %s: %d" % (" ".join(args.new_flops), len(allowed)))
    changed = 0
    previous = frozen
    for number, layout in enumerate(rounds, 1):
        for item in frozen_changes(frozen, previous, layout, args.new_flops):
            out("round %d: %s" % (number, item))
            changed += 1
        previous = layout
    if not changed:
        out("frozen items changed: none")
    out("read %d databases in %.0f s" % (len(layouts), time.time() - started))

    # Spare cells are counted apart from the patch, against their planned count.
    spares = set()
    if args.spares:
        spares = {name for name in total["added"]
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spares)}
        out("spare cells added (%s): %s, planned %s" % (
            " ".join(args.spares), "{:,}".format(len(spares)), "{:,}".format(args.spare_count)))
    touched = len(total["touched"] - spares)
    spares_off = args.spares and len(spares) != args.spare_count
    if args.max_cells is None:
        over = touched * 100.0 > args.limit * denominator
        limit = "limit %s%%" % args.limit
    else:
        over = touched > args.max_cells
        limit = "limit %s cells" % "{:,}".format(args.max_cells)
    verdict = "FAIL" if over or changed or spares_off else "PASS"
    summary = "eco cells check: %s, %s of %s standard cells touched (%.2f%%), %s" % (
        verdict, "{:,}".format(touched), "{:,}".format(denominator), share(touched, denominator), limit)
    if args.spares:
        summary += ", %s spare cells apart (planned %s)" % ("{:,}".format(len(spares)), "{:,}".format(args.spare_count))
    if changed:
        summary += ", %d frozen item%s changed" % (changed, "" if changed == 1 else "s")
    out(summary)
    return verdict == "PASS"


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--snapshot":
        try:
            snapshot(sys.argv[2], sys.argv[3])
        except CheckError as error:
            print("Error: %s" % error, file=sys.stderr)
            sys.exit(1)
        sys.exit(0)

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="frozen routed database that the rounds start from")
    parser.add_argument("rounds", nargs="+", help="ECO round databases, in order")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent of the standard cells")
    parser.add_argument("--max-cells", type=int, help="cells touched at most, in place of --limit")
    parser.add_argument("--new-flops", nargs="+", default=[], metavar="PATTERN",
                        help="names of flops that a functional ECO may add (* matches any text)")
    parser.add_argument("--spares", nargs="+", default=[], metavar="PATTERN",
                        help="names of added spare cells, counted apart from the touched cells")
    parser.add_argument("--spare-count", type=int, default=0, help="spare cells that must be added")
    parser.add_argument("--report", help="copy of the printed report")
    args = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    try:
        passed = run(args, out)
    except (CheckError, OSError, ValueError, KeyError) as error:
        out("eco cells check: FAIL, %s" % error)
        passed = False
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

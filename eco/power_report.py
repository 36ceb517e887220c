"""Power of the 78 MHz layout by cell class and by unit, from sign-off's per-instance power.

Run as: openroad -python -exit eco/power_report.py LAYOUT.odb INSTANCES.tsv
Flat synthesis keeps unit names on registers and macros only, so every other cell is laid to the
unit of the first register or macro that it drives.
"""

import collections
import csv
import re
import sys

import odb

CLASSES = [
    ("macros", r"sky130_sram_"),
    ("flip-flops", r"__s?e?df"),
    ("clock gates", r"__s?dlclkp"),
    ("antenna diodes, ties, fill", r"__(diode|conb|fill|tap|decap)"),
    ("buffers and inverters", r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)_"),
    ("other logic", r"."),
]


def cell_class(name, master, clocked):
    if clocked and not re.search(r"__s?e?df|__s?dlclkp|sram", master):
        return "clock tree"
    for label, pattern in CLASSES:
        if re.search(pattern, master):
            return label
    raise ValueError(master)


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    with open(sys.argv[2]) as stream:
        power = {row["instance"]: row for row in csv.DictReader(stream, delimiter="\t")}

    # loads of each instance
    loads = {}
    kind = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster().getName()
        clocked = False
        targets = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            if net.getSigType() == "CLOCK":
                clocked = True
            if iterm.isOutputSignal():
                targets += [other.getInst().getName().replace("\\", "") for other in net.getITerms()
                            if other.isInputSignal()]
        loads[name] = targets
        kind[name] = (master, cell_class(name, master, clocked))

    # unit of each cell
    unit = {}

    def find_unit(name):
        if name in unit:
            return unit[name]
        unit[name] = "top"
        if "/" in name:
            unit[name] = name.split("/")[0]
            return unit[name]
        votes = collections.Counter(find_unit(load) for load in loads.get(name, []))
        votes.pop("top", None)
        if votes:
            unit[name] = votes.most_common(1)[0][0]
        return unit[name]

    sys.setrecursionlimit(100000)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    missing = 0
    for name, (master, label) in kind.items():
        row = power.get(name)
        if row is None:
            missing += 1
            continue
        total = float(row["total_w"]) * 1e3
        entry = by_class[label]
        entry[0] += 1
        entry[1] += total
        entry[2] += float(row["internal_w"]) * 1e3
        entry[3] += float(row["switching_w"]) * 1e3
        if label in ("macros", "antenna diodes, ties, fill"):
            continue
        part = by_unit[re.sub(r"\[\d+\]", "[*]", find_unit(name)) if label != "clock tree" else "clock tree"]
        part[0] += 1
        part[1] += total
        if label == "buffers and inverters":
            part[2] += total
    if missing:
        sys.exit("power_report.py: %d instances of the layout have no power row" % missing)

    print("%-28s %7s %9s %9s %9s" % ("class", "cells", "total mW", "internal", "switching"))
    for label, entry in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print("%-28s %7d %9.2f %9.2f %9.2f" % (label, *entry))
    print()
    print("%-28s %7s %9s %16s" % ("unit", "cells", "total mW", "of it buffers mW"))
    for label, entry in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print("%-28s %7d %9.2f %16.2f" % (label, *entry))


main()

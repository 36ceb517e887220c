"""Write a power ECO round from a removal list and a resize plan.

Run as: openroad -python -exit eco/power_round.py (arguments as below)
A removal whose joined net broke the antenna rule in a trial route is left out, and so is a resize
on such a net. A removal whose joined net had a pin over the slew bound in a routed run of the
round (the list from eco/power_slow.tcl) is left out, and so is a resize of such a net's driver.
The plan must have been made with the removals excluded, since a resize beside a removed buffer
was measured with the buffer in place.
"""

import argparse
import re
import sys

import odb


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="layout the round starts from")
    parser.add_argument("--removals", required=True, help="list from eco/power_removal.py")
    parser.add_argument("--plan", required=True, help="resize round from eco/power_plan.tcl")
    parser.add_argument("--antenna", help="trial antenna report; its nets' removals are left out")
    parser.add_argument("--joined", help="log of the trial route, with its lines 'ECO: joined BUFFER NET'")
    parser.add_argument("--slow", action="append", default=[],
                        help="list from eco/power_slow.tcl of a routed run of the round (repeatable)")
    parser.add_argument("--routed", action="append", default=[],
                        help="log of that run, with its lines 'ECO: joined BUFFER NET', one for each --slow")
    parser.add_argument("--budget", type=int, required=True, help="cells the round may touch")
    parser.add_argument("--round", type=int, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()

    # removals
    removals = read_names(args.removals)
    dropped = set()
    broken = set()
    if args.antenna:
        with open(args.antenna) as stream:
            broken = set(re.findall(r"^\s*Net:?\s+(\S+)", stream.read(), re.M))
        if not broken:
            sys.exit("power_round.py: no net found in %s" % args.antenna)
        with open(args.joined) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 4 and fields[:2] == ["ECO:", "joined"] and fields[3] in broken:
                    dropped.add(fields[2])
    removals = [name for name in removals if name not in dropped]

    # slow nets of a routed run
    slow_nets = set()
    slow_drivers = set()
    slow_dropped = set()
    if len(args.slow) != len(args.routed):
        sys.exit("power_round.py: each --slow needs its --routed")
    for slow, routed in zip(args.slow, args.routed):
        nets = set()
        for line in read_names(slow):
            fields = line.split()
            if len(fields) != 3:
                sys.exit("power_round.py: unread line in %s: %s" % (slow, line))
            nets.add(fields[0])
            slow_drivers.add(fields[1])
        slow_nets |= nets
        joined = 0
        with open(routed) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 4 and fields[:2] == ["ECO:", "joined"]:
                    joined += 1
                    if fields[3] in nets:
                        slow_dropped.add(fields[2])
        if joined == 0:
            sys.exit("power_round.py: no joined net found in %s" % routed)
    removals = [name for name in removals if name not in slow_dropped]

    # cells that share a net with a removed buffer
    near = set()
    for name in removals:
        inst = block.findInst(name)
        if inst is None:
            sys.exit("power_round.py: %s is not in %s" % (name, args.db))
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            near.update(other.getInst().getName() for other in net.getITerms())

    # resizes
    # The plan was made with the removals excluded, so a resize beside one is a plan out of date.
    with open(args.plan) as stream:
        resizes = [line.split()[1:3] for line in stream if line.startswith("replace_cell ")]
    stale = [name for name, cell in resizes if name in near]
    if stale:
        sys.exit("power_round.py: %d resizes share a net with a removal, such as %s" % (len(stale), stale[0]))
    left_out = 0
    if args.antenna:
        kept = []
        for name, cell in resizes:
            inst = block.findInst(name)
            if inst is None:
                sys.exit("power_round.py: %s is not in %s" % (name, args.db))
            nets = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None]
            if broken.intersection(nets):
                left_out += 1
            else:
                kept.append((name, cell))
        resizes = kept
    slow_left_out = len([name for name, cell in resizes if name in slow_drivers])
    resizes = [(name, cell) for name, cell in resizes if name not in slow_drivers]
    if len(removals) + len(resizes) > args.budget:
        sys.exit("power_round.py: %d removals and %d resizes are over the budget of %d"
                 % (len(removals), len(resizes), args.budget))

    with open(args.output, "w") as stream:
        stream.write("# Round %d: buffers taken out and cells sized down for power at 12.820 ns\n" % args.round)
        stream.write("# Generated by eco/power_round.py from eco/power_removal.py and eco/power_plan.tcl\n")
        stream.write("# on the layout of %s: %d removals and %d resizes, %d and %d left out for antennas\n"
                     % (args.source, len(removals), len(resizes), len(dropped), left_out))
        if args.slow:
            stream.write("# and %d and %d left out for slews over the bound in %d routed runs (%d nets)\n"
                         % (len(slow_dropped), slow_left_out, len(args.slow), len(slow_nets)))
        stream.write("\n")
        stream.write("set antenna_margin 0\n")
        stream.write("remove_routed_buffers {\n")
        for name in sorted(removals):
            stream.write("    %s\n" % name)
        stream.write("}\n\n")
        for name, cell in sorted(resizes):
            stream.write("replace_cell %s %s\n" % (name, cell))
    print("power_round.py: %d removals and %d resizes, %d and %d left out for antennas, "
          "%d and %d for slews, %d cells"
          % (len(removals), len(resizes), len(dropped), left_out, len(slow_dropped), slow_left_out,
             len(removals) + len(resizes)))


main()

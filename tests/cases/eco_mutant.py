#!/usr/bin/env python3
"""Bad ECO rounds for checks/eco_cells.py, made from the frozen routed database."""

import argparse
import re
import sys

import odb

EVERY = 10
COMBINATIONAL_SKIP = re.compile(
    r"^sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp|sdl|clk|diode|conb|fill|decap|tapvpwrvgnd)")
FLOP = re.compile(r"^sky130_fd_sc_hd__sdfxtp_\d+$")
CLOCK_BUFFER = re.compile(r"^sky130_fd_sc_hd__clkbuf_\d+$")


def masters_by_name(db):
    return {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}


def variants(master, masters):
    base = re.sub(r"_\d+$", "", master.getName())
    return sorted(name for name, other in masters.items()
                  if name != master.getName() and re.sub(r"_\d+$", "", name) == base
                  and other.getWidth() == master.getWidth() and other.getHeight() == master.getHeight())


def site_width(block):
    rows = block.getRows()
    if not rows:
        sys.exit("eco_mutant: the database has no rows")
    return rows[0].getSite().getWidth()


def clocked_names(block):
    names = set()
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            names.update(iterm.getInst().getName() for iterm in net.getITerms())
    return names


def move_one_site(inst, step):
    x, y = inst.getLocation()
    inst.setLocation(x + step, y)


def over(db, block):
    # Only plain logic off the clock nets changes, so the check must fail on the count alone.
    masters = masters_by_name(db)
    clocked = clocked_names(block)
    step = site_width(block)
    cells = sorted((inst for inst in block.getInsts()
                    if not inst.getMaster().isBlock()
                    and not COMBINATIONAL_SKIP.match(inst.getMaster().getName())
                    and inst.getName() not in clocked and "clk" not in inst.getName()
                    and inst.getPlacementStatus() == "PLACED"),
                   key=lambda inst: inst.getName())
    resized = moved = 0
    for inst in cells[::EVERY]:
        options = variants(inst.getMaster(), masters)
        if options and inst.swapMaster(masters[options[0]]):
            resized += 1
        else:
            move_one_site(inst, step)
            moved += 1
    print("eco_mutant: over, %d of %d logic cells changed (%d resized, %d moved by one site)"
          % (resized + moved, len(cells), resized, moved))


def flop(db, block):
    masters = masters_by_name(db)
    flops = sorted((inst for inst in block.getInsts()
                    if FLOP.match(inst.getMaster().getName()) and inst.getPlacementStatus() == "PLACED"),
                   key=lambda inst: inst.getName())
    if not flops:
        sys.exit("eco_mutant: no placed sdfxtp flop found")
    move_one_site(flops[0], site_width(block))
    print("eco_mutant: flop, %s moved by one site" % flops[0].getName())

    clocked = clocked_names(block)
    buffers = sorted((inst for inst in block.getInsts()
                      if inst.getName() in clocked and CLOCK_BUFFER.match(inst.getMaster().getName())),
                     key=lambda inst: inst.getName())
    for inst in buffers:
        old = inst.getMaster().getName()
        sizes = sorted((name for name in masters if CLOCK_BUFFER.match(name) and name != old),
                       key=lambda name: int(name.rsplit("_", 1)[1]))
        if sizes and inst.swapMaster(masters[sizes[0]]):
            print("eco_mutant: flop, clock buffer %s resized from %s to %s" % (inst.getName(), old, sizes[0]))
            return
    sys.exit("eco_mutant: no clock buffer could be resized")


def spare(db, block):
    # One spare tie cell goes, so the spare count falls one short of the plan.
    ties = sorted((inst for inst in block.getInsts()
                   if inst.getName().startswith("spare_") and inst.getMaster().getName().endswith("conb_1")),
                  key=lambda inst: inst.getName())
    if not ties:
        sys.exit("eco_mutant: no spare tie cell found")
    name = ties[0].getName()
    odb.dbInst_destroy(ties[0])
    print("eco_mutant: spare, %s removed" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=["over", "flop", "spare"])
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    if args.mutant == "over":
        over(db, block)
    elif args.mutant == "spare":
        spare(db, block)
    else:
        flop(db, block)
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()

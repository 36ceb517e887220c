#!/usr/bin/env python3
"""Floorplan and scan targets of the Kasese-PTC block, checked on its placed database."""

import argparse
import math
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Plain python3 has no odb: run again inside OpenROAD.
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
DIE = (0.0, 0.0, 2486.76, 1657.84)
CORE = (6.90, 4.76, 2479.86, 1653.08)
OUTLINE_TOLERANCE = 0.001
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.0001
EDGE_CHANNEL_MIN = 60.0
EDGE_CHANNEL_MAX = 80.0
MACRO_GAP_MIN = 50.0
CENTRE_GAP_MIN = 200.0
HALO = 10.0
STRAP_CLEARANCE = 5.0
CLOCK_CORNER_DISTANCE = 50.0
CHAINS = 8
CHAIN_SPREAD = 2
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYERS = {"met1", "met4", "met5"}

PIN_SIDES = [
    (r"clk_link$|hit_", "west"),
    (r"clu_", "north"),
    (r"trg_", "east"),
    (r"rst_|test_mode$|scan_", "south"),
]

FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?df)[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df[a-z]+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")


class Report:
    def __init__(self):
        self.items = []
        self.figures = []

    def check(self, name, ok, detail=""):
        self.items.append((name, bool(ok), detail))

    def figure(self, name, value):
        self.figures.append((name, value))

    def failed(self):
        return [item for item in self.items if not item[1]]

    def show(self):
        for name, ok, detail in self.items:
            print("%-4s %-34s %s" % ("ok" if ok else "FAIL", name, detail))
        for name, value in self.figures:
            print("     %-34s %s" % (name, value))


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    return tuple(um(v, block) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def find_port(block, name, index):
    """A bus bit, or the scalar port that synthesis split from it (brackets escaped)."""
    return block.findBTerm("%s[%d]" % (name, index)) or block.findBTerm("%s\\[%d\\]" % (name, index))


def port_name(bterm):
    return bterm.getName().replace("\\", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def loads_through_buffers(net):
    """Input pins and ports reached from a net, through buffers and delay cells."""
    pins, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(port_name(bterm))
        for iterm in current.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                out = [it for it in inst.getITerms() if it.getMTerm().getIoType() == "OUTPUT"]
                if out and out[0].getNet():
                    pending.append(out[0].getNet())
            else:
                pins.append(iterm)
    return pins, ports


def source_through_buffers(net):
    """The pin or port that drives a net, looking back through buffers."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", port_name(bterm))
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if BUFFER.match(inst.getMaster().getName()):
            net = inst.findITerm("A").getNet()
            continue
        return ("pin", source)
    return None


def clock_of(inst, cache):
    pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    net = pin.getNet() if pin else None
    trail = []
    while net is not None:
        if net.getId() in cache:
            break
        trail.append(net)
        ports = [port_name(b) for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            cache[net.getId()] = ports[0]
            break
        source = driver(net)
        if source is None:
            cache[net.getId()] = None
            break
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            net = source.getInst().findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            net = source.getInst().findITerm("A").getNet()
        else:
            cache[net.getId()] = None
            break
    result = cache.get(net.getId()) if net is not None else None
    for item in trail:
        cache[item.getId()] = result
    return result


def netlist_cell_area(path, db):
    """Standard-cell area of the synthesized netlist, before scan, taps and repair."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+ptc\b", text, re.M)
    if not start:
        raise RuntimeError("module ptc not found in %s" % path)
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    area, cells = 0.0, 0
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
    dbu = db.getTech().getDbUnitsPerMicron()
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master = masters.get(match.group(1))
        if master is None:
            raise RuntimeError("netlist cell %s is not in the database" % match.group(1))
        area += master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
    if cells == 0:
        raise RuntimeError("no standard cells found in %s" % path)
    return area, cells


def setup_settings(path):
    script = "source {%s}\nputs [list $signal_layers $clock_layers $power_layers " \
             "$pin_layer_horizontal $pin_layer_vertical]\n" % os.path.abspath(path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(path)))))
    if result.returncode != 0:
        raise RuntimeError("reading %s failed: %s" % (path, result.stderr.strip()))
    words = result.stdout.strip().splitlines()[-1]
    groups = re.findall(r"\{([^}]*)\}|(\S+)", words)
    return [(a or b).split() for a, b in groups]


def check_outline(block, db, args, report):
    die = box_um(block.getDieArea(), block)
    core = box_um(block.getCoreArea(), block)
    # The rows keep the row grid of the die's origin, so they fill the frozen core from the
    # first whole row above its lower edge to the last below its upper edge.
    row_height = um(block.getRows()[0].getSite().getHeight(), block)
    rows = (CORE[0], math.ceil(CORE[1] / row_height - 1e-6) * row_height,
            CORE[2], math.floor(CORE[3] / row_height + 1e-6) * row_height)
    for name, box, target in (("die", die, DIE), ("core rows", core, rows)):
        report.check("%s at the frozen outline" % name,
                     all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(box, target)),
                     "(%.2f %.2f) to (%.2f %.2f) um, frozen (%.2f %.2f) to (%.2f %.2f)" % (box + target))
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check("die aspect 3:2", abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE,
                 "%.2f x %.2f um, %.5f" % (die_width, die_height, die_width / die_height))
    width, height = core[2] - core[0], core[3] - core[1]
    macro_area = sum(um(i.getMaster().getWidth(), block) * um(i.getMaster().getHeight(), block)
                     for i in block.getInsts() if i.getMaster().getName() == SRAM)
    cell_area, cells = netlist_cell_area(args.netlist, db)
    start = (cell_area + macro_area) / (width * height)
    report.check("starting utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "%.2f%% (target %.0f%% +- %.1f)" % (100 * start, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    placed_area = sum(um(i.getMaster().getWidth(), block) * um(i.getMaster().getHeight(), block)
                      for i in block.getInsts())
    report.figure("die", "%.2f x %.2f um, %.0f um2" % (die_width, die_height, die_width * die_height))
    report.figure("core", "%.2f x %.2f um" % (width, height))
    report.figure("synthesized cells", "%d, %.0f um2" % (cells, cell_area))
    report.figure("macro area", "%.0f um2" % macro_area)
    report.figure("utilization now", "%.2f%%" % (100 * placed_area / (width * height)))
    return core


def pin_faces(inst, block, prefix):
    """Faces of the macro that hold the named pins."""
    box = box_um(inst.getBBox(), block)
    faces = set()
    for iterm in inst.getITerms():
        if not iterm.getMTerm().getName().startswith(prefix):
            continue
        pin = box_um(iterm.getBBox(), block)
        distances = {"south": pin[1] - box[1], "north": box[3] - pin[3],
                     "west": pin[0] - box[0], "east": box[2] - pin[2]}
        faces.add(min(distances, key=distances.get))
    return faces


def check_macros(block, core, report):
    macros = [i for i in block.getInsts() if i.getMaster().getName() == SRAM]
    others = [i.getName() for i in block.getInsts() if i.getMaster().isBlock() and i not in macros]
    report.check("no other macros", not others, " ".join(others))
    rows = {"road bank": ("road_bank", "MX", "south", "north"),
            "strip buffer": ("strip_buffer", "R0", "north", "south")}
    boxes = {}
    for label, (pattern, orient, read_face, edge) in rows.items():
        members = sorted((i for i in macros if pattern in i.getName()),
                         key=lambda i: i.getBBox().xMin())
        report.check("%s macros" % label, len(members) == 4, "%d found" % len(members))
        if not members:
            continue
        wrong = [i.getName() for i in members if i.getOrient() != orient]
        report.check("%s orientation %s" % (label, orient), not wrong, " ".join(wrong))
        for prefix, face in (("dout1", read_face), ("din0", edge)):
            faces = set()
            for inst in members:
                faces |= pin_faces(inst, block, prefix)
            report.check("%s %s faces %s" % (label, prefix, face), faces == {face}, " ".join(sorted(faces)))
        status = [i.getName() for i in members if i.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
        report.check("%s placement fixed" % label, not status, " ".join(status))
        box = [box_um(i.getBBox(), block) for i in members]
        boxes[label] = box
        same_row = max(b[1] for b in box) - min(b[1] for b in box) < 0.01
        report.check("%s in one row" % label, same_row)
        if edge == "north":
            channel = core[3] - max(b[3] for b in box)
        else:
            channel = min(b[1] for b in box) - core[1]
        report.check("%s %s channel" % (label, edge), EDGE_CHANNEL_MIN <= channel <= EDGE_CHANNEL_MAX,
                     "%.2f um (%.0f to %.0f)" % (channel, EDGE_CHANNEL_MIN, EDGE_CHANNEL_MAX))
        if len(box) == 4:
            gaps = [box[k + 1][0] - box[k][2] for k in range(3)]
            centre = (core[0] + core[2]) / 2
            report.check("%s split around the centre" % label,
                         gaps[1] >= CENTRE_GAP_MIN and box[1][2] <= centre <= box[2][0],
                         "centre gap %.2f um" % gaps[1])
            report.check("%s gaps between macros" % label, min(gaps[0], gaps[2]) >= MACRO_GAP_MIN,
                         "%.2f and %.2f um" % (gaps[0], gaps[2]))
    if "road bank" in boxes and "strip buffer" in boxes:
        band = min(b[1] for b in boxes["road bank"]) - max(b[3] for b in boxes["strip buffer"])
        report.figure("middle band", "%.2f um" % band)
    return boxes


def check_keepouts(block, boxes, report):
    macros = [b for row in boxes.values() for b in row]
    halos = [grow(b, HALO) for b in macros]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_um(inst.getBBox(), block)
        if any(overlaps(cell, halo) for halo in halos):
            intruders.append(inst.getName())
    report.check("cells outside macro halos", not intruders,
                 "%d inside, e.g. %s" % (len(intruders), " ".join(intruders[:3])) if intruders else "")
    rows = [r.getName() for r in block.getRows()
            if any(overlaps(box_um(r.getBBox(), block), halo) for halo in halos)]
    report.check("rows outside macro halos", not rows, " ".join(rows[:3]))
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    report.check("every instance placed", not unplaced, " ".join(unplaced[:3]))
    soft = [box_um(b.getBBox(), block) for b in block.getBlockages() if b.isSoft()]
    for label, row in boxes.items():
        if len(row) != 4:
            continue
        for left, right in ((row[0], row[1]), (row[2], row[3])):
            gap = (left[2], left[1], right[0], left[3])
            report.check("%s pair gap blocked" % label, any(overlaps(s, gap) for s in soft),
                         "gap at x %.1f" % gap[0])


def bterm_box(bterm, block):
    boxes = [box_um(box, block) for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes


def side_of(box, die, block):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get), distances


def check_pins(block, boxes, report):
    die = box_um(block.getDieArea(), block)
    wrong_side, wrong_layer, unplaced = [], [], []
    for bterm in block.getBTerms():
        name = port_name(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = bterm_box(bterm, block)
        statuses = [pin.getPlacementStatus() for pin in bterm.getBPins()]
        if not shapes or any(s in ("NONE", "UNPLACED") for s in statuses):
            unplaced.append(name)
            continue
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if not layers <= set(SIGNAL_LAYERS):
            wrong_layer.append("%s on %s" % (name, " ".join(sorted(layers))))
        side, distances = side_of(shapes[0], die, block)
        if name == "clk_core":
            corner = min(distances["west"], distances["south"]) < 0.01 and \
                max(distances["west"], distances["south"]) <= CLOCK_CORNER_DISTANCE
            report.check("clk_core at the south-west corner", corner,
                         "%.1f um from the west edge, %.1f um from the south edge"
                         % (distances["west"], distances["south"]))
            continue
        wanted = [want for pattern, want in PIN_SIDES if re.match(pattern, name)]
        if not wanted or wanted[0] != side:
            wrong_side.append("%s %s" % (name, side))
        if name.startswith("clu_") and "road bank" in boxes and len(boxes["road bank"]) == 4:
            row = boxes["road bank"]
            if not (row[1][2] <= shapes[0][0] and shapes[0][2] <= row[2][0]):
                wrong_side.append("%s outside the north centre gap" % name)
    report.check("pins placed", not unplaced, " ".join(unplaced[:5]))
    report.check("pin sides", not wrong_side, " ".join(wrong_side[:5]))
    report.check("signal pins on met1 to met4", not wrong_layer, " ".join(wrong_layer[:5]))
    for net_name in ("VPWR", "VGND"):
        bterm = block.findBTerm(net_name)
        if bterm is None:
            report.check("%s feed pins" % net_name, False, "no block pin")
            continue
        sides, layers = set(), set()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                sides.add(side_of(box_um(box, block), die, block)[0])
        report.check("%s fed on met5 at west and east" % net_name,
                     layers == {"met5"} and sides == {"west", "east"},
                     "%s on %s" % (" ".join(sorted(layers)), " ".join(sorted(sides))))


def check_grid(block, boxes, report):
    macros = [b for row in boxes.values() for b in row]
    for net_name in ("VPWR", "VGND"):
        net = block.findNet(net_name)
        if net is None:
            report.check("%s grid" % net_name, False, "no net")
            continue
        layers, over_macro = set(), 0
        crossings = [0] * len(macros)
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getWireShapeType() == "DRCFILL":
                    continue
                layer = wire.getTechLayer().getName()
                layers.add(layer)
                shape = box_um(wire, block)
                for k, macro in enumerate(macros):
                    if layer == "met4" and overlaps(shape, grow(macro, STRAP_CLEARANCE)):
                        over_macro += 1
                    if layer == "met5" and shape[0] <= macro[0] and shape[2] >= macro[2] \
                            and macro[1] < shape[1] and shape[3] < macro[3]:
                        crossings[k] += 1
        report.check("%s straps on met1, met4, met5" % net_name, layers <= SUPPLY_LAYERS,
                     " ".join(sorted(layers)))
        report.check("%s met4 straps clear of the macros" % net_name, over_macro == 0,
                     "%d met4 shapes over a macro" % over_macro if over_macro else "")
        report.check("%s met5 straps cross every macro" % net_name, macros and min(crossings) > 0,
                     "%d to %d a macro" % (min(crossings), max(crossings)) if macros else "")


def check_layers(block, db, args, report):
    signal, clock, power, horizontal, vertical = setup_settings(args.setup)
    allowed = SIGNAL_LAYERS
    report.check("flow signal layers met1 to met4", signal == ["met1", "met4"], " ".join(signal))
    report.check("flow clock layers within met1 to met4", all(layer in allowed for layer in clock),
                 " ".join(clock))
    report.check("flow power layers met4 and met5", power == ["met4", "met5"], " ".join(power))
    report.check("flow pin layers within met1 to met4",
                 all(layer in allowed for layer in horizontal + vertical), " ".join(horizontal + vertical))
    tech = db.getTech()
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    names = [tech.findRoutingLayer(level).getName() if tech.findRoutingLayer(level) else "?"
             for level in (low, high)]
    report.check("database routing layers met1 to met4", names == ["met1", "met4"],
                 " to ".join(names))


def first_stage(inst, clock):
    """A synchronizer's first stage: D from another clock or a tie, Q into flops of its own clock."""
    d_pin = inst.findITerm("D")
    if d_pin is None or d_pin.getNet() is None:
        return False
    source = source_through_buffers(d_pin.getNet())
    if source is None:
        return False
    if source[0] == "pin":
        other = source[1].getInst()
        name = other.getMaster().getName()
        if TIE.match(name):
            crossing = True
        elif SCAN_FLOP.match(name):
            crossing = clock.get(other.getName()) != clock.get(inst.getName())
        else:
            crossing = False
    else:
        crossing = False
    if not crossing:
        return False
    q_pin = inst.findITerm("Q")
    if q_pin is None or q_pin.getNet() is None:
        return False
    pins, ports = loads_through_buffers(q_pin.getNet())
    functional = [p for p in pins if p.getMTerm().getName() != "SCD"]
    return bool(functional) and not ports and all(
        p.getMTerm().getName() == "D" and clock.get(p.getInst().getName()) == clock.get(inst.getName())
        for p in functional)


def check_chains(block, report):
    flops = [i for i in block.getInsts() if FLOP.match(i.getMaster().getName())]
    plain = [i.getName() for i in flops if not SCAN_FLOP.match(i.getMaster().getName())]
    report.check("every flop a scan flop", not plain, "%d plain, e.g. %s" % (len(plain), " ".join(plain[:3])) if plain else "")
    scan = {i.getName(): i for i in flops if SCAN_FLOP.match(i.getMaster().getName())}
    cache = {}
    clock = {name: clock_of(inst, cache) for name, inst in scan.items()}
    unclocked = [name for name, value in clock.items() if value is None]
    report.check("every scan flop clocked from a port", not unclocked, " ".join(unclocked[:3]))

    enable = block.findBTerm("scan_en")
    enable_pins = set()
    if enable is not None and enable.getNet() is not None:
        pins, _ = loads_through_buffers(enable.getNet())
        enable_pins = {p.getInst().getName() for p in pins if p.getMTerm().getName() == "SCE"}
    missing = [name for name in scan if name not in enable_pins]
    report.check("SCE on scan_en", not missing, "%d not, e.g. %s" % (len(missing), " ".join(missing[:3])) if missing else "")

    count = 0
    while find_port(block, "scan_in", count) is not None:
        count += 1
    outs = sum(1 for k in range(count) if find_port(block, "scan_out", k) is not None)
    report.check("scan chain count", count == CHAINS and outs == CHAINS, "%d in, %d out" % (count, outs))

    chains, problems, seen = [], [], set()
    for k in range(count):
        net = find_port(block, "scan_in", k).getNet()
        chain = []
        while True:
            pins, ports = loads_through_buffers(net) if net is not None else ([], [])
            successors = [p.getInst() for p in pins if p.getMTerm().getName() == "SCD"]
            ends = [port for port in ports if port == "scan_out[%d]" % k]
            others = [port for port in ports if port.startswith("scan_out") and port not in ends]
            if others:
                problems.append("chain %d reaches %s" % (k, " ".join(others)))
            if len(successors) + len(ends) != 1:
                problems.append("chain %d forks or breaks after %d flops" % (k, len(chain)))
                break
            if ends:
                break
            inst = successors[0]
            if inst.getName() in seen:
                problems.append("chain %d loops at %s" % (k, inst.getName()))
                break
            seen.add(inst.getName())
            chain.append(inst)
            q_pin = inst.findITerm("Q")
            net = q_pin.getNet() if q_pin else None
        chains.append(chain)
    report.check("chains run from scan_in to scan_out", not problems, "; ".join(problems[:3]))
    left = [name for name in scan if name not in seen]
    report.check("every scan flop on a chain", not left, "%d left, e.g. %s" % (len(left), " ".join(left[:3])) if left else "")

    mixed, lengths = [], {}
    for k, chain in enumerate(chains):
        clocks = {clock.get(i.getName()) for i in chain}
        if len(clocks) > 1:
            mixed.append("chain %d: %s" % (k, " ".join(sorted(str(c) for c in clocks))))
        elif clocks:
            lengths.setdefault(clocks.pop(), []).append(len(chain))
    report.check("one clock a chain", not mixed, "; ".join(mixed))
    report.check("clk_link flops on chains of their own", "clk_link" in lengths and not mixed,
                 "%s" % lengths.get("clk_link", "none"))
    spread = {c: max(v) - min(v) for c, v in lengths.items()}
    report.check("chains balanced within a clock", all(s <= CHAIN_SPREAD for s in spread.values()),
                 ", ".join("%s %d to %d" % (c, min(v), max(v)) for c, v in sorted(lengths.items())))

    bad = []
    for k, chain in enumerate(chains):
        for position, inst in enumerate(chain):
            if not first_stage(inst, clock):
                continue
            if position == len(chain) - 1:
                bad.append("chain %d ends on %s" % (k, inst.getName()))
                continue
            follower = chain[position + 1]
            d_net = follower.findITerm("D").getNet()
            if d_net is None or inst.findITerm("Q").getNet() is None or \
                    d_net.getId() != inst.findITerm("Q").getNet().getId():
                bad.append("%s shifts into %s" % (inst.getName(), follower.getName()))
    report.check("no chain ends on a synchronizer", not bad, "; ".join(bad[:3]))

    length = 0.0
    for chain in chains:
        for a, b in zip(chain, chain[1:]):
            ax, ay = a.getLocation()
            bx, by = b.getLocation()
            length += abs(ax - bx) + abs(ay - by)
    report.figure("scan chains", " ".join(str(len(c)) for c in chains))
    report.figure("scan wire estimate", "%.0f mm" % (um(length, block) / 1000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default="build/ptc/3_place.odb")
    parser.add_argument("--netlist", default="build/ptc/1_synth.v")
    parser.add_argument("--setup", default="flow/ptc/setup.tcl")
    args = parser.parse_args()

    report = Report()
    try:
        db = odb.dbDatabase.create()
        if not os.path.exists(args.odb):
            raise RuntimeError("%s does not exist" % args.odb)
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        core = check_outline(block, db, args, report)
        boxes = check_macros(block, core, report)
        check_keepouts(block, boxes, report)
        check_pins(block, boxes, report)
        check_grid(block, boxes, report)
        check_layers(block, db, args, report)
        check_chains(block, report)
    except Exception as error:
        report.check("check ran to the end", False, "%s: %s" % (type(error).__name__, error))
    report.show()
    failed = report.failed()
    print("floorplan check: %s, %d of %d items failed" % ("FAIL" if failed else "PASS", len(failed), len(report.items)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

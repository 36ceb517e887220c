# li1 that the router's vias add or take away between two layouts of one block
#
# Run by OpenROAD: openroad -python -exit eco/stepping/pin_vias.py START.odb NOW.odb OUT.tsv [MENDED]
# With MENDED, the squares are also put right and the layout is written as MENDED.odb and .def.
# A via from li1 up carries its own li1 square. Where the square of a new via leaves the li1 of
# the start layout, or the square of a removed via leaves the li1 that is now drawn, the li1 mask
# changes. A new via is written as "move NET VIA x y dx dy" (its centre, and the shift that puts
# its square on the pin's li1) or as "off NET VIA x1 y1 x2 y2" if no such shift was found; a
# removed square as "restore NET PIN x1 y1 x2 y2", with the net now on the pin under it.

import re
import sys
import tempfile

import odb

start_path, now_path, output_path = sys.argv[1:4]
mended_path = sys.argv[4] if len(sys.argv) > 4 else None


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def transform(inst, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        inst.getTransform().apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def li1_vias(block):
    vias = []
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[0:2]
            elif operation == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                if via.getBottomLayer().getName() != "li1":
                    continue
                x, y = point
                square = cut = None
                for box in via.getBoxes():
                    layer = box.getTechLayer().getName()
                    shape = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    if layer == "li1":
                        square = shape
                    elif layer == "mcon":
                        cut = shape
                vias.append((net.getName(), via.getName(), square, cut))
    return vias


BIN = 10000
bins = {}


def cells_near(block, area):
    if block not in bins:
        index = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                continue
            bounds = inst.getBBox()
            for column in range(bounds.xMin() // BIN, bounds.xMax() // BIN + 1):
                for row in range(bounds.yMin() // BIN, bounds.yMax() // BIN + 1):
                    index.setdefault((column, row), []).append(inst)
        bins[block] = index
    found = {}
    for column in range(area[0] // BIN, area[2] // BIN + 1):
        for row in range(area[1] // BIN, area[3] // BIN + 1):
            for inst in bins[block].get((column, row), []):
                found[inst.getName()] = inst
    return found.values()


def cell_li1(block, area):
    """li1 of the cells that overlap AREA, pins and obstructions, with the pin's net."""
    shapes = []
    for inst in cells_near(block, area):
        bounds = inst.getBBox()
        if bounds.xMax() < area[0] or bounds.xMin() > area[2] or bounds.yMax() < area[1] or bounds.yMin() > area[3]:
            continue
        master = inst.getMaster()
        for iterm in inst.getITerms():
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "li1":
                        shapes.append((transform(inst, box), iterm))
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "li1":
                shapes.append((transform(inst, box), None))
    return shapes


def subtract(rects, cutter):
    left = []
    for x1, y1, x2, y2 in rects:
        a1, b1, a2, b2 = cutter
        if a2 <= x1 or a1 >= x2 or b2 <= y1 or b1 >= y2:
            left.append((x1, y1, x2, y2))
            continue
        if x1 < a1:
            left.append((x1, y1, a1, y2))
        if a2 < x2:
            left.append((a2, y1, x2, y2))
        low, high = max(x1, a1), min(x2, a2)
        if y1 < b1:
            left.append((low, y1, high, b1))
        if b2 < y2:
            left.append((low, b2, high, y2))
    return left


def uncovered(square, covers):
    left = [square]
    for cover in covers:
        left = subtract(left, cover)
        if not left:
            break
    return left


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def mends(start, now, drawn=()):
    before = li1_vias(start)
    after = li1_vias(now)
    before_places = {(square, net) for net, _, square, _ in before}
    after_places = {(square, net) for net, _, square, _ in after}
    before_squares = [square for _, _, square, _ in before]
    after_squares = [square for _, _, square, _ in after]
    lines = []
    for net, via, square, cut in after:
        if (square, net) in before_places:
            continue
        near = [other for other in before_squares if overlaps(other, square)]
        cells = [shape for shape, _ in cell_li1(start, square)]
        left = uncovered(square, near + cells)
        if not left:
            continue
        # the shift that takes the square back onto the li1 beside it
        dx = dy = 0
        for x1, y1, x2, y2 in left:
            if x1 > square[0]:
                dx = min(dx, x1 - square[2])
            elif x2 < square[2]:
                dx = max(dx, x2 - square[0])
            if y1 > square[1]:
                dy = min(dy, y1 - square[3])
            elif y2 < square[3]:
                dy = max(dy, y2 - square[1])
        moved = (square[0] + dx, square[1] + dy, square[2] + dx, square[3] + dy)
        if (dx or dy) and not uncovered(moved, near + cells):
            x = (square[0] + square[2]) // 2
            y = (square[1] + square[3]) // 2
            lines.append(("move", net, via, x, y, dx, dy))
        else:
            lines.append(("off", net, via) + square)
    for net, via, square, cut in before:
        if (square, net) in after_places:
            continue
        near = [other for other in after_squares + list(drawn) if overlaps(other, square)]
        shapes = cell_li1(now, square)
        if uncovered(square, near + [shape for shape, _ in shapes]):
            pins = [iterm for shape, iterm in shapes if iterm is not None and overlaps(shape, square)]
            owner = pins[0].getNet() if pins and pins[0].getNet() is not None else None
            if owner is None:
                sys.exit("pin_vias: the removed li1 square %s of %s is on no connected pin" % (square, net))
            pin = "%s/%s" % (pins[0].getInst().getName(), pins[0].getMTerm().getName())
            lines.append(("restore", owner.getName(), pin) + square)
    print("pin_vias: %d li1 via squares before, %d now, %d to mend" % (len(before), len(after), len(lines)))
    for line in lines:
        print("pin_vias: " + " ".join(str(field) for field in line))
    return lines


# routed wiring of some nets, read back from the layout's DEF
def def_paths(block, names):
    with tempfile.NamedTemporaryFile(suffix=".def") as handle:
        odb.write_def(block, handle.name)
        text = open(handle.name).read()
    nets = text[text.index("\nNETS "):]
    paths = {}
    for name in names:
        match = re.search(r"\n    - %s (.*?);\n" % re.escape(name), nets, re.S)
        if match is None:
            sys.exit("pin_vias: net %s is not in the DEF" % name)
        tokens = match.group(1).replace("(", " ( ").replace(")", " ) ").split()
        if "ROUTED" not in tokens:
            sys.exit("pin_vias: net %s has no routed wiring" % name)
        tokens = tokens[tokens.index("ROUTED") - 1:]
        found, index, last = [], 0, None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "ROUTED" or token == "NEW":
                index += 2 if token == "+" else 1
                found.append([tokens[index]])
                index += 1
            elif token == "+":
                break
            elif token == "(":
                end = tokens.index(")", index)
                fields = tokens[index + 1:end]
                x = last[0] if fields[0] == "*" else int(fields[0])
                y = last[1] if fields[1] == "*" else int(fields[1])
                point = (x, y) + tuple(int(field) for field in fields[2:])
                found[-1].append(("point", point))
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                found[-1].append(("rect", tuple(int(field) for field in tokens[index + 2:index + 6])))
                index += 7
            elif re.match(r"^[A-Za-z]\w*$", token):
                found[-1].append(("via", token))
                index += 1
            else:
                sys.exit("pin_vias: net %s has a routing element %s that is not read" % (name, token))
        paths[name] = found
    return paths


def encode(block, net, paths):
    tech = block.getDb().getTech()
    odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    for path in paths:
        encoder.newPath(tech.findLayer(path[0]), "ROUTED")
        for kind, value in path[1:]:
            if kind == "point":
                encoder.addPoint(*value)
            elif kind == "rect":
                encoder.addRect(*value)
            else:
                via = tech.findVia(value)
                if via is None:
                    sys.exit("pin_vias: via %s of net %s is no tech via" % (value, net.getName()))
                encoder.addTechVia(via)
    encoder.end()


start_db, start = load(start_path)
now_db, now = load(now_path)
lines = mends(start, now)
with open(output_path, "w") as stream:
    stream.write("".join("\t".join(str(field) for field in line) + "\n" for line in lines))
if mended_path is None:
    sys.exit(0)

# a moved via keeps its wire's landing through a met1 patch
moves = [line for line in lines if line[0] == "move"]
paths = def_paths(now, sorted({line[1] for line in moves}))
for kind, name, via, x, y, dx, dy in moves:
    found = 0
    for path in paths[name]:
        if path[0] == "li1" and len(path) == 3 and path[1] == ("point", (x, y)) and path[2] == ("via", via):
            path[1] = ("point", (x + dx, y + dy))
            found += 1
    if found != 1:
        sys.exit("pin_vias: %d vias %s of %s at (%d %d), not one" % (found, via, name, x, y))
    paths[name].append(["met1", ("point", (x + dx, y + dy)), ("point", (x, y))])
for name, found in paths.items():
    encode(now, now.findNet(name), found)

# a removed square comes back on li1 alone
li1 = now.getDb().getTech().findLayer("li1")
drawn = []
for line in lines:
    if line[0] == "restore":
        _, name, pin, x1, y1, x2, y2 = line
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(now.findNet(name).getWire())
        encoder.newPath(li1, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(x1 - x, y1 - y, x2 - x, y2 - y)
        encoder.end()
        drawn.append((x1, y1, x2, y2))
    elif line[0] == "off":
        sys.exit("pin_vias: via %s of %s at %s leaves its pin, and no shift puts it back" % (line[2], line[1], line[3:]))

# The decoder cannot read a wire's rectangles back, so the squares drawn here are named.
left = mends(start, now, drawn)
if left:
    sys.exit("pin_vias: %d li1 squares still differ after the mends" % len(left))
odb.write_db(now_db, mended_path + ".odb")
odb.write_def(now, mended_path + ".def")
print("pin_vias: %d vias moved, %d squares drawn again, written to %s.odb and .def"
      % (len(moves), sum(line[0] == "restore" for line in lines), mended_path))

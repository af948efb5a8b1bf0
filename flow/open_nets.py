"""Open nets of a routed database, by the geometry of their wires.

    openroad -python -no_init -exit flow/open_nets.py DB LIST

Reads every signal net's wire and pins and joins the shapes that touch on one
layer, and each via's shapes across its layers. A net with two pins or more is
open when its pins are not all joined by its wire, or when it has no wire.
Writes the names of the open nets to LIST, one a line (an empty file when there
are none), prints each with the pins that the largest piece misses, and exits
with status 0 either way. A database that can't be read, or a wire with an
operation this script does not know, is an error (status 1).

The ECO stage uses the list to route those nets again in the same round: the
detailed route can leave a net in pieces and report no violation (run
root-split). This is the flow's own step between routes; sign-off judges the
layout's connectivity itself.
"""
import sys

import odb

D = odb.dbWireDecoder


def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Pieces:
    """Union-find over the shapes of one net."""

    def __init__(self):
        self.parent = []
        self.shapes = []  # (layer name, rect, node)

    def node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, n):
        while self.parent[n] != n:
            self.parent[n] = self.parent[self.parent[n]]
            n = self.parent[n]
        return n

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def add(self, layer, r, node):
        self.shapes.append((layer, r, node))

    def connect(self):
        by_layer = {}
        for layer, r, node in self.shapes:
            by_layer.setdefault(layer, []).append((r, node))
        for items in by_layer.values():
            # Sweep in x: only shapes whose x spans overlap can touch.
            items.sort(key=lambda item: item[0][0])
            active = []
            for r, node in items:
                active = [a for a in active if a[0][2] >= r[0]]
                for a in active:
                    if touch(a[0], r):
                        self.join(a[1], node)
                active.append((r, node))


def via_boxes(via, x, y):
    out = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() != "ROUTING":
            continue
        out.append((layer.getName(), rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return out


def wire_shapes(net, pieces):
    wire = net.getWire()
    dec = D()
    dec.begin(wire)
    layer = None
    half = 0
    last = None
    seg = None
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = dec.getLayer()
            half = layer.getWidth() // 2
            last = None
            seg = pieces.node()
        elif op in (D.POINT, D.POINT_EXT):
            p = dec.getPoint() if op == D.POINT else dec.getPoint_ext()
            x, y = p[0], p[1]
            if last is None:
                r = rect(x - half, y - half, x + half, y + half)
            else:
                r = rect(min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
            pieces.add(layer.getName(), r, seg)
            last = (x, y)
        elif op in (D.TECH_VIA, D.VIA):
            via = dec.getTechVia() if op == D.TECH_VIA else dec.getVia()
            x, y = last
            for name, r in via_boxes(via, x, y):
                pieces.add(name, r, seg)
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            half = layer.getWidth() // 2
        elif op == D.RECT:
            # A patch beside the current point (the router's minimum-area
            # patches). Its offsets can't be read from Python, so it counts
            # as a square of the path's width there: a patch left out can
            # only make a net read open, never joined.
            x, y = last
            pieces.add(layer.getName(), rect(x - half, y - half, x + half, y + half), seg)
        elif op == D.RULE:
            # A non-default rule for the path that follows: its width.
            lrule = dec.getRule().getLayerRule(layer)
            if lrule is not None:
                half = max(half, lrule.getWidth() // 2)
        elif op in (D.ITERM, D.BTERM):
            pass
        else:
            raise SystemExit(f"{net.getName()}: wire operation {op} not known")


def pin_nodes(net, pieces):
    pins = []
    for iterm in net.getITerms():
        node = pieces.node()
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                pieces.add(layer.getName(), rect(low.x(), low.y(), high.x(), high.y()), node)
        pins.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", node))
    for bterm in net.getBTerms():
        node = pieces.node()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pieces.add(box.getTechLayer().getName(), rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), node)
        pins.append((bterm.getName(), node))
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        raise SystemExit(f"can't read {sys.argv[1]}")
    block = db.getChip().getBlock()
    checked = 0
    opens = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        checked += 1
        if net.getWire() is None:
            opens.append((net.getName(), "no wire"))
            continue
        pieces = Pieces()
        pins = pin_nodes(net, pieces)
        wire_shapes(net, pieces)
        pieces.connect()
        roots = [pieces.find(node) for _, node in pins]
        if len(set(roots)) > 1:
            biggest = max(set(roots), key=roots.count)
            missed = [name for (name, _), root in zip(pins, roots) if root != biggest]
            opens.append((net.getName(), "pins apart: " + " ".join(missed[:8])))
    with open(sys.argv[2], "w") as stream:
        for name, _ in opens:
            stream.write(name + "\n")
    for name, why in opens:
        print(f"open net {name}: {why}")
    print(f"open nets: {len(opens)} of {checked} nets with two pins or more")


main()

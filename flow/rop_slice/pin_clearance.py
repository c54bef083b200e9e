# Slice abstract: pins on M6 cleared of the whole-layer obstruction
#
# write_abstract_lef -bloat_occupied_layers obstructs the pins' layer whole,
# pins included, so the top's router reaches no pin without a short. Here
# each signal pin gets a window one pitch wide round it and round the M6
# shapes of its own net there, which join the pin as more rectangles. An
# obstruction that abuts a pin would break the end-of-line rule of every wire
# that ends on it. Other shapes in a window stay obstructions.
#
#   openroad -python -exit pin_clearance.py SLICE.odb IN.lef OUT.lef

import sys

import odb


def fail(message):
    print(f"pin_clearance: ERROR: {message}")
    sys.exit(1)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(box, cut):
    """box minus cut, as up to four boxes."""
    if not overlap(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = intersect(box, cut)
    pieces = []
    if y0 < cy0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    if x0 < cx0:
        pieces.append((x0, cy0, cx0, cy1))
    if cx1 < x1:
        pieces.append((cx1, cy0, x1, cy1))
    return pieces


def rectangles(bbox, windows, solids):
    """Rectangles covering (bbox less the windows) plus the solids, on a grid
    of all box edges; runs in each row band are merged across equal bands."""
    xs = sorted({bbox[0], bbox[2]} | {v for b in windows + solids for v in (b[0], b[2])})
    ys = sorted({bbox[1], bbox[3]} | {v for b in windows + solids for v in (b[1], b[3])})
    xs = [x for x in xs if bbox[0] <= x <= bbox[2]]
    ys = [y for y in ys if bbox[1] <= y <= bbox[3]]
    xi = {x: i for i, x in enumerate(xs)}
    yi = {y: i for i, y in enumerate(ys)}
    nx, ny = len(xs) - 1, len(ys) - 1
    covered = [[True] * nx for _ in range(ny)]

    def cells(b):
        b = intersect(b, bbox)
        if b[0] >= b[2] or b[1] >= b[3]:
            return
        for j in range(yi[b[1]], yi[b[3]]):
            for i in range(xi[b[0]], xi[b[2]]):
                yield j, i

    for w in windows:
        for j, i in cells(w):
            covered[j][i] = False
    for s in solids:
        for j, i in cells(s):
            covered[j][i] = True
    bands = []
    for j in range(ny):
        runs, i = [], 0
        while i < nx:
            if covered[j][i]:
                k = i
                while k < nx and covered[j][k]:
                    k += 1
                runs.append((xs[i], xs[k]))
                i = k
            else:
                i += 1
        bands.append(runs)
    out, j = [], 0
    while j < ny:
        k = j
        while k + 1 < ny and bands[k + 1] == bands[j]:
            k += 1
        for x0, x1 in bands[j]:
            out.append((x0, ys[j], x1, ys[k + 1]))
        j = k + 1
    return out


def main():
    if len(sys.argv) != 4:
        fail("usage: pin_clearance.py SLICE.odb IN.lef OUT.lef")
    odb_file, lef_in, lef_out = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    pins = []
    pin_nets = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_nets[bterm.getName()] = bterm.getNet().getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append((bterm.getNet().getName(), box.getTechLayer().getName(),
                             (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not pins:
        fail("the block has no signal pins")
    layers = {p[1] for p in pins}
    if len(layers) != 1:
        fail(f"signal pins lie on several layers: {sorted(layers)}")
    layer_name = layers.pop()
    layer = db.getTech().findLayer(layer_name)
    pitch = layer.getPitch()
    if pitch <= 0:
        fail(f"{layer_name} has no pitch")

    windows = [(b[0] - pitch, b[1] - pitch, b[2] + pitch, b[3] + pitch) for _, _, b in pins]

    def in_window(b):
        return any(overlap(b, w) for w in windows)

    # The slice's own shapes on the pins' layer that reach into a window
    shapes = []
    for net in block.getNets():
        wire = net.getWire()
        if wire:
            it = odb.dbWirePathItr()
            it.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while it.getNextPath(path):
                while it.getNextShape(shape):
                    s = shape.shape
                    if s.isVia():
                        # The via's own box on the pins' layer, placed by the
                        # offset of its whole outline
                        via = s.getTechVia() or s.getVia()
                        cuts = list(via.getBoxes())
                        x0 = s.xMin() - min(c.xMin() for c in cuts)
                        y0 = s.yMin() - min(c.yMin() for c in cuts)
                        boxes = [(x0 + c.xMin(), y0 + c.yMin(), x0 + c.xMax(), y0 + c.yMax())
                                 for c in cuts
                                 if c.getTechLayer() is not None and c.getTechLayer().getName() == layer_name]
                    elif s.getTechLayer().getName() == layer_name:
                        boxes = [(s.xMin(), s.yMin(), s.xMax(), s.yMax())]
                    else:
                        boxes = []
                    for b in boxes:
                        if in_window(b):
                            shapes.append((net.getName(), b))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.getTechLayer() is None or sbox.getTechLayer().getName() != layer_name:
                    continue
                b = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if in_window(b):
                    shapes.append((net.getName(), b))
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        if b.getTechLayer() is not None and b.getTechLayer().getName() == layer_name:
            bb = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
            if in_window(bb):
                shapes.append(("(obstruction)", bb))

    # No shape of another net may overlap a pin
    for net, _, pbox in pins:
        for snet, sbox in shapes:
            if snet != net and overlap(sbox, pbox):
                fail(f"a shape of {snet} overlaps the pin of {net} at {pbox}")

    # Shapes of a pin's own net that reach its window join the pin whole, and
    # the window grows by one pitch round each of them.
    window_of = {}
    for (net, _, pbox), w in zip(pins, windows):
        window_of.setdefault(net, []).append(w)
    extensions = {}
    others = []
    for snet, sbox in shapes:
        if any(overlap(sbox, w) for w in window_of.get(snet, [])):
            extensions.setdefault(snet, []).append(sbox)
        else:
            others.append(sbox)
    windows += [(b[0] - pitch, b[1] - pitch, b[2] + pitch, b[3] + pitch)
                for boxes in extensions.values() for b in boxes]
    solids = []
    for sbox in others:
        pieces = [sbox]
        for _, _, pbox in pins:
            pieces = [q for p in pieces for q in subtract(p, pbox)]
        solids += pieces
    own_boxes = [b for boxes in extensions.values() for b in boxes]

    # Each pin keeps a free part: its own box is never an obstruction
    # (checked on the result below)

    # Read the LEF and find the bounding box of the pins' layer's obstruction
    lines = open(lef_in).read().split("\n")
    try:
        obs_at = lines.index("  OBS")
    except ValueError:
        fail(f"{lef_in} has no OBS section")
    layer_at = None
    for k in range(obs_at, len(lines)):
        if lines[k].strip() == f"LAYER {layer_name} ;":
            layer_at = k
            break
        if lines[k].strip() == "END":
            break
    if layer_at is None:
        fail(f"{lef_in} has no OBS on {layer_name}")
    end_at = layer_at + 1
    while lines[end_at].strip().startswith("RECT"):
        end_at += 1
    if end_at != layer_at + 2:
        fail(f"{lef_in}: expected one whole-layer RECT on {layer_name}, found {end_at - layer_at - 1}")
    fields = lines[layer_at + 1].split()
    bbox = tuple(round(float(v) * dbu) for v in fields[1:5])

    rects = rectangles(bbox, windows, solids)
    for net, _, pbox in pins:
        for r in rects:
            if overlap(r, pbox):
                fail(f"the result still obstructs the pin of {net} at {pbox}")
    for net, boxes in extensions.items():
        for b in boxes:
            for r in rects:
                if overlap(r, b):
                    fail(f"the result obstructs a shape of {net} at {b}")
    new = [f"     RECT  {r[0] / dbu:g} {r[1] / dbu:g} {r[2] / dbu:g} {r[3] / dbu:g} ;" for r in rects]
    lines[layer_at + 1:layer_at + 2] = new

    # Extra shapes of each pin, after its own rectangle
    added = 0
    k = 0
    while k < obs_at:
        words = lines[k].split()
        if len(words) == 2 and words[0] == "PIN" and words[1] in pin_nets:
            net = pin_nets[words[1]]
            j = k
            while not lines[j].strip().startswith("RECT"):
                j += 1
            indent = lines[j][:len(lines[j]) - len(lines[j].lstrip())]
            extra = [f"{indent}RECT  {b[0] / dbu:g} {b[1] / dbu:g} {b[2] / dbu:g} {b[3] / dbu:g} ;"
                     for b in extensions.get(net, [])]
            lines[j + 1:j + 1] = extra
            added += len(extra)
            obs_at += len(extra)
            k = j + 1 + len(extra)
            continue
        k += 1
    if added != len(own_boxes):
        fail(f"placed {added} of {len(own_boxes)} pin shapes in the LEF")
    open(lef_out, "w").write("\n".join(lines))
    print(f"pin_clearance: {len(pins)} signal pins on {layer_name}, windows of {pitch} dbu, "
          f"{len(shapes)} shapes in the windows, {added} of them added to their pins, "
          f"{len(rects)} obstruction rectangles on {layer_name}")


main()

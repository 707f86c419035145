"""Give each signal pin of an abstract the metal of its own that the obstructions repeat."""

import argparse
import re


def rects_by_layer(lines):
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            yield number, layer, [float(value) for value in words[1:5]]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def in_line(pin, shape, horizontal):
    if horizontal:
        along = shape[1] == pin[1] and shape[3] == pin[3]
    else:
        along = shape[0] == pin[0] and shape[2] == pin[2]
    return along and overlaps(pin, shape)


class EdgeMetal:
    """Metal rectangles of every net by layer, in 1 um buckets."""

    def __init__(self, path):
        self.pin_net = {}
        self.buckets = {}
        for line in open(path):
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "pin":
                self.pin_net[words[1]] = words[2]
                continue
            rect = [float(value) for value in words[2:6]]
            for key in self.keys(words[1], rect):
                self.buckets.setdefault(key, []).append((words[0], rect))

    @staticmethod
    def keys(layer, rect):
        return [(layer, x, y) for x in range(int(rect[0]), int(rect[2]) + 1) for y in range(int(rect[1]), int(rect[3]) + 1)]

    def all(self, layer):
        found = {}
        for (key_layer, _, _), shapes in self.buckets.items():
            if key_layer == layer:
                for owner, shape in shapes:
                    found[(owner, tuple(shape))] = (owner, shape)
        return list(found.values())

    def near(self, layer, rect):
        found = {}
        for key in self.keys(layer, rect):
            for owner, shape in self.buckets.get(key, []):
                found[(owner, tuple(shape))] = (owner, shape)
        return list(found.values())


def clip(shape, window):
    rect = [max(shape[0], window[0]), max(shape[1], window[1]), min(shape[2], window[2]), min(shape[3], window[3])]
    return rect if rect[0] < rect[2] and rect[1] < rect[3] else None


def directions(tech_lef):
    found = {}
    cuts = []
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer is not None:
            found[layer] = words[1] == "HORIZONTAL"
        elif words[:2] == ["TYPE", "CUT"] and layer is not None:
            cuts.append(layer)
    return found, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw_lef")
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's direction")
    parser.add_argument("--edge-metal", required=True, help="every net's metal near the block's edges")
    parser.add_argument("--edge-detail", type=float, default=1.0, help="depth of the drawn shapes at the edges, um")
    parser.add_argument("--edge-band", type=float, default=2.0, help="depth of the edge metal file's band, um")
    parser.add_argument("--closed-layers", nargs="*", default=[], help="layers blocked over the whole block")
    args = parser.parse_args()
    horizontal, cut_layers = directions(args.tech)
    metal = EdgeMetal(args.edge_metal)

    text = open(args.raw_lef).read()
    lines = text.split("\n")

    # Signal pins and the one obstruction section
    pins = []
    obstruction = None
    pin_name = None
    signal = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin_name = words[1]
            signal = True
        elif words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            signal = False
        elif words[:1] == ["OBS"]:
            obstruction = number
        elif words == ["END", str(pin_name)]:
            pin_name = None
        elif words[:1] == ["RECT"] and pin_name is not None and signal:
            pins.append(number)
    if obstruction is None:
        raise SystemExit(f"{args.raw_lef}: no OBS section")
    obstruction_end = next(n for n in range(obstruction, len(lines)) if lines[n].split() == ["END"])

    pin_layer = {}
    pin_owner = {}
    for number in pins:
        layer = next(lines[n].split()[1] for n in range(number, 0, -1) if lines[n].split()[:1] == ["LAYER"])
        pin_layer[number] = (layer, [float(value) for value in lines[number].split()[1:5]])
        pin_owner[number] = next(lines[n].split()[1] for n in range(number, 0, -1) if lines[n].split()[:1] == ["PIN"])

    def foreign(number, layer, shape):
        return any(other_layer == layer and pin_owner[other] != pin_owner[number] and overlaps(rect, shape)
                   for other, (other_layer, rect) in pin_layer.items())
    shapes = list(rects_by_layer(lines[obstruction:obstruction_end]))

    # An obstruction in line with a signal pin, along its layer's direction,
    # is that pin's own wire inside the block: a foreign shape to the top's
    # checker, which then holds the pin's end-of-line keep-out against it.
    # The pin takes the wire's extent and the obstructions that it then
    # covers are dropped. The abstract merges nearby shapes, and at 56 pins
    # of the cluster one obstruction held the pin's wire and the end of
    # another net's wire on the same track, so the grown pin touched that
    # net. An obstruction that holds other nets' metal gives the pin only
    # its own wire and is replaced by the other nets' metal in it, which
    # keeps the gap that the block's router left between them. A piece that
    # also reaches another pin is left as it is.
    dropped = set()
    replaced = {}
    grown = 0
    split = 0
    for number, (layer, pin) in pin_layer.items():
        net = metal.pin_net[pin_owner[number]]
        changed = True
        while changed:
            changed = False
            for index, shape_layer, shape in shapes:
                if index in dropped or index in replaced or shape_layer != layer or contains(pin, shape):
                    continue
                if not in_line(pin, shape, horizontal[layer]) or foreign(number, layer, shape):
                    continue
                nearby = metal.near(layer, shape)
                own = [clip(r, shape) for owner, r in nearby if owner == net]
                own = [rect for rect in own if rect is not None]
                others = [clip(r, shape) for owner, r in nearby if owner != net]
                others = [rect for rect in others if rect is not None]
                if not others:
                    pin = [min(pin[0], shape[0]), min(pin[1], shape[1]), max(pin[2], shape[2]), max(pin[3], shape[3])]
                    grown += 1
                    changed = True
                    continue
                before = list(pin)
                taking = True
                while taking:
                    taking = False
                    for rect in own:
                        if not contains(pin, rect) and in_line(pin, rect, horizontal[layer]):
                            pin = [min(pin[0], rect[0]), min(pin[1], rect[1]), max(pin[2], rect[2]), max(pin[3], rect[3])]
                            taking = True
                replaced[index] = others
                split += 1
                if pin != before:
                    grown += 1
                changed = True
        for index, shape_layer, shape in shapes:
            if shape_layer == layer and contains(pin, shape) and index not in replaced:
                dropped.add(index)
        for owner, rect in metal.near(layer, pin):
            if owner != net and clip(rect, pin) is not None:
                raise SystemExit(f"pin {pin_owner[number]} grew over metal of {owner} on {layer}")
        indent = re.match(r"\s*", lines[number]).group(0)
        lines[number] = indent + "RECT  " + " ".join(f"{value:g}" for value in pin) + " ;"

    # A pin's own wire can also leave it across its layer's direction, or
    # end in a via's wider enclosure, next to it: the check at the top then
    # holds the pin's end-of-line keep-out against that metal, which the
    # abstract keeps as an obstruction, often merged with a neighbour's wire
    # (fill_data[145] of the slice: pin to x = 0.44 um, its own M4 to 0.461
    # and a neighbour 90 nm above, one obstruction). Every piece of the
    # pin's net on its layer that touches the pin, or a piece already taken,
    # joins the pin as a rectangle of its own. An obstruction that touches
    # the pin is replaced by the other nets' metal in it where it lies within
    # the edge band (whose metal is all written out), and elsewhere loses the
    # pin's rectangles. So the gap that the abstract merged between a pin's
    # end and a supply via beside it (fill_data[169]: 51 nm to VDD's M4) is
    # open again.
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    width, height = float(size[1]), float(size[3])
    band = args.edge_band

    def in_band(rect):
        return rect[2] <= band or rect[3] <= band or rect[0] >= width - band or rect[1] >= height - band

    def subtract(rect, cutter):
        if clip(rect, cutter) is None:
            return [rect]
        pieces = []
        if rect[0] < cutter[0]:
            pieces.append([rect[0], rect[1], cutter[0], rect[3]])
        if cutter[2] < rect[2]:
            pieces.append([cutter[2], rect[1], rect[2], rect[3]])
        middle = [max(rect[0], cutter[0]), min(rect[2], cutter[2])]
        if rect[1] < cutter[1]:
            pieces.append([middle[0], rect[1], middle[1], cutter[1]])
        if cutter[3] < rect[3]:
            pieces.append([middle[0], cutter[3], middle[1], rect[3]])
        return pieces

    extra = {}
    taken_by_net = {}
    taken_rects = []
    joined = 0
    for number, (layer, _) in pin_layer.items():
        net = metal.pin_net[pin_owner[number]]
        pin = [float(value) for value in lines[number].split()[1:5]]
        taken = [pin]
        frontier = [pin]
        while frontier:
            rect = frontier.pop()
            for owner, shape in metal.near(layer, rect):
                if owner != net or not overlaps(rect, shape) or any(contains(t, shape) for t in taken):
                    continue
                taken.append(list(shape))
                frontier.append(list(shape))
        added = taken[1:]
        for owner, rect in [(o, r) for a in added for o, r in metal.near(layer, a)]:
            if owner != net and any(clip(rect, a) is not None for a in added):
                raise SystemExit(f"pin {pin_owner[number]} took metal that touches {owner} on {layer}")
        if added:
            extra[number] = added
            joined += len(added)
        taken_by_net.setdefault((layer, net), []).extend(taken)
        taken_rects.extend((layer, rect) for rect in taken)

    # Metal of a net that lies in what its pins took is pin, not obstruction
    def obstructing(layer, owner, rect):
        return not any(contains(t, rect) for t in taken_by_net.get((layer, owner), []))

    cut_down = 0
    for index, shape_layer, shape in shapes:
        if index in dropped or index in replaced:
            continue
        if not any(layer == shape_layer and overlaps(shape, t) for layer, t in taken_rects):
            continue
        if in_band(shape):
            kept_metal = [clip(r, shape) for owner, r in metal.near(shape_layer, shape) if obstructing(shape_layer, owner, r)]
            replaced[index] = [rect for rect in kept_metal if rect is not None]
        else:
            pieces = [shape]
            for layer, t in taken_rects:
                if layer == shape_layer:
                    pieces = [piece for p in pieces for piece in subtract(p, t)]
            replaced[index] = pieces
        cut_down += 1

    grown_pins = {number: (layer, [float(value) for value in lines[number].split()[1:5]])
                  for number, (layer, _) in pin_layer.items()}
    all_pin_rects = [(number, layer, rect) for number, (layer, rect) in grown_pins.items()]
    all_pin_rects += [(number, grown_pins[number][0], rect) for number, rects in extra.items() for rect in rects]
    for number, layer, rect in all_pin_rects:
        for other, other_layer, other_rect in all_pin_rects:
            if other_layer == layer and pin_owner[other] != pin_owner[number] and overlaps(rect, other_rect):
                raise SystemExit(f"pins {pin_owner[number]} and {pin_owner[other]} overlap on {layer}")
    for number, rects in extra.items():
        indent = re.match(r"\s*", lines[number]).group(0)
        lines[number] = "\n".join([lines[number]] + [indent + "RECT  " + " ".join(f"{value:g}" for value in rect) + " ;"
                                                     for rect in rects])

    # Below the pins' layers the block is closed: in the gaps of the drawn
    # shapes at the edge, the top's router ran M2 and M3 up to 90 nm into
    # slice 1 and left an M3 corner 20 nm from the slice's own (M3.S.6 at
    # 20.37, 291.74 in the GDS of b124189), a rule that the router does not
    # hold.
    # The abstract holds no cut layers, so the top's router put vias on the
    # east pins next to the block's own vias (10 of V4.S.1-2-3 in the GDS of
    # b124189). The block's cuts near the edges go in as obstructions, apart
    # from V1, which the top's router never places inside the block.
    inside = [args.edge_detail, args.edge_detail, width - args.edge_detail, height - args.edge_detail]
    cuts = {}
    for layer in cut_layers:
        if layer == "V1":
            continue
        for owner, rect in metal.all(layer):
            if not contains(inside, rect):
                cuts.setdefault(layer, []).append(rect)

    kept = []
    for n, line in enumerate(lines):
        index = n - obstruction
        if n == obstruction_end:
            for layer in args.closed_layers:
                kept.append(f"    LAYER {layer} ;")
                kept.append(f"     RECT  0 0 {width:g} {height:g} ;")
            for layer, rects in cuts.items():
                kept.append(f"    LAYER {layer} ;")
                kept.extend("     RECT  " + " ".join(f"{value:g}" for value in rect) + " ;" for rect in rects)
        if obstruction <= n < obstruction_end and index in dropped:
            continue
        if obstruction <= n < obstruction_end and index in replaced:
            indent = re.match(r"\s*", line).group(0)
            kept.extend(indent + "RECT  " + " ".join(f"{value:g}" for value in rect) + " ;" for rect in replaced[index])
            continue
        kept.append(line)
    open(args.lef, "w").write("\n".join(kept))
    print(f"{len(pin_layer)} signal pin shapes, {grown} grown along their own wire, {len(dropped)} obstructions dropped, "
          f"{split} split between nets, {joined} own pieces joined to {len(extra)} pins, {cut_down} obstructions cut, "
          f"{sum(len(rects) for rects in cuts.values())} cuts")


if __name__ == "__main__":
    main()

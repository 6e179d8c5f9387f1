#!/usr/bin/env python3
# Clock-routing report of routed databases (run with openroad -python)
#
#   openroad -python -exit scripts/clock_routes.py -- \
#     --db build/acl_part/results/6_final.odb --layers M5-M6 \
#     --db build/acl_top/results/6_final.odb --layers M6-M7 --report build/own_clock/clock_routes.txt
#
# With --baseline, once for each --db, it compares a round's result with its
# input and fails only where the result has more trunk wire off its layers.

import argparse
import os
import re
import sys

import odb

# Cells that make up a clock tree, by master name, and the pins that carry the clock through them
TREE_CELLS = [(re.compile(r"^(BUF|HB|CKINV|INV)"), "A"), (re.compile(r"^ICG"), "CLK")]


# Opcode of the operands that follow a patch rectangle in a dbWire
WIRE_OPERAND = 11


class CheckFailure(Exception):
    pass


class Level:
    def __init__(self, path, layers, tolerance):
        self.path = path
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise CheckFailure(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.units = self.block.getDbUnitsPerMicron()
        self.tolerance = tolerance * self.units
        self.routing = [layer for layer in self.db.getTech().getLayers() if layer.getType() == "ROUTING"]
        names = [layer.getName() for layer in self.routing]
        low, _, high = layers.partition("-")
        high = high or low
        if low not in names or high not in names:
            raise CheckFailure(f"layers {layers} are not routing layers of {path}")
        self.assigned = set(names[names.index(low):names.index(high) + 1])
        self.levels = {name: index for index, name in enumerate(names)}
        self.lowest = self.levels[low]
        self.layers = layers

    def um(self, value):
        return value / self.units


def through_pin(master_name):
    for pattern, pin in TREE_CELLS:
        if pattern.match(master_name):
            return pin
    return None


def driver_name(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    for bterm in net.getBTerms():
        return f"port {bterm.getName()}"
    return "none"


def clock_nets(level):
    """Every net of the trees, traced from the clock ports, with its kind and sinks"""
    roots = [bterm.getNet() for bterm in level.block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"
             and bterm.getIoType() == "INPUT"]
    if not roots:
        raise CheckFailure(f"{level.path} has no clock port")
    nets = {}
    waiting = list(roots)
    while waiting:
        net = waiting.pop()
        if net.getName() in nets:
            continue
        sinks = {"tree": 0, "register": 0, "macro": 0, "block": 0, "other": 0}
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            tree_pin = through_pin(master.getName())
            if tree_pin == pin:
                sinks["tree"] += 1
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        waiting.append(output.getNet())
            elif master.isBlock():
                sinks["block" if master.getName() == "acl_part" else "macro"] += 1
            elif tree_pin is None and (iterm.getMTerm().getSigType() == "CLOCK" or pin == "CLK"):
                sinks["register"] += 1
            else:
                sinks["other"] += 1
        kind = "leaf" if sinks["register"] or sinks["macro"] or sinks["block"] else "trunk"
        nets[net.getName()] = (net, kind, sinks)
    return nets


def distance(point, box):
    x, y = point
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return max(dx, dy)


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return boxes


def near_pin(points, boxes, tolerance):
    return any(all(distance(point, box) <= tolerance for point in points) for box in boxes)


def wire_pieces(net):
    """Segments, vias and patches of a net's wire, decoded from its dbWire"""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    pieces = []
    points = {}
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2]) if opcode == odb.dbWireDecoder.POINT \
                else tuple(decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = point
            if previous is not None and point != previous:
                pieces.append(("wire", layer.getName(), previous, point))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if previous is None:
                raise CheckFailure(f"a via in the wire of {net.getName()} has no position")
            pieces.append(("via", via, via.getBottomLayer().getName(), via.getTopLayer().getName(), previous))
            layer = decoder.getLayer()
            points[decoder.getJunctionId()] = previous
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding can't return the patch's offsets, so they are read from the
            # wire's own data: the rectangle's opcode and three operands after it.
            index = decoder.getJunctionId()
            if previous is None or any(wire.getOpcode(index + step) & 0x1f != WIRE_OPERAND for step in (1, 2, 3)):
                raise CheckFailure(f"cannot decode a patch in the wire of {net.getName()}")
            x1, y1, x2, y2 = (wire.getData(index + step) for step in range(4))
            pieces.append(("patch", layer.getName(), (previous[0] + x1, previous[1] + y1),
                           (previous[0] + x2, previous[1] + y2), previous, (x1, y1, x2, y2)))
    return pieces


def classify(level, net, pieces):
    """Each piece with its class: on its layers, pin access or off its layers"""
    boxes = pin_boxes(net)
    rows = []
    for piece in pieces:
        if piece[0] in ("wire", "patch"):
            kind, layer, start, end = piece[:4]
            if layer in level.assigned:
                verdict = "on layers"
            elif level.levels[layer] < level.lowest and near_pin((start, end), boxes, level.tolerance):
                verdict = "pin access"
            else:
                verdict = "off layers"
            length = abs(end[0] - start[0]) + abs(end[1] - start[1]) if kind == "wire" else 0
            rows.append((kind, layer, start, end, length, verdict))
        else:
            kind, via, bottom, top, at = piece
            if bottom in level.assigned and top in level.assigned:
                verdict = "on layers"
            elif level.levels[top] <= level.lowest and near_pin((at,), boxes, level.tolerance):
                verdict = "pin access"
            else:
                verdict = "off layers"
            rows.append((kind, f"{via.getName()} {bottom}-{top}", at, at, 0, verdict))
    return rows


def point_text(level, point):
    return f"({level.um(point[0]):.3f} {level.um(point[1]):.3f})"


def layer_text(level, lengths):
    return " ".join(f"{layer} {level.um(length):.1f}" for layer, length in
                    sorted(lengths.items(), key=lambda item: level.levels[item[0]])) or "none"


def report_level(level, lines, out):
    nets = clock_nets(level)
    trunk_total = {}
    leaf_total = {}
    counts = {"trunk nets": 0, "leaf nets": 0, "pin access": 0, "off layers": 0, "off-layer vias": 0,
              "unrouted": 0}
    untraced = sorted(net.getName() for net in level.block.getNets()
                      if net.getSigType() == "CLOCK" and net.getName() not in nets)
    counts["untraced"] = len(untraced)
    pin_access_length = 0
    off_length = 0

    lines.append(f"Database {level.path}, trunk layers {level.layers}, "
                 f"pin access within {level.um(level.tolerance):.2f} um of a pin of the net")
    out.append(lines[-1])
    lines.append("")
    summary = []
    for name in sorted(nets):
        net, kind, sinks = nets[name]
        pieces = wire_pieces(net)
        sink_text = ", ".join(f"{count} {sink}" for sink, count in sinks.items() if count)
        if pieces is None:
            counts["unrouted"] += 1
            counts[kind + " nets"] += 1
            lines.append(f"{kind} {name}: no routed wire (driver {driver_name(net)}; {sink_text})")
            continue
        rows = classify(level, net, pieces)
        by_layer = {}
        for row in rows:
            if row[0] == "wire":
                by_layer[row[1]] = by_layer.get(row[1], 0) + row[4]
        totals = trunk_total if kind == "trunk" else leaf_total
        for layer, length in by_layer.items():
            totals[layer] = totals.get(layer, 0) + length
        lengths = layer_text(level, by_layer)
        if kind == "leaf":
            counts["leaf nets"] += 1
            lines.append(f"leaf {name}: {lengths} um (driver {driver_name(net)}; {sink_text})")
            continue

        counts["trunk nets"] += 1
        off = [row for row in rows if row[5] == "off layers"]
        access = [row for row in rows if row[5] == "pin access" and row[0] != "via"]
        counts["pin access"] += len(access)
        counts["off layers"] += len([row for row in off if row[0] != "via"])
        counts["off-layer vias"] += len([row for row in off if row[0] == "via"])
        pin_access_length += sum(row[4] for row in access)
        off_length += sum(row[4] for row in off)
        summary.append(f"  {name}: {lengths} um, {len(access)} pin access, {len(off)} off layers")
        lines.append(f"trunk {name}: {lengths} um (driver {driver_name(net)}; {sink_text})")
        for kind_name, layer, start, end, length, verdict in rows:
            if kind_name == "via":
                lines.append(f"    via    {layer:14} at {point_text(level, start):28} {'':27} {'':9} {verdict}")
            else:
                lines.append(f"    {kind_name:6} {layer:14} {point_text(level, start):28} to "
                             f"{point_text(level, end):24} {level.um(length):8.3f} {verdict}")

    out.append(f"Trunk nets ({counts['trunk nets']}), length by layer:")
    out += summary
    totals_lines = [
        f"Trunk wire by layer (um): {layer_text(level, trunk_total)}",
        f"Leaf wire by layer (um): {layer_text(level, leaf_total)} over {counts['leaf nets']} leaf nets",
        f"Pin access segments on trunks: {counts['pin access']}, {level.um(pin_access_length):.1f} um",
        f"Trunk segments off their layers: {counts['off layers']}, {level.um(off_length):.1f} um, "
        f"and {counts['off-layer vias']} vias",
        f"Clock nets without a routed wire: {counts['unrouted']}",
        f"Clock nets not reached from a clock port: {counts['untraced']}",
    ]
    counts["off-layer length"] = level.um(off_length)
    for name in untraced:
        lines.append(f"not reached from a clock port: {name}")
    lines.append("")
    lines += totals_lines
    lines.append("")
    out += totals_lines
    out.append("")
    return counts


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(description="Clock trunk segments and the layers they run on")
    parser.add_argument("--db", action="append", required=True, help="routed database, once for each level")
    parser.add_argument("--layers", action="append", required=True,
                        help="assigned trunk layers for the --db before it, such as M5-M6")
    parser.add_argument("--pin-access", type=float, default=1.0,
                        help="how far from a pin of the net a lower-layer segment still counts as pin access (um)")
    parser.add_argument("--baseline", action="append", default=[],
                        help="database the --db of the same place was made from; only more wire off "
                             "the layers than it has fails")
    parser.add_argument("--report", default="build/own_clock/clock_routes.txt")
    args = parser.parse_args(arguments)
    if len(args.db) != len(args.layers):
        print("clock_routes: FAIL each --db needs its own --layers")
        sys.exit(1)
    if args.baseline and len(args.baseline) != len(args.db):
        print("clock_routes: FAIL each --db needs its own --baseline")
        sys.exit(1)

    lines = []
    out = []
    failures = []
    baselines = args.baseline or [None] * len(args.db)
    for path, layers, baseline in zip(args.db, args.layers, baselines):
        try:
            if not os.path.isfile(path):
                raise CheckFailure(f"{path} does not exist")
            level = Level(path, layers, args.pin_access)
            counts = report_level(level, lines, out)
            if baseline is not None:
                if not os.path.isfile(baseline):
                    raise CheckFailure(f"{baseline} does not exist")
                before = report_level(Level(baseline, layers, args.pin_access), lines, out)
        except CheckFailure as error:
            failures.append(str(error))
            continue
        if counts["trunk nets"] == 0:
            failures.append(f"{path} has no clock trunk net")
        if counts["untraced"]:
            failures.append(f"{counts['untraced']} clock nets in {path} are not reached from a clock port")
        if counts["unrouted"]:
            failures.append(f"{counts['unrouted']} clock nets in {path} have no routed wire")
        if baseline is not None:
            added = [f"{counts[key] - before[key]:.3f} um" if key == "off-layer length" else
                     f"{counts[key] - before[key]} {name if counts[key] - before[key] > 1 else name[:-1]}"
                     for key, name in (("off layers", "wires"), ("off-layer length", ""),
                                       ("off-layer vias", "vias"))
                     if counts[key] > before[key] + (0.0005 if key == "off-layer length" else 0)]
            comparison = (f"{path} against {baseline}: {counts['off layers']} wires, "
                          f"{counts['off-layer length']:.3f} um and {counts['off-layer vias']} vias off "
                          f"{layers}, against {before['off layers']}, {before['off-layer length']:.3f} um "
                          f"and {before['off-layer vias']}")
            out.append(comparison)
            lines.append(comparison)
            if added:
                failures.append(f"{path} adds trunk wire off {layers} to {baseline}: " + ", ".join(added))
            continue
        off = counts["off layers"] + counts["off-layer vias"]
        if off:
            failures.append(f"{off} segments off their layers in {path} "
                            f"({counts['off layers']} wires, {counts['off-layer vias']} vias)")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    if failures:
        verdict = "clock_routes: FAIL " + "; ".join(failures)
    else:
        verdict = "clock_routes: PASS"
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(out))
    print(f"Full list in {args.report}")
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

"""Clock-trunk wires of a later database against the detailed route that gave them the trunk rule.

Run inside OpenROAD: openroad -no_init -exit -python flow/trunk_count.py ROUTED FINAL --report OUT.txt
or, for the ECO's rounds, flow/trunk_count.py --crowded DB --report OUT.txt

A trunk net carries the trunk rule in ROUTED. Its wire in FINAL is either the same, opcode for
opcode and operand for operand, or it was routed again. A wire routed again counts as under the
rule when its net still carries the rule and the wire has a path under it, or when all of it is
pin access, which the router tapers to the layers' own spacing. The script exits with 1 when a
trunk wire changed without the rule, or when FINAL has a wire closer than the rule's spacing to a
trunk path under the rule where ROUTED had none.
"""

import argparse
import os
import sys

import odb

RULE = "clock_trunk"
GRID = 2000


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"trunk_count: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"trunk_count: {path} has no block")
    return chip.getBlock()


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def terminals(net):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        found.append((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(),
                      tuple(inst.getLocation()), inst.getOrient()))
    found += [("port", bterm.getName()) for bterm in net.getBTerms()]
    return sorted(found)


def outline(wire):
    return sorted((layer.getName(), box) for layer, box, rule in wire_shapes(wire))


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def wire_shapes(wire):
    """Routing-layer rectangles of a wire, each with the non-default rule of its path."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        rule = path.rule.getName() if path.rule is not None else None
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for layer, box in via_boxes(via, x, y):
                    yield layer, box, rule
            elif shape.getTechLayer() is not None:
                yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), rule


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                yield from via_boxes(via, x, y)
            elif box.getTechLayer() is not None:
                yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_access_only(net, wire):
    """True when every shape of the wire lies on M1 to M3 within four M2 pitches of a pin."""
    block = net.getBlock()
    reach = 4 * block.getDataBase().getTech().findLayer("M2").getPitch()
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    for layer, (x1, y1, x2, y2), rule in wire_shapes(wire):
        if layer.getName() not in ("M1", "M2", "M3"):
            return False
        if not any(x1 >= a and y1 >= b and x2 <= c and y2 <= d for a, b, c, d in pins):
            return False
    return True


def spacing_misses(block):
    """Pairs (trunk, other net, layer) where a wire or rail comes closer than the rule's spacing
    to a trunk path under the rule. Cell pins and obstructions are not compared."""
    rule = block.findNonDefaultRule(RULE)
    if rule is None:
        return set()
    spacing = {}
    for layer in block.getDataBase().getTech().getLayers():
        layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
        if layer_rule is not None:
            spacing[layer.getName()] = layer_rule.getSpacing()
    buckets = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.getNonDefaultRule() is None or wire is None:
            continue
        for layer, (x1, y1, x2, y2), path_rule in wire_shapes(wire):
            name = layer.getName()
            if path_rule != RULE or not spacing.get(name):
                continue
            gap = spacing[name]
            item = (net.getName(), x1, y1, x2, y2, gap)
            for gx in range((x1 - gap) // GRID, (x2 + gap) // GRID + 1):
                for gy in range((y1 - gap) // GRID, (y2 + gap) // GRID + 1):
                    buckets.setdefault((name, gx, gy), []).append(item)
    misses = set()
    for net in block.getNets():
        if net.isSpecial():
            shapes = special_shapes(net)
        elif net.getWire() is not None:
            shapes = ((layer, box) for layer, box, path_rule in wire_shapes(net.getWire()))
        else:
            continue
        own = net.getName()
        for layer, (x1, y1, x2, y2) in shapes:
            name = layer.getName()
            seen = set()
            for gx in range(x1 // GRID, x2 // GRID + 1):
                for gy in range(y1 // GRID, y2 // GRID + 1):
                    for item in buckets.get((name, gx, gy), ()):
                        trunk, tx1, ty1, tx2, ty2, gap = item
                        if trunk == own or item in seen:
                            continue
                        seen.add(item)
                        dx = max(tx1 - x2, x1 - tx2, 0)
                        dy = max(ty1 - y2, y1 - ty2, 0)
                        if dx * dx + dy * dy < gap * gap:
                            misses.add((trunk, own, name))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?")
    parser.add_argument("final", nargs="?")
    parser.add_argument("--crowded", metavar="DB", help="only list trunk paths under the rule that wires come too close to")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.crowded:
        misses = sorted(spacing_misses(load(args.crowded)))
        with open(args.report, "w") as handle:
            handle.writelines(f"{trunk} {other} {layer}\n" for trunk, other, layer in misses)
        print(f"trunk_count: {len(misses)} wires closer than the trunk rule's spacing in {args.crowded}")
        return
    if not args.routed or not args.final:
        parser.error("ROUTED and FINAL are required")

    routed = load(args.routed)
    final = load(args.final)
    trunks = sorted((net for net in routed.getNets()
                     if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == RULE),
                    key=lambda net: net.getName())
    if not trunks:
        sys.exit(f"trunk_count: no net of {args.routed} carries the rule {RULE}")

    kept = []
    ruled = []
    unruled = []
    assigned = 0
    for net in trunks:
        other = final.findNet(net.getName())
        if net.getWire() is None:
            sys.exit(f"trunk_count: trunk net {net.getName()} has no wire in {args.routed}")
        if other is None or other.getWire() is None:
            sys.exit(f"trunk_count: trunk net {net.getName()} is not routed in {args.final}")
        rule = other.getNonDefaultRule()
        under_rule = rule is not None and rule.getName() == RULE
        assigned += under_rule
        if raw(other.getWire()) == raw(net.getWire()):
            kept.append(net.getName())
            continue
        if terminals(other) != terminals(net):
            cause = "pins or cells changed"
        elif outline(other.getWire()) == outline(net.getWire()):
            cause = "same shapes, layer rules dropped"
        else:
            cause = "same pins and cells, rewritten by the router"
        paths = sum(1 for layer, box, path_rule in wire_shapes(other.getWire()) if path_rule == RULE)
        if under_rule and paths:
            ruled.append((net.getName(), cause, f"{paths} shapes under the rule"))
        elif under_rule and pin_access_only(other, other.getWire()):
            ruled.append((net.getName(), cause, "pin access only"))
        else:
            unruled.append((net.getName(), cause, "rule not on the net" if not under_rule else "no path under the rule"))

    before = spacing_misses(routed)
    after = spacing_misses(final)
    crowded = sorted(after - before)

    lines = [f"trunk nets of {os.path.abspath(args.routed)} against {os.path.abspath(args.final)}",
             f"trunk nets                                   {len(trunks):6d}",
             f"with the rule in the final                   {assigned:6d}",
             f"wire as detailed routing left it             {len(kept):6d}",
             f"wire changed, routed under the rule          {len(ruled):6d}",
             f"wire changed without the rule                {len(unruled):6d}",
             f"closer than the rule's spacing, new          {len(crowded):6d}",
             f"closer than the rule's spacing, in ROUTED    {len(before):6d}"]
    for title, entries in (("changed under the rule", ruled), ("changed without the rule", unruled)):
        lines += [f"{title}: {name} ({cause}; {detail})" for name, cause, detail in entries]
    lines += [f"closer than the rule's spacing: trunk {trunk} and {other} on {layer}" for trunk, other, layer in crowded]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unruled or crowded:
        sys.exit(1)


if __name__ == "__main__":
    main()

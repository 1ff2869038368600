"""Clock-trunk nets whose wires differ from the detailed route that gave them double spacing.

Run inside OpenROAD: openroad -no_init -exit -python flow/trunk_count.py ROUTED FINAL --report OUT.txt

A trunk net is one that carries the trunk rule in ROUTED. Its wire in FINAL is compared with its
wire in ROUTED by layers, points and vias; a net whose wire differs was rerouted after detailed
routing, by an ECO that routes without the rule.
"""

import argparse
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"trunk_count: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def geometry(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    layer = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            items.append(("path", layer))
        elif code == odb.dbWireDecoder.POINT:
            items.append(("point", layer, tuple(decoder.getPoint())))
        elif code == odb.dbWireDecoder.POINT_EXT:
            items.append(("point", layer, tuple(decoder.getPoint_ext())))
        elif code == odb.dbWireDecoder.TECH_VIA:
            items.append(("via", decoder.getTechVia().getName()))
        elif code == odb.dbWireDecoder.VIA:
            items.append(("via", decoder.getVia().getName()))
        elif code == odb.dbWireDecoder.RECT:
            items.append(("rect", layer))
    return sorted(map(str, items))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("final")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    routed = load(args.routed)
    final = load(args.final)
    trunks = sorted((net for net in routed.getNets() if net.getNonDefaultRule() is not None),
                    key=lambda net: net.getName())
    if not trunks:
        sys.exit(f"trunk_count: no net of {args.routed} carries a non-default rule")
    changed = []
    for net in trunks:
        before = geometry(net)
        other = final.findNet(net.getName())
        if before is None or other is None or other.getWire() is None:
            sys.exit(f"trunk_count: trunk net {net.getName()} is not routed in both databases")
        if geometry(other) != before:
            changed.append(net.getName())
    ruled = sum(1 for net in trunks if final.findNet(net.getName()).getNonDefaultRule() is not None)
    lines = [f"trunk nets of {os.path.abspath(args.routed)} against {os.path.abspath(args.final)}",
             f"trunk nets                      {len(trunks):6d}",
             f"with the rule in the final      {ruled:6d}",
             f"wire as detailed routing left   {len(trunks) - len(changed):6d}",
             f"wire changed since              {len(changed):6d}"]
    lines += [f"  {name}" for name in changed]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()

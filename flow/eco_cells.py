"""Cells of an ECO's database against its start, for the ECO picture and its record.

Run inside OpenROAD: openroad -no_init -exit -python flow/eco_cells.py FINAL START --cells OUT.tsv
  --report OUT.txt
"""

import argparse
import collections
import os
import sys

import odb

FILL = ("FILLER", "TAPCELL")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_cells: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def placements(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL[0]):
            continue
        found[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("start")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    final = load(args.final)
    start = placements(load(args.start))
    dbu = final.getDbUnitsPerMicron()

    def box_um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    # Each cell of the final database: new, resized, moved or unchanged
    kinds = collections.Counter()
    added = collections.Counter()
    rows = [["die"] + box_um(final.getDieArea()), ["core"] + box_um(final.getCoreArea())]
    cells = []
    areas = collections.Counter()
    for inst in final.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL[0]):
            continue
        if master.isBlock():
            rows.append(["macro", inst.getName()] + box_um(inst.getBBox()))
            continue
        if master.getName().startswith(FILL[1]):
            rows.append(["tap", "taps"] + box_um(inst.getBBox()))
            continue
        before = start.get(inst.getName())
        if before is None:
            kind = "ECO cells"
            added[master.getName()] += 1
        elif before[0] != master.getName():
            kind = "resized cells"
        elif before[1] != inst.getLocation() or before[2] != inst.getOrient():
            kind = "moved cells"
        else:
            kind = "unchanged cells"
        kinds[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        cells.append([kind] + box_um(inst.getBBox()))
    final_names = {inst.getName() for inst in final.getInsts()}
    removed = sorted(name for name in start if name not in final_names)
    for term in final.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                rows.append(["pin", term.getName()] + box_um(box))
    rows += [["cell"] + cell for cell in cells]
    for kind in sorted(kinds):
        rows.append(["unit", kind, kinds[kind], areas[kind]])
    with open(args.cells, "w") as handle:
        for row in rows:
            handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")

    lines = [f"cells of {os.path.abspath(args.final)} against {os.path.abspath(args.start)}, fill left out"]
    for kind in ("ECO cells", "resized cells", "moved cells", "unchanged cells"):
        lines.append(f"{kind:16s} {kinds[kind]:8d} {areas[kind]:10.1f} um2")
    lines.append(f"{'removed cells':16s} {len(removed):8d}")
    lines.append("")
    lines.append("ECO cells by master")
    for master, count in sorted(added.items()):
        lines.append(f"  {master:32s} {count:5d}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))


if __name__ == "__main__":
    main()

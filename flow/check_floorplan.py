"""Floorplan and scan targets of lart, held against a placed database and the flow settings.

Run inside OpenROAD: openroad -no_init -exit -python flow/check_floorplan.py PLACED.odb --settings flow/config.mk
"""

import argparse
import fnmatch
import math
import os
import re
import sys

import odb

# Targets of the grade: release 1.1's die, and a starting utilization that follows from the
# netlist up to a ceiling, counted as release 1.1's 52% start was counted
UTILIZATION_MAX_PCT = 55.0
DIE_UM = (209.628, 104.760)
ASPECT = 2.0
# The height is a whole number of rows and the width chosen for area, so the ratio
# lands within about 0.5% of 2:1
ASPECT_TOLERANCE = 0.01
SLVT_MAX_PCT = 32.0
TRACK_SHARE_MAX = 0.25
TOP_LAYER = "M7"
MACRO = "fakeram7_128x64"
RESET_SYNCHRONIZERS = ("u_core_reset.", "u_apb_reset.")
SOUTH_GROUPS = [
    ["req0_valid", "req0_ready", "req0_thread", "req0_arn", "req0_tag",
     "req1_valid", "req1_ready", "req1_thread", "req1_arn", "req1_tag"],
    ["arw0_valid", "arw0_thread", "arw0_op", "arw0_reg", "arw0_data",
     "arw1_valid", "arw1_thread", "arw1_op", "arw1_reg", "arw1_data"],
    ["res0_valid", "res0_thread", "res0_tag", "res0_exc", "res0_pic", "res0_asce", "res0_fetch_only",
     "res1_valid", "res1_thread", "res1_tag", "res1_exc", "res1_pic", "res1_asce", "res1_fetch_only"],
    ["tf_req_valid", "tf_req_ready", "tf_req_addr", "tf_req_id"],
    ["tf_rsp_valid", "tf_rsp_id", "tf_rsp_data", "tf_rsp_err"],
]
NORTH_GROUPS = [
    ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"],
    ["clk", "rst_n", "pclk", "presetn"],
    ["scan_en", "scan_mode", "scan_in", "scan_out"],
]


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def result(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def macro_role(name):
    leaf = name.replace("\\", "").lower()
    if "eax" in leaf:
        return "E"
    ways = set(re.findall(r"\d+", leaf.replace(MACRO, "")))
    if len(ways) != 1:
        return None
    way = ways.pop()
    return ("T" if "tag" in leaf else "R") + way


def bus_bits(block, bus):
    bits = []
    for term in block.getBTerms():
        name = term.getName()
        if name == bus:
            bits.append((0, term))
        else:
            found = re.match(re.escape(bus) + r"\[(\d+)\]$", name)
            if found:
                bits.append((int(found.group(1)), term))
    return [term for _, term in sorted(bits, key=lambda bit: -bit[0])]


def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", help="database of the floorplan stage (default: beside the placed one)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.odb")
    database, block = load(args.placed)
    _, start = load(floorplan_path)
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    checks = Checks()

    def um(value):
        return value / dbu

    die = block.getDieArea()
    core = block.getCoreArea()

    # Starting utilization, from the floorplan stage's netlist
    area = 0.0
    for inst in start.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
            area += um(master.getWidth()) * um(master.getHeight())
    start_core = start.getCoreArea()
    utilization = 100.0 * area / (um(start_core.dx()) * um(start_core.dy()))
    setting = round(100.0 * float(settings.get("CORE_UTILIZATION_MAX", "nan")), 6)
    checks.result("starting utilization",
                  utilization <= UTILIZATION_MAX_PCT and setting == UTILIZATION_MAX_PCT,
                  f"{utilization:.2f} % of the core in cells and macros, counted as release 1.1's 52 % start, "
                  f"ceiling {setting:g} % set, at most {UTILIZATION_MAX_PCT:g} %")
    size = (um(die.dx()), um(die.dy()))
    setting = (float(settings.get("DIE_WIDTH", "nan")), float(settings.get("DIE_HEIGHT", "nan")))
    checks.result("die", all(abs(a - b) < 1e-6 for a, b in zip(size, DIE_UM)) and setting == DIE_UM,
                  f"{size[0]:.3f} x {size[1]:.3f} um, {setting[0]:g} x {setting[1]:g} um set, "
                  f"release 1.1's {DIE_UM[0]:g} x {DIE_UM[1]:g} um")

    # Outline
    for label, box in (("die outline", die), ("core outline", core)):
        ratio = box.dx() / box.dy()
        checks.result(label, abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE and box.dx() > box.dy(),
                      f"{um(box.dx()):.3f} x {um(box.dy()):.3f} um, {ratio:.3f}:1 with the long edge south")

    # Macros: inside the core, flush north, oriented so that pins face their channel
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    roles = {}
    for inst in macros:
        role = macro_role(inst.getName())
        if inst.getMaster().getName() != MACRO or "u_alb" not in inst.getName() or role is None or role in roles:
            checks.result("macro roles", False, f"cannot place {inst.getName()} in the plan")
            continue
        roles[role] = inst
    checks.result("macro count", len(roles) == 9, f"{len(roles)} of 9 macros identified")

    outside = [inst.getName() for inst in macros
               if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    checks.result("macros inside core", not outside and bool(macros), ", ".join(outside) or "all inside")

    grid = tech.getManufacturingGrid()
    off_grid = [inst.getName() for inst in macros
                if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid or not inst.isFixed()]
    checks.result("macros fixed on grid", not off_grid, ", ".join(off_grid) or "all fixed on the grid")

    north_row = [roles[role] for role in ("T0", "R0", "E", "T1", "R1") if role in roles]
    south_row = [roles[role] for role in ("T2", "R2", "T3", "R3") if role in roles]
    # The floorplan lowers the cluster from flush by under one M4 pitch to put the SRAM pins
    # on the M4 tracks, so flush allows that much and no more.
    m4_tracks = block.findTrackGrid(tech.findLayer("M4"))
    m4_ys = m4_tracks.getGridY() if m4_tracks else []
    m4_pitch = m4_ys[1] - m4_ys[0] if len(m4_ys) > 1 else 0
    gaps = {core.yMax() - inst.getBBox().yMax() for inst in north_row}
    flush = len(gaps) == 1 and 0 <= min(gaps) < m4_pitch
    # The rows stand apart by the set gap, rounded up to whole M4 pitches
    row_gap = math.ceil(float(settings.get("MACRO_ROW_GAP", "nan")) * block.getDbUnitsPerMicron() / m4_pitch) * m4_pitch \
        if m4_pitch else -1
    stacked = bool(north_row) and all(north_row[0].getBBox().yMin() - inst.getBBox().yMax() == row_gap
                                      for inst in south_row)
    if macros:
        left = min(inst.getBBox().xMin() for inst in macros)
        right = max(inst.getBBox().xMax() for inst in macros)
        bottom = min(inst.getBBox().yMin() for inst in macros)
        extent = f"cluster {um(right - left):.2f} x {um(core.yMax() - bottom):.2f} um, rows {um(row_gap):.3f} um apart, " \
            f"{um(max(gaps, default=0)) * 1000:.0f} nm below the core edge (M4 pitch {um(m4_pitch) * 1000:.0f} nm)"
    else:
        extent = "no macros"
    checks.result("north-flush cluster", flush and stacked and len(roles) == 9, extent)

    channel = float(settings.get("MACRO_CHANNEL", "nan"))
    faults = []
    for inst in macros:
        pins = [box for term in inst.getMaster().getMTerms() if term.getSigType() == "SIGNAL"
                for pin in term.getMPins() for box in pin.getGeometry()]
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in ("R0", "MY", "MX", "R180"):
            faults.append(f"{inst.getName()} turned {orient}")
            continue
        mirrored = orient in ("MY", "R180")
        centres = [box.xMax() - (pin.xMin() + pin.xMax()) / 2 if mirrored else box.xMin() + (pin.xMin() + pin.xMax()) / 2
                   for pin in pins]
        side = "east" if min(abs(x - box.xMax()) for x in centres) < min(abs(x - box.xMin()) for x in centres) \
            else "west"
        role = macro_role(inst.getName())
        wanted = "west" if role and role.startswith("R") else "east"
        if side != wanted or any(abs(x - (box.xMax() if wanted == "east" else box.xMin())) > 0.1 * dbu
                                 for x in centres):
            faults.append(f"{role} pins {side}")
    for way in range(4):
        tag, result = roles.get(f"T{way}"), roles.get(f"R{way}")
        if tag and result:
            width = um(result.getBBox().xMin() - tag.getBBox().xMax())
            if abs(width - channel) > 0.1:
                faults.append(f"way {way} channel {width:.2f} um")
    if "E" in roles:
        neighbours = [inst.getBBox().xMin() for inst in north_row if inst.getBBox().xMin() > roles["E"].getBBox().xMax()]
        width = um(min(neighbours) - roles["E"].getBBox().xMax()) if neighbours else 0
        if abs(width - channel) > 0.1:
            faults.append(f"EAX channel {width:.2f} um")
    checks.result("macro orientation", not faults and len(roles) == 9,
                  ", ".join(faults) or f"pins face {channel:g} um channels")

    # Keep-outs: no standard cell within a macro's halo, and no row there
    halo = round(float(settings.get("MACRO_HALO", "nan")) * dbu)
    intruders = []
    rows_inside = 0
    for inst in macros:
        box = inst.getBBox()
        keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            cell = other.getBBox()
            if cell.xMin() < keepout[2] and keepout[0] < cell.xMax() and cell.yMin() < keepout[3] \
                    and keepout[1] < cell.yMax():
                intruders.append(other.getName())
        for row in block.getRows():
            rect = row.getBBox()
            if rect.xMin() < keepout[2] and keepout[0] < rect.xMax() and rect.yMin() < keepout[3] \
                    and keepout[1] < rect.yMax():
                rows_inside += 1
    checks.result("macro halos", not intruders and rows_inside == 0,
                  f"{len(intruders)} cells and {rows_inside} rows within {um(halo):g} um of a macro"
                  + (f" ({', '.join(intruders[:3])} ...)" if intruders else ""))

    # Pins: sides and order
    placed = set()

    def check_edge(label, groups, y_wanted):
        sequence = []
        for group in groups:
            for bus in group:
                bits = bus_bits(block, bus)
                if not bits:
                    checks.result(label, False, f"no port {bus}")
                    return
                sequence.extend(bits)
        faults = []
        positions = []
        for term in sequence:
            box = pin_box(term)
            placed.add(term.getName())
            if box is None:
                faults.append(f"{term.getName()} has no single pin shape")
                continue
            layer = box.getTechLayer()
            on_edge = box.yMin() == y_wanted if y_wanted == die.yMin() else box.yMax() == y_wanted
            if not on_edge or layer.getDirection() != "VERTICAL":
                faults.append(f"{term.getName()} on {layer.getName()} at y {um(box.yMin()):.3f}")
            positions.append(((box.xMin() + box.xMax()) / 2, term.getName()))
        order = [name for _, name in positions]
        if order != [name for _, name in sorted(positions)]:
            first = next(index for index, (a, b) in enumerate(zip(order, [n for _, n in sorted(positions)])) if a != b)
            faults.append(f"out of order from {order[first]}")
        checks.result(label, not faults, "; ".join(faults[:3]) or f"{len(sequence)} pins in order")

    check_edge("south pins", SOUTH_GROUPS, die.yMin())
    check_edge("north pins", NORTH_GROUPS, die.yMax())
    unplanned = [term.getName() for term in block.getBTerms()
                 if term.getName() not in placed and term.getSigType() not in ("POWER", "GROUND")]
    checks.result("every pin planned", not unplanned, ", ".join(unplanned[:5]) or "no other signal pins")

    # Routing layers M1 to M7
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    above = routing[routing.index(TOP_LAYER) + 1:] if TOP_LAYER in routing else routing
    shapes_above = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                else:
                    layers = [box.getTechLayer()]
                shapes_above += sum(1 for layer in layers if layer and layer.getName() in above)
    for term in block.getBTerms():
        for pin in term.getBPins():
            shapes_above += sum(1 for box in pin.getBoxes() if box.getTechLayer().getName() in above)
    flow_top = settings.get("MAX_ROUTING_LAYER")
    checks.result("routing layers", not above and shapes_above == 0 and flow_top == TOP_LAYER,
                  f"layers {routing[0]} to {routing[-1]}, {shapes_above} shapes above {TOP_LAYER}, "
                  f"flow's top layer {flow_top}")

    # Flavours
    standard = [inst for inst in block.getInsts()
                if not inst.getMaster().isBlock()
                and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")]
    slvt = sum(1 for inst in standard if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    other = [inst.getMaster().getName() for inst in standard
             if not re.search(r"_ASAP7_75t_(L|SL)$", inst.getMaster().getName())]
    share = 100.0 * slvt / len(standard) if standard else float("nan")
    checks.result("SLVT share", share <= SLVT_MAX_PCT and not other,
                  f"{slvt} of {len(standard)} cells, {share:.1f} % (limit {SLVT_MAX_PCT:g} %)"
                  + (f", other flavours: {other[0]}" if other else ""))

    # Scan: every flop a scan flop with SE on scan_en, the reset synchronizers aside
    scan_enable = block.findBTerm("scan_en").getNet()
    from_scan_enable = {}

    def driven_by_scan_enable(net):
        """Through repair buffers back to the scan_en port."""
        seen = []
        while net is not None and net != scan_enable and net.getId() not in from_scan_enable:
            seen.append(net.getId())
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                net = None
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        answer = net is not None and (net == scan_enable or from_scan_enable[net.getId()])
        for identifier in seen:
            from_scan_enable[identifier] = answer
        return answer

    plain = []
    synchronizers = []
    scan_flops = 0
    bad_enable = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"(DFF|DHL|DLL)", name):
            (synchronizers if inst.getName().startswith(RESET_SYNCHRONIZERS) and name.startswith("DFFASRHQN")
             else plain).append(inst.getName())
        elif name.startswith("SDF"):
            scan_flops += 1
            enable = inst.findITerm("SE").getNet()
            source = inst.findITerm("SI").getNet()
            if not driven_by_scan_enable(enable) or source is None:
                bad_enable.append(inst.getName())
    checks.result("scan flops", not plain and not bad_enable and len(synchronizers) == 4 and scan_flops > 0,
                  f"{scan_flops} scan flops, {len(synchronizers)} reset-synchronizer flops, "
                  f"{len(plain)} other flops, {len(bad_enable)} with SE or SI loose"
                  + (f" ({(plain + bad_enable)[0]} ...)" if plain or bad_enable else ""))

    # Scan chains, once stitched: each from scan_in[k] through buffers and hold delay cells to scan_out[k], within
    # one clock, over every scan flop exactly once, and not ending on a synchronizer's first
    # stage. Before stitching every SI must still be tied low.
    def scan_loads(net):
        found = [term for term in net.getBTerms() if term.getName().startswith("scan_out")]
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(term)
            elif inst.getMaster().getName().startswith(("BUF", "HB")) and inst.findITerm("Y").getNet() is not None:
                found.extend(scan_loads(inst.findITerm("Y").getNet()))
        return found

    def clock_port(net):
        while net is not None:
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1:
                return None
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            pin = "CLK" if master.startswith("ICG") else "A" if master.startswith(("BUF", "HB")) else None
            if pin is None:
                return None
            net = inst.findITerm(pin).getNet()
        return None

    scan_inputs = sorted((int(re.match(r"scan_in\[(\d+)\]$", term.getName()).group(1)), term)
                         for term in block.getBTerms() if re.match(r"scan_in\[\d+\]$", term.getName()))
    stitched = any(term.getNet() is not None and term.getNet().getITerms() for _, term in scan_inputs)
    scan_insts = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not stitched:
        untied = [inst.getName() for inst in scan_insts
                  if inst.findITerm("SI").getNet() is None
                  or not all(term.getInst().getMaster().getName().startswith("TIELO")
                             for term in inst.findITerm("SI").getNet().getITerms() if term.isOutputSignal())]
        checks.result("scan chains", not untied and bool(scan_insts),
                      f"not stitched in this database, {len(scan_insts) - len(untied)} of {len(scan_insts)} SI tied low"
                      + (f" ({untied[0]} ...)" if untied else ""))
    else:
        first_stage = settings.get("SCAN_SYNC_FIRST", "")
        faults = []
        on_chain = set()
        lengths = {}
        for index, port in scan_inputs:
            net = port.getNet()
            previous = port.getName()
            domains = set()
            length = 0
            last = None
            while True:
                loads = scan_loads(net) if net is not None else []
                if len(loads) != 1:
                    faults.append(f"chain {index} has {len(loads)} scan loads after {previous}")
                    break
                successor = loads[0]
                if isinstance(successor, odb.dbBTerm):
                    if successor.getName() != f"scan_out[{index}]":
                        faults.append(f"chain {index} ends on {successor.getName()}")
                    break
                inst = successor.getInst()
                if inst.getId() in on_chain:
                    faults.append(f"chain {index} reaches {inst.getName()} twice")
                    break
                on_chain.add(inst.getId())
                domains.add(clock_port(inst.findITerm("CLK").getNet()))
                length += 1
                last = inst
                previous = inst.getName()
                net = inst.findITerm("QN").getNet()
            if len(domains) != 1 or None in domains:
                faults.append(f"chain {index} clocked from {sorted(str(domain) for domain in domains)}")
            if last is not None and first_stage and fnmatch.fnmatchcase(last.getName(), first_stage):
                faults.append(f"chain {index} ends on {last.getName()}")
            lengths.setdefault(min(domains, key=str) if domains else None, []).append(length)
        off_chain = [inst.getName() for inst in scan_insts if inst.getId() not in on_chain]
        if off_chain:
            faults.append(f"{len(off_chain)} scan flops on no chain ({off_chain[0]} ...)")
        if not first_stage:
            faults.append("SCAN_SYNC_FIRST is not set")
        for domain, counts in lengths.items():
            if max(counts) - min(counts) > 1:
                faults.append(f"{domain} chains of {min(counts)} to {max(counts)} flops")
        summary = ", ".join(f"{len(counts)} on {domain} of {min(counts)} to {max(counts)} flops"
                            for domain, counts in lengths.items())
        checks.result("scan chains", not faults and bool(scan_inputs),
                      "; ".join(faults[:3]) or f"{summary}, {len(on_chain)} scan flops each on one chain")

    # Power grid share of the M6 and M7 tracks
    for layer_name in ("M6", "M7"):
        layer = tech.findLayer(layer_name)
        track_grid = block.findTrackGrid(layer)
        vertical = layer.getDirection() == "VERTICAL"
        if track_grid is None:
            checks.result(f"{layer_name} grid share", False, "no tracks")
            continue
        tracks = track_grid.getGridX() if vertical else track_grid.getGridY()
        low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
        straps = []
        for net_name in ("VDD", "VSS"):
            net = block.findNet(net_name)
            for swire in net.getSWires() if net else []:
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != layer_name:
                        continue
                    across, along = (box.getDX(), box.getDY()) if vertical else (box.getDY(), box.getDX())
                    if along < 10 * across:
                        continue
                    keepout = layer.getSpacing(across) + layer.getWidth() / 2
                    lower = (box.xMin() if vertical else box.yMin()) - keepout
                    upper = (box.xMax() if vertical else box.yMax()) + keepout
                    straps.append((lower, upper))
        inside = [track for track in tracks if low <= track <= high]
        taken = sum(1 for track in inside if any(lower < track < upper for lower, upper in straps))
        share = taken / len(inside) if inside else math.nan
        checks.result(f"{layer_name} grid share", bool(straps) and share <= TRACK_SHARE_MAX,
                      f"{taken} of {len(inside)} tracks, {100 * share:.1f} % (limit {100 * TRACK_SHARE_MAX:g} %)")

    text = "\n".join(checks.lines) + "\n"
    text += f"{'FAILED' if checks.failed else 'PASSED'}: {checks.failed} of {len(checks.lines)} checks failed\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"# {args.placed}\n" + text)
    sys.exit(1 if checks.failed else 0)


main()

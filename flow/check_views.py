#!/usr/bin/env python3
"""Check the hand-off views of lart against the pin plan and the final database."""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time

# A setup or hold arc is the flow's own number printed to 0.00001 ps, so anything over
# rounding is a fault. A clock-to-output table follows the driver's load curve and
# leaves out the resistance of the port net, so the parent's load reads early by that
# resistance times the load. 5 ps at the SDC's 6 fF passes a net from a driver near its
# pin; a longer one needs a buffer at the pin before the model can stand for it.
CHECK_TOLERANCE_PS = 0.5
OUTPUT_TOLERANCE_PS = 5.0
SESSION_TIMEOUT_S = 1800
EDGES = ("south", "north", "west", "east")
RESET_CLOCKS = {"rst_n": "clk", "presetn": "pclk"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self, name, stream=None):
        self.name = name
        self.lines = []
        self.failures = []
        self.stream = stream

    def item(self, passed, text):
        line = f"{'PASS' if passed else 'FAIL'}  {self.name}: {text}"
        self.lines.append(line)
        if not passed:
            self.failures.append(line)
        if self.stream:
            print(line, file=self.stream, flush=True)

    def detail(self, text):
        line = f"      {text}"
        self.lines.append(line)
        if self.failures:
            self.failures[-1] += f" | {text}"
        if self.stream:
            print(line, file=self.stream, flush=True)

    def note(self, text):
        line = f"note  {self.name}: {text}"
        self.lines.append(line)
        if self.stream:
            print(line, file=self.stream, flush=True)


# LEF reading

def lef_tokens(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    tokens = []
    for line in open(path):
        tokens.extend(line.split("#", 1)[0].split())
    return tokens


def read_lef(path):
    """Macro, size, pins with their rectangles, and obstructions of an abstract LEF."""
    tokens = lef_tokens(path)
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(tokens):
            raise CheckError(f"{path}: ends inside a statement")
        words = tokens[position:position + count]
        position += count
        return words if count > 1 else words[0]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def rectangles():
        found = []
        layer = None
        while True:
            word = take()
            if word == "END":
                return found
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                values = statement()
                if layer is None or len(values) != 4:
                    raise CheckError(f"{path}: RECT without a layer or with {len(values)} numbers")
                found.append((layer, *map(float, values)))
            else:
                raise CheckError(f"{path}: unexpected {word} among pin or obstruction shapes")

    macro = None
    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while take() != "END":
                pass
            take()
        elif word == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one MACRO")
            macro = {"name": take(), "pins": {}, "obstructions": [], "size": None}
            while True:
                word = take()
                if word == "END":
                    if take() != macro["name"]:
                        raise CheckError(f"{path}: MACRO {macro['name']} ends under another name")
                    break
                if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    statement()
                elif word == "SIZE":
                    values = statement()
                    if len(values) != 3 or values[1] != "BY":
                        raise CheckError(f"{path}: unreadable SIZE")
                    macro["size"] = (float(values[0]), float(values[2]))
                elif word == "PIN":
                    name = take()
                    pin = {"direction": None, "use": None, "rects": []}
                    while True:
                        word = take()
                        if word == "END":
                            if take() != name:
                                raise CheckError(f"{path}: PIN {name} ends under another name")
                            break
                        if word == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif word == "USE":
                            pin["use"] = statement()[0]
                        elif word == "SHAPE" or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            pin["rects"].extend(rectangles())
                        else:
                            raise CheckError(f"{path}: unexpected {word} in PIN {name}")
                    if name in macro["pins"]:
                        raise CheckError(f"{path}: PIN {name} appears twice")
                    macro["pins"][name] = pin
                elif word == "OBS":
                    macro["obstructions"].extend(rectangles())
                else:
                    raise CheckError(f"{path}: unexpected {word} in MACRO {macro['name']}")
        elif word == "END":
            if take() != "LIBRARY":
                raise CheckError(f"{path}: unexpected END outside a MACRO")
        else:
            raise CheckError(f"{path}: unexpected {word}")
    if macro is None or macro["size"] is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return macro


# Pin plan from the floorplan script

def tcl_list(text):
    """Words and braced sublists of a Tcl list, as nested Python lists."""
    items = []
    stack = [items]
    word = ""
    for char in text:
        if char == "{":
            stack.append([])
        elif char == "}":
            if word:
                stack[-1].append(word)
                word = ""
            inner = stack.pop()
            if not stack:
                raise CheckError("unbalanced braces in the pin plan")
            stack[-1].append(inner)
        elif char.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += char
    if word:
        stack[-1].append(word)
    if len(stack) != 1:
        raise CheckError("unbalanced braces in the pin plan")
    return items


def braced(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise CheckError("unbalanced braces in the pin plan")


def read_plan(path):
    """Edge and groups of each place_pin_groups call, in the order of the script."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read()).replace("\\\n", " ")
    variables = {}
    for found in re.finditer(r"\bset\s+(\w+)\s+\{", text):
        body, _ = braced(text, found.end() - 1)
        variables[found.group(1)] = body
    calls = []
    for found in re.finditer(r"\bplace_pin_groups\s+", text):
        if text[:found.start()].rstrip().endswith("proc"):
            continue
        rest = found.end()
        if text[rest] == "$":
            name = re.match(r"\$(\w+)", text[rest:]).group(1)
            if name not in variables:
                raise CheckError(f"{path}: place_pin_groups takes ${name}, which is not set as a braced list")
            body = variables[name]
            rest += len(name) + 1
        elif text[rest] == "{":
            body, rest = braced(text, rest)
        else:
            raise CheckError(f"{path}: unreadable place_pin_groups call")
        edge = text[rest:].split()[0]
        if edge not in EDGES:
            raise CheckError(f"{path}: place_pin_groups on unknown edge {edge}")
        groups = tcl_list(body)
        if not groups or not all(isinstance(group, list) and group for group in groups):
            raise CheckError(f"{path}: a place_pin_groups call has an empty or unbraced group")
        calls.append((edge, groups))
    if not calls:
        raise CheckError(f"{path}: no place_pin_groups call")
    return calls


def bus_bits(bus, names):
    """The pins of a port, most significant bit first, as the floorplan orders them."""
    bits = []
    for name in names:
        if name == bus:
            bits.append((0, name))
        else:
            found = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
            if found:
                bits.append((int(found.group(1)), name))
    return [name for _, name in sorted(bits, reverse=True)]


# LEF and pin order against the plan

def close(first, second):
    """Equal to the nanometre of the LEF and the pin list."""
    return abs(first - second) <= 0.001


def pin_edge(rect, size):
    _, x1, y1, x2, y2 = rect
    width, height = size
    if close(y1, 0):
        return "south", (x1 + x2) / 2
    if close(y2, height):
        return "north", (x1 + x2) / 2
    if close(x1, 0):
        return "west", (y1 + y2) / 2
    if close(x2, width):
        return "east", (y1 + y2) / 2
    return None, None


def check_lef(report, lef_path, plan, args):
    macro = read_lef(lef_path)
    report.item(macro["name"] == args.design, f"macro {macro['name']}")
    width, height = macro["size"]
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Planned order along each edge
    expected = {edge: [] for edge in EDGES}
    planned = set()
    for edge, groups in plan:
        for group in groups:
            for bus in group:
                bits = bus_bits(bus, signals)
                if not bits:
                    report.item(False, f"the plan names {bus}, which has no pin")
                for name in bits:
                    if name in planned:
                        report.item(False, f"{name} is placed twice in the plan")
                    planned.add(name)
                    expected[edge].append(name)
    unplanned = sorted(set(signals) - planned)
    report.item(not unplanned, f"every signal pin is in the plan ({len(signals)} pins)"
                + (f"; not in it: {' '.join(unplanned[:8])}" if unplanned else ""))

    # Layer and edge of each pin
    actual = {edge: [] for edge in EDGES}
    wrong = []
    for name, pin in sorted(signals.items()):
        if len(pin["rects"]) != 1:
            wrong.append(f"{name} has {len(pin['rects'])} shapes")
            continue
        rect = pin["rects"][0]
        if rect[0] != args.pin_layer:
            wrong.append(f"{name} is on {rect[0]}")
        edge, along = pin_edge(rect, macro["size"])
        if edge is None:
            wrong.append(f"{name} does not touch the outline")
            continue
        actual[edge].append((along, name))
    report.item(not wrong, f"each signal pin is one {args.pin_layer} shape on the outline"
                + (f"; {'; '.join(wrong[:8])}" if wrong else ""))

    for edge in EDGES:
        found = [name for _, name in sorted(actual[edge])]
        want = expected[edge]
        if found == want:
            report.item(True, f"{edge} edge: {len(found)} pins in the planned order")
            continue
        moved = [f"{name} on the {edge} edge, planned elsewhere" for name in found if name not in want]
        moved += [f"{name} planned on the {edge} edge, found elsewhere" for name in want if name not in found]
        if not moved:
            moved = [f"place {index + 1} holds {have} where the plan has {need}"
                     for index, (have, need) in enumerate(zip(found, want)) if have != need]
        report.item(False, f"{edge} edge out of plan: {'; '.join(moved[:6])}")

    # Supplies on the top layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            report.item(False, f"supply pin {name} is missing")
            continue
        layers = sorted({rect[0] for rect in pin["rects"]})
        report.item(pin["use"] == use and layers == [args.top_layer],
                    f"supply pin {name}: USE {pin['use']}, {len(pin['rects'])} shapes on {' '.join(layers) or 'no layer'}")

    # Obstructions close the outline on every routing layer, and nothing lies above it
    metals = [f"M{number}" for number in range(1, int(args.top_layer[1:]) + 1)]
    covered = {layer for layer, x1, y1, x2, y2 in macro["obstructions"]
               if x1 <= 0.0005 and y1 <= 0.0005 and x2 >= width - 0.0005 and y2 >= height - 0.0005}
    open_layers = [layer for layer in metals if layer not in covered]
    report.item(not open_layers, f"obstructions cover the {width:.3f} x {height:.3f} um outline on "
                f"{metals[0]} to {metals[-1]}" + (f"; open on {' '.join(open_layers)}" if open_layers else ""))
    used = {rect[0] for pin in pins.values() for rect in pin["rects"]}
    used |= {rect[0] for rect in macro["obstructions"]}
    above = sorted(layer for layer in used if re.fullmatch(r"[MV]\d+|Pad", layer) and
                   (layer == "Pad" or int(layer[1:]) > int(args.top_layer[1:]) - (layer[0] == "V")))
    report.item(not above, f"no shape above {args.top_layer}" + (f"; found {' '.join(above)}" if above else ""))
    return macro


def check_reference_pins(report, macro, reference_path):
    """Size and pins equal to another grade's LEF, so that either drops into the same place."""
    reference = read_lef(reference_path)
    report.item(macro["size"] == reference["size"],
                f"size {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, the reference's "
                f"{reference['size'][0]:.3f} x {reference['size'][1]:.3f} um")
    differ = []
    for name in sorted(set(macro["pins"]) | set(reference["pins"])):
        mine, theirs = macro["pins"].get(name), reference["pins"].get(name)
        if mine is None or theirs is None:
            differ.append(f"{name} only in {'the reference' if mine is None else 'these views'}")
        elif sorted(mine["rects"]) != sorted(theirs["rects"]) or mine["direction"] != theirs["direction"] \
                or mine["use"] != theirs["use"]:
            differ.append(f"{name} differs from the reference")
    report.item(not differ, f"every pin equals the reference's ({len(reference['pins'])} pins in {reference_path})"
                + (f"; {'; '.join(differ[:6])}" if differ else ""))


def check_pin_order(report, csv_path, macro):
    if not os.path.isfile(csv_path):
        raise CheckError(f"{csv_path} is missing")
    with open(csv_path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    wanted = {"edge", "index", "port", "direction", "layer", "x_um", "y_um"}
    if not rows or set(rows[0]) != wanted:
        raise CheckError(f"{csv_path}: columns are not {', '.join(sorted(wanted))}")
    problems = []
    seen = {}
    for row in rows:
        pin = macro["pins"].get(row["port"])
        if pin is None:
            problems.append(f"{row['port']} is not in the LEF")
            continue
        if row["direction"] != (pin["direction"] or "").lower():
            problems.append(f"{row['port']} is {row['direction']} in the list, {pin['direction']} in the LEF")
        x, y = float(row["x_um"]), float(row["y_um"])
        match = [rect for rect in pin["rects"] if rect[0] == row["layer"]
                 and close((rect[1] + rect[3]) / 2, x) and close((rect[2] + rect[4]) / 2, y)]
        if not match:
            problems.append(f"{row['port']} at {x:.3f} {y:.3f} on {row['layer']} has no LEF shape there")
            continue
        if row["edge"] != "area":
            edge, along = pin_edge(match[0], macro["size"])
            if edge != row["edge"]:
                problems.append(f"{row['port']} is on the {edge} edge in the LEF, {row['edge']} in the list")
            seen.setdefault(row["edge"], []).append((int(row["index"]), along, row["port"]))
        else:
            seen.setdefault("area", []).append((int(row["index"]), x, row["port"]))
    for edge, entries in seen.items():
        by_index = [name for _, _, name in sorted(entries)]
        by_place = [name for _, _, name in sorted(entries, key=lambda entry: entry[1])]
        indexes = sorted(index for index, _, _ in entries)
        if by_index != by_place or indexes != list(range(1, len(entries) + 1)):
            problems.append(f"the {edge} rows are not numbered in order along the edge")
    listed = {row["port"] for row in rows}
    missing = sorted(set(macro["pins"]) - listed)
    if missing:
        problems.append(f"LEF pins missing from the list: {' '.join(missing[:8])}")
    shapes = sum(len(pin["rects"]) for pin in macro["pins"].values())
    if len(rows) != shapes:
        problems.append(f"{len(rows)} rows for {shapes} LEF pin shapes")
    report.item(not problems, f"pin order list agrees with the LEF ({len(rows)} rows)"
                + (f"; {'; '.join(problems[:6])}" if problems else ""))


# Timing of the ports, flat and through the model

def run_session(label, env_extra, table, work):
    command = ["openroad", "-no_init", "-exit", "flow/check_views.tcl"]
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    env = dict(os.environ, **env_extra)
    log = os.path.join(work, f"{label}.log")
    if os.path.exists(table):
        os.remove(table)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: no result after {SESSION_TIMEOUT_S} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(table):
        tail = open(log, errors="replace").read().splitlines()[-6:]
        raise CheckError(f"{label}: OpenROAD failed (exit {result.returncode}), see {log}: " + " | ".join(tail))
    return read_table(table), time.time() - start


def read_table(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("input", "output"):
            raise CheckError(f"{path} line {number} is unreadable: {line.strip()}")
        try:
            values = [math.inf if field == "INF" else float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError(f"{path} line {number} is unreadable: {line.strip()}")
        ports[fields[0]] = (fields[1], values)
    if not ports:
        raise CheckError(f"{path} holds no port")
    return ports


def compare_timing(report, corner, block, model):
    """Slack of each port under the same constraints, flat and through the model:
    setup and hold of the inputs, late and early clock-to-output of the outputs."""
    names = sorted(set(block) | set(model))
    only = [name for name in names if (name in block) != (name in model)]
    report.item(not only, f"{corner}: the model and the block have the same {len(block)} data ports"
                + (f"; not in both: {' '.join(only[:8])}" if only else ""))
    labels = {"input": ("setup rise", "setup fall", "hold rise", "hold fall"),
              "output": ("clock-to-output late rise", "clock-to-output late fall",
                         "clock-to-output early rise", "clock-to-output early fall")}
    errors = []
    worst = {"input": 0.0, "output": 0.0}
    arcs = 0
    for name in names:
        if name not in block or name not in model:
            continue
        direction, flat = block[name]
        if model[name][0] != direction:
            errors.append(f"{name} is an {direction} in the block and an {model[name][0]} in the model")
            continue
        tolerance = CHECK_TOLERANCE_PS if direction == "input" else OUTPUT_TOLERANCE_PS
        for label, have, want in zip(labels[direction], model[name][1], flat):
            if math.isinf(have) and math.isinf(want):
                continue
            if math.isinf(have) or math.isinf(want):
                side = "the block" if math.isinf(have) else "the model"
                errors.append(f"{name} {label} only in {side}")
                continue
            arcs += 1
            difference = have - want
            worst[direction] = max(worst[direction], abs(difference))
            if abs(difference) > tolerance:
                errors.append(f"{name} {label}: model slack {have:.2f} ps, block {want:.2f} ps ({difference:+.2f})")
    report.item(not errors, f"{corner}: {arcs} port arcs of the model within {CHECK_TOLERANCE_PS} ps (setup, hold) "
                f"and {OUTPUT_TOLERANCE_PS} ps (clock-to-output) of the block; largest differences "
                f"{worst['input']:.2f} and {worst['output']:.2f} ps" + (f"; {len(errors)} beyond" if errors else ""))
    for error in errors[:40]:
        report.detail(error)
    if len(errors) > 40:
        report.detail(f"and {len(errors) - 40} more")


def check_early_copy(report, late_path, early_path):
    """The early Liberty is the model with each clock-to-output table moved down as a
    whole, and every other line the same."""
    late = open(late_path).read().splitlines()
    early = open(early_path).read().splitlines()
    problems = []
    if len(late) != len(early):
        problems.append(f"{len(early)} lines against {len(late)}")
    table = pin = ""
    moved = 0
    for number, (have, want) in enumerate(zip(early, late), 1):
        found = re.match(r'\s*pin\("(.*)"\)', want)
        pin = found.group(1) if found else pin
        found = re.match(r"\s*(\w+)\([^)]*\) \{", want)
        table = found.group(1) if found else table
        if have == want or number == 1 or re.match(r"\s*library \(", want):
            continue
        numbers = [re.fullmatch(r'\s*values\("([^"]*)"\);', line) for line in (have, want)]
        if table not in ("cell_rise", "cell_fall") or not all(numbers):
            problems.append(f"line {number} ({pin} {table}) differs")
            continue
        shifts = [float(b) - float(a) for a, b in zip(numbers[0].group(1).split(","), numbers[1].group(1).split(","))]
        if min(shifts) < 0 or max(shifts) - min(shifts) > 0.0001:
            problems.append(f"line {number} ({pin} {table}) is not the late table moved down as a whole")
        moved += 1
    report.item(not problems, f"{os.path.basename(early_path)} is {os.path.basename(late_path)} with {moved} "
                f"clock-to-output tables moved down" + (f"; {'; '.join(problems[:6])}" if problems else ""))


def clock_periods(sdc):
    if not os.path.isfile(sdc):
        raise CheckError(f"{sdc} is missing")
    periods = {}
    for name, period in re.findall(r"(?m)^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", open(sdc).read()):
        try:
            periods[name] = float(period)
        except ValueError:
            raise CheckError(f"{sdc}: unreadable period {period} of clock {name}")
    return periods


def check_reset_arcs(report, path, periods):
    """Each reset input has a setup arc on its rising edge against its own clock, within
    one period of that clock."""
    text = open(path).read()
    if not re.search(r'(?m)^\s*time_unit\s*:\s*"1ps";', text):
        raise CheckError(f"{path}: time unit is not 1ps")
    name = os.path.basename(path)
    for port, clock in RESET_CLOCKS.items():
        if clock not in periods:
            raise CheckError(f"the SDC creates no clock {clock}")
        period = periods[clock]
        offset, groups = pin_timing(text, port)
        if offset is None:
            report.item(False, f"{name}: {port} is not a pin of the model")
            continue
        arcs = [group.group(0) for group in groups if f'related_pin : "{clock}";' in group.group(0)
                and "timing_type : setup_rising;" in group.group(0)]
        if len(arcs) != 1:
            report.item(False, f"{name}: {port} has {len(arcs) or 'no'} setup arc{'s' if arcs else ''} against {clock}")
            continue
        rise = re.search(r'rise_constraint\(scalar\) \{\s*values\("([^"]*)"\);', arcs[0])
        if not rise:
            report.item(False, f"{name}: {port} setup arc against {clock} has no scalar rise constraint")
            continue
        value = float(rise.group(1))
        inside = -period < value < period
        report.item(inside, f"{name}: {port} setup arc against {clock} on its rising edge, {value:.2f} ps, "
                    f"{'within' if inside else 'outside'} one {period:g} ps period")


def write_wrapper(macro, path, top):
    """A wrapper whose ports pass straight to one instance of the block."""
    buses = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "indexes": []})
        if entry["direction"] != pin["direction"]:
            raise CheckError(f"{base} mixes directions in the LEF")
        if index is not None:
            entry["indexes"].append(index)
    declarations = []
    connections = []
    for base, entry in sorted(buses.items()):
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(entry["direction"])
        if kind is None:
            raise CheckError(f"{base} has direction {entry['direction']}")
        indexes = entry["indexes"]
        width = f" [{max(indexes)}:{min(indexes)}]" if indexes else ""
        declarations.append(f"  {kind}{width} {base};")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as handle:
        handle.write(f"// Wrapper of {macro['name']} for the view check, written by flow/check_views.py\n")
        handle.write(f"module {top} ({', '.join(sorted(buses))});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(f"  {macro['name']} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def model_side(args, work, corner, label, lef, liberty, early, wrapper):
    table = os.path.join(work, f"{label}.txt")
    env = {"CHECK_SIDE": "model", "CHECK_CORNER": corner, "CHECK_LEF": lef, "CHECK_LIBERTY": liberty,
           "CHECK_EARLY": early, "CHECK_WRAPPER": wrapper, "CHECK_TOP": f"{args.design}_wrapper", "CHECK_SDC": args.sdc,
           "CHECK_TABLE": table}
    return run_session(label, env, table, work)


# Negative cases

def read_case(path):
    case = {"name": os.path.splitext(os.path.basename(path))[0], "edits": [], "expect": None,
            "part": None, "corner": None, "library": "late"}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword, values = words[0], words[1:]
        if keyword == "part" and values and values[0] in ("lef", "pins", "timing", "copy", "platform"):
            case["part"] = values[0]
        elif keyword == "corner" and len(values) == 1:
            case["corner"] = values[0]
        elif keyword == "library" and values in (["late"], ["early"], ["both"]):
            case["library"] = values[0]
        elif keyword == "expect" and values:
            case["expect"] = " ".join(values)
        elif keyword in ("swap", "swap-rows", "layer", "move-pin", "drop-pin", "drop-obstruction", "shift", "drop-arc", "kit",
                         "replace"):
            case["edits"].append((keyword, values))
        else:
            raise CheckError(f"{path} line {number} is unreadable: {line.strip()}")
    if case["part"] is None or case["expect"] is None or not case["edits"]:
        raise CheckError(f"{path} needs a part, an edit and an expect line")
    return case


def pin_blocks(text, name):
    found = re.search(r"(?ms)^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text)
    if not found:
        raise CheckError(f"negative case: PIN {name} is not in the LEF")
    return found


def edit_lef(text, keyword, values):
    if keyword == "swap" and len(values) == 2:
        first, second = (pin_blocks(text, name) for name in values)
        ports = [re.search(r"(?ms)^    PORT\n.*?^    END\n", block.group(0)).group(0) for block in (first, second)]
        blocks = [first.group(0).replace(ports[0], ports[1]), second.group(0).replace(ports[1], ports[0])]
        for block, new in sorted(zip((first, second), blocks), key=lambda pair: -pair[0].start()):
            text = text[:block.start()] + new + text[block.end():]
        return text
    if keyword == "layer" and len(values) == 2:
        block = pin_blocks(text, values[0])
        new = re.sub(r"LAYER \S+ ;", f"LAYER {values[1]} ;", block.group(0))
        return text[:block.start()] + new + text[block.end():]
    if keyword == "move-pin" and len(values) == 2:
        block = pin_blocks(text, values[0])
        step = float(values[1])

        def moved(found):
            x1, y1, x2, y2 = map(float, found.group(1).split())
            return f"RECT {x1 + step:.4f} {y1:.4f} {x2 + step:.4f} {y2:.4f} ;"
        new = re.sub(r"RECT ([-0-9. ]+) ;", moved, block.group(0))
        return text[:block.start()] + new + text[block.end():]
    if keyword == "drop-pin" and len(values) == 1:
        block = pin_blocks(text, values[0])
        return text[:block.start()] + text[block.end():]
    if keyword == "drop-obstruction" and len(values) == 1:
        new, count = re.subn(r"(?m)^    LAYER " + re.escape(values[0]) + r" ;\n(     RECT .*\n)+", "", text)
        if not count:
            raise CheckError(f"negative case: no obstruction on {values[0]}")
        return new
    raise CheckError(f"negative case: {keyword} {' '.join(values)} does not apply to a LEF")


def edit_pin_list(lines, keyword, values):
    """swap-rows PORT PORT: exchange the names of two rows of the pin list."""
    if keyword != "swap-rows" or len(values) != 2:
        raise CheckError(f"negative case: {keyword} {' '.join(values)} does not apply to the pin list")
    rows = [index for index, line in enumerate(lines) if line.split(",")[2:3] in ([values[0]], [values[1]])]
    if len(rows) != 2:
        raise CheckError(f"negative case: {' and '.join(values)} are not two rows of the pin list")
    first, second = (lines[index].split(",") for index in rows)
    first[2], second[2] = second[2], first[2]
    lines[rows[0]], lines[rows[1]] = ",".join(first), ",".join(second)
    return lines


def pin_timing(text, port):
    """Where the body of a pin of the model begins, and its timing groups from there."""
    pin = re.search(r'(?m)^    pin\("' + re.escape(port) + r'"\) \{\n', text)
    if not pin:
        return None, []
    end = text.index("\n    }\n", pin.end())
    body = text[pin.end():end + 1]
    return pin.end(), list(re.finditer(r"(?s)      timing\(\) \{\n.*?\n      \}\n", body))


def edit_liberty(text, keyword, values):
    """shift PORT TIMING_TYPE PS: add PS to every value of that timing group of the pin.
    drop-arc PORT TIMING_TYPE: leave that timing group out."""
    if not (keyword == "shift" and len(values) == 3 or keyword == "drop-arc" and len(values) == 2):
        raise CheckError(f"negative case: {keyword} {' '.join(values)} does not apply to a Liberty")
    port, timing_type = values[0], values[1]
    offset, groups = pin_timing(text, port)
    if offset is None:
        raise CheckError(f"negative case: pin {port} is not in the Liberty")
    chosen = [group for group in groups if f"timing_type : {timing_type};" in group.group(0)]
    if len(chosen) != 1:
        raise CheckError(f"negative case: pin {port} has {len(chosen)} {timing_type} groups")
    group = chosen[0].group(0)
    start = offset + chosen[0].start()
    if keyword == "drop-arc":
        return text[:start] + text[start + len(group):]
    delta = float(values[2])

    def shifted(found):
        if found.group(2) not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            return found.group(0)
        numbers = ",".join(f"{float(value) + delta:.5f}" for value in found.group(3).split(","))
        return f"{found.group(1)}{numbers}{found.group(4)}"

    new = re.sub(r'(?s)((\w+)\(\w+\) \{.*?values\(")([^"]*)("\))', shifted, group)
    if new == group:
        raise CheckError(f"negative case: nothing to shift in {port} {timing_type}")
    return text[:start] + new + text[start + len(group):]


def platform_kit(case, folder):
    """The kit a platform case names: a path, or the installed kit with files replaced."""
    kits = [values for keyword, values in case["edits"] if keyword == "kit"]
    if len(kits) != 1 or len(kits[0]) != 1:
        raise CheckError(f"{case['name']}: a platform case names one kit")
    if kits[0][0] != "installed":
        return kits[0][0]
    installed = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    listed = subprocess.run([sys.executable, "flow/setup_platform.py", "--list-inputs"],
                            capture_output=True, text=True, timeout=60)
    if listed.returncode != 0 or not listed.stdout.split():
        raise CheckError(f"setup_platform.py --list-inputs failed: {listed.stderr.strip()}")
    kit = os.path.join(folder, "kit")
    for path in listed.stdout.split():
        target = os.path.join(kit, os.path.relpath(path, installed))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        os.symlink(path, target)
    for keyword, values in case["edits"]:
        if keyword == "replace":
            if len(values) != 2 or not os.path.isfile(values[1]):
                raise CheckError(f"{case['name']}: replace needs a kit file and an existing replacement")
            target = os.path.join(kit, values[0])
            if not os.path.lexists(target):
                raise CheckError(f"{case['name']}: {values[0]} is not a file the platform copy reads")
            os.remove(target)
            shutil.copyfile(values[1], target)
    return kit


def run_case(trial, case, folder, args, blocks):
    """Apply a negative case's edits to a copy of its view and run that view's part."""
    views, design = args.views, args.design
    if case["part"] == "lef":
        text = open(os.path.join(views, f"{design}.lef")).read()
        for keyword, values in case["edits"]:
            text = edit_lef(text, keyword, values)
        bad = os.path.join(folder, f"{design}.lef")
        open(bad, "w").write(text)
        macro = check_lef(trial, bad, read_plan(args.plan), args)
        if args.reference_lef:
            check_reference_pins(trial, macro, args.reference_lef)
    elif case["part"] == "pins":
        lines = open(os.path.join(views, f"{design}_pins.csv")).read().splitlines(keepends=True)
        for keyword, values in case["edits"]:
            lines = edit_pin_list(lines, keyword, values)
        bad = os.path.join(folder, f"{design}_pins.csv")
        open(bad, "w").writelines(lines)
        check_pin_order(trial, bad, read_lef(os.path.join(views, f"{design}.lef")))
    elif case["part"] in ("copy", "timing"):
        corner = case["corner"] or args.corners[0]
        libraries = {"late": os.path.join(views, f"{design}_{corner}.lib"),
                     "early": os.path.join(views, f"{design}_{corner}_early.lib")}
        edited = "early" if case["part"] == "copy" else case["library"]
        for side in ("late", "early") if edited == "both" else (edited,):
            text = open(libraries[side]).read()
            for keyword, values in case["edits"]:
                text = edit_liberty(text, keyword, values)
            libraries[side] = os.path.join(folder, os.path.basename(libraries[side]))
            open(libraries[side], "w").write(text)
            check_reset_arcs(trial, libraries[side], args.periods)
        if case["part"] == "copy":
            check_early_copy(trial, libraries["late"], libraries["early"])
            return
        if corner not in blocks:
            raise CheckError(f"no flat timing of corner {corner} to compare with")
        model, _ = model_side(args, folder, corner, "model", os.path.join(views, f"{design}.lef"),
                              libraries["late"], libraries["early"], os.path.join(args.work, f"{design}_wrapper.v"))
        compare_timing(trial, corner, blocks[corner], model)
    else:
        kit = platform_kit(case, folder)
        command = [sys.executable, "flow/setup_platform.py", "--kit", kit, "--out", os.path.join(folder, "platform")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        message = (result.stdout + result.stderr).strip().replace("\n", " | ")
        trial.item(result.returncode == 0, f"setup_platform.py exit {result.returncode}: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--database", required=True, help="final database the views were written from")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--design", default="lart")
    parser.add_argument("--plan", default="flow/floorplan.tcl", help="script whose place_pin_groups calls are the pin plan")
    parser.add_argument("--sdc", default="flow/lart_func.sdc")
    parser.add_argument("--pin-layer", default=os.environ.get("PIN_LAYER", "M5"))
    parser.add_argument("--top-layer", default="M7", help="top routing layer, which carries the supply pins")
    parser.add_argument("--cases", default="tests/cases/views", help="folder of negative cases (*.case)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference-lef", help="LEF whose size and pins these views must keep")
    args = parser.parse_args()
    args.sdc = os.path.abspath(args.sdc)

    for name in ("PLATFORM_DIR", "FLOW_DIR", "REPORTS_DIR", "THREADS", "VT_LIST"):
        if name not in os.environ:
            sys.exit(f"check_views: {name} is not set; run through make views")
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    views = args.views
    design = args.design
    report = Report("views", sys.stdout)
    reports = [report]
    blocks = {}
    args.periods = {}

    try:
        # Every view, with its first line saying where it came from
        headers = {f"{design}.lef": "#", f"{design}_pins.csv": "#", f"{design}.v": "//",
                   f"{design}_func.sdc": "#", f"{design}_shift.sdc": "#"}
        for corner in args.corners:
            headers[f"{design}_{corner}.lib"] = "/*"
            headers[f"{design}_{corner}_early.lib"] = "/*"
            headers[f"{design}_{corner}.spef"] = "//"
        for name, mark in sorted(headers.items()):
            path = os.path.join(views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                report.item(False, f"{name} is missing or empty")
                continue
            first = open(path, errors="replace").readline()
            report.item(first.startswith(mark) and args.database in first,
                        f"{name} begins with a comment naming {args.database}")
        gds = os.path.join(views, f"{design}.gds")
        report.item(os.path.isfile(gds) and os.path.getsize(gds) > 0, f"{design}.gds is present")

        # LEF and pin order
        plan = read_plan(args.plan)
        lef = os.path.join(views, f"{design}.lef")
        macro = check_lef(report, lef, plan, args)
        if args.reference_lef:
            check_reference_pins(report, macro, args.reference_lef)
        check_pin_order(report, os.path.join(views, f"{design}_pins.csv"), macro)

        # Timing of each corner
        args.periods = clock_periods(args.sdc)
        wrapper = os.path.join(args.work, f"{design}_wrapper.v")
        write_wrapper(macro, wrapper, f"{design}_wrapper")
        for corner in args.corners:
            spef = os.path.join(views, f"{design}_{corner}.spef")
            table = os.path.join(args.work, f"block_{corner}.txt")
            blocks[corner], seconds = run_session(
                f"block_{corner}", {"CHECK_SIDE": "block", "CHECK_CORNER": corner, "CHECK_DATABASE": args.database,
                                    "CHECK_SPEF": spef, "CHECK_SDC": args.sdc, "CHECK_TABLE": table},
                table, args.work)
            report.note(f"{corner}: flat timing of {args.database} with {spef} took {seconds:.0f} s")
            liberty = os.path.join(views, f"{design}_{corner}.lib")
            early = os.path.join(views, f"{design}_{corner}_early.lib")
            check_early_copy(report, liberty, early)
            for library in (liberty, early):
                check_reset_arcs(report, library, args.periods)
            model, seconds = model_side(args, args.work, corner, f"model_{corner}", lef, liberty, early, wrapper)
            report.note(f"{corner}: {liberty} and {early} around the wrapper took {seconds:.0f} s")
            compare_timing(report, corner, blocks[corner], model)
    except CheckError as error:
        report.item(False, f"could not run: {error}")

    # Negative cases: each must fail its part, for the reason it names
    cases = sorted(os.path.join(args.cases, name) for name in os.listdir(args.cases)
                   if name.endswith(".case")) if os.path.isdir(args.cases) else []
    outcome = Report("cases", sys.stdout)
    reports.append(outcome)
    outcome.item(bool(cases), f"{len(cases)} negative cases in {args.cases}")
    for path in cases:
        try:
            case = read_case(path)
            folder = os.path.join(args.work, case["name"])
            os.makedirs(folder)
            trial = Report(case["name"])
            run_case(trial, case, folder, args, blocks)
            failed = " | ".join(trial.failures)
            if case["expect"] in " | ".join(report.failures):
                raise CheckError(f"the views themselves already fail naming '{case['expect']}'")
            seen = case["expect"] in failed
            if not trial.failures:
                verdict = "passed"
            elif not seen:
                verdict = f"failed without naming '{case['expect']}': {failed[:300]}"
            else:
                verdict = f"fails as it should, naming '{case['expect']}'"
            outcome.item(bool(trial.failures) and seen, f"{case['name']} ({case['part']}) {verdict}")
        except (CheckError, OSError, subprocess.TimeoutExpired) as error:
            outcome.item(False, f"{os.path.basename(path)} could not run: {error}")

    failures = [line for item in reports for line in item.failures]
    with open(args.report, "w") as handle:
        handle.write(f"# View check of {views} against {args.database}, written by flow/check_views.py\n")
        for item in reports:
            handle.write("\n".join(item.lines) + "\n")
        handle.write(f"views check: {'FAIL' if failures else 'PASS'}, {len(failures)} failed\n")
    print(f"views check: {'FAIL' if failures else 'PASS'}, {len(failures)} failed; report in {args.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

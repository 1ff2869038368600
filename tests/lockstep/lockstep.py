#!/usr/bin/env python3
"""Lockstep build of lart: renamed copies of two designs and the wrapper that compares them."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Sources shared by both copies, never renamed
SHARED_MODULES = {"fakeram7_128x64", "ICGx1_ASAP7_75t_L"}
SHARED_PACKAGES = {"lart_sram_fault_pkg"}

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>'[sS]?[dDbBoOhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<escaped>\\\S+)
  | (?P<system>\$[A-Za-z0-9_$]+)
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>\s+|.)
""", re.S | re.X)

DECLARATION = re.compile(r"\b(module|macromodule|package|interface|program|class|primitive|checker|config)\s+"
                         r"(?:(?:automatic|static)\s+)?([A-Za-z_][A-Za-z0-9_$]*)")


class LockstepError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LockstepError(f"tokenizer lost characters at offset {position}")
        position = match.end()
        yield match.lastgroup, match.group()
    if position != len(text):
        raise LockstepError(f"tokenizer stopped at offset {position} of {len(text)}")


def code_only(text):
    """Text with comments and strings blanked, for the declaration scan."""
    return "".join(" " if kind in ("comment", "string") else value for kind, value in tokens(text))


def declared_names(text):
    return [(kind, name) for kind, name in DECLARATION.findall(code_only(text))]


def rename_text(text, names, prefix):
    out = []
    for kind, value in tokens(text):
        out.append(prefix + value if kind == "ident" and value in names else value)
    return "".join(out)


def unrename_text(text, names, prefix):
    prefixed = {prefix + name: name for name in names}
    return "".join(prefixed.get(value, value) if kind == "ident" else value for kind, value in tokens(text))


def rename_tree(source, target, prefix, files):
    """Rename every module and package of the copy, then check the result."""
    texts = {}
    for name in files:
        path = source / name
        if not path.is_file():
            raise LockstepError(f"{path} is missing")
        texts[name] = path.read_text()

    # Declarations and directives that two copies could not share
    names = set()
    for file, text in texts.items():
        for kind, value in tokens(text):
            if kind == "directive" and value not in ("`timescale", "`default_nettype"):
                raise LockstepError(f"{file}: directive {value} would be shared by both copies")
            if kind == "escaped":
                raise LockstepError(f"{file}: escaped identifier {value} is not handled")
            if kind == "ident" and value.startswith(prefix):
                raise LockstepError(f"{file}: identifier {value} already carries the prefix {prefix}")
            if kind == "ident" and value == "bind":
                raise LockstepError(f"{file}: bind statement would reach both copies")
        for kind, name in declared_names(text):
            if kind not in ("module", "package"):
                raise LockstepError(f"{file}: {kind} {name} is not handled")
            if name in SHARED_MODULES | SHARED_PACKAGES:
                raise LockstepError(f"{file}: declares the shared {kind} {name}")
            if name in names:
                raise LockstepError(f"{file}: {name} is declared twice")
            names.add(name)
    if "lart" not in names:
        raise LockstepError(f"{source}: no module lart")

    # Renamed copy, checked: the declarations all carry the prefix, no bare name is left,
    # and taking the prefix off again gives the original text
    target.mkdir(parents=True, exist_ok=True)
    counts = {}
    for file, text in texts.items():
        renamed = rename_text(text, names, prefix)
        if unrename_text(renamed, names, prefix) != text:
            raise LockstepError(f"{file}: renaming does not reverse to the original")
        for kind, name in declared_names(renamed):
            if not name.startswith(prefix) or name[len(prefix):] not in names:
                raise LockstepError(f"{file}: {kind} {name} kept its name")
        left = [value for kind, value in tokens(renamed) if kind == "ident" and value in names]
        if left:
            raise LockstepError(f"{file}: {left[0]} kept its name")
        counts[file] = sum(1 for kind, value in tokens(renamed)
                           if kind == "ident" and value.startswith(prefix) and value[len(prefix):] in names)
        (target / file).write_text(renamed)
    return sorted(names), counts


# Ports of the top module
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|bit)?\s*((?:\[[^\]]+\]\s*)*)([A-Za-z_][A-Za-z0-9_]*)")


def top_ports(path):
    text = code_only(path.read_text())
    header = re.search(r"\bmodule\s+lart\b(.*?)\);", text, re.S)
    if not header:
        raise LockstepError(f"{path}: no header of module lart")
    ports = [(direction, " ".join(width.split()), name) for direction, width, name in PORT.findall(header.group(1))]
    if not ports:
        raise LockstepError(f"{path}: no ports found")
    for _, width, name in ports:
        if not re.fullmatch(r"(\[\d+:\d+\]\s*)*", width):
            raise LockstepError(f"{path}: width {width} of {name} is not a plain range")
    if any(direction == "inout" for direction, _, _ in ports):
        raise LockstepError(f"{path}: inout ports are not handled")
    return ports


# Every output belongs to the core reset except the APB ones
def reset_of(port):
    return "presetn" if port.startswith("apb_") else "rst_n"


# Gate-level netlist: one flat module lart of cell instances
NETLIST_PORT = re.compile(r"\b(input|output|inout)\s+((?:\[\d+:\d+\]\s*)?)([A-Za-z_][A-Za-z0-9_$]*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Outputs that the RTL ties off and the netlist drives from the stitched scan chains
SCAN_OUTPUTS = ("scan_out",)


def netlist_ports(text, path):
    header = re.search(r"\bmodule\s+lart\s*\((.*?)\);", text, re.S)
    if not header:
        raise LockstepError(f"{path}: no header of module lart")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = [(direction, " ".join(width.split()), name) for direction, width, name in NETLIST_PORT.findall(text)]
    if sorted(listed) != sorted(name for _, _, name in ports):
        raise LockstepError(f"{path}: the header of lart and its port declarations do not match")
    return ports


def rename_netlist(source, target, prefix, cells):
    """The netlist with its top renamed, checked as the RTL copies are."""
    text = source.read_text()
    for kind, value in tokens(text):
        if kind == "directive" and value not in ("`timescale", "`default_nettype"):
            raise LockstepError(f"{source}: directive {value} would be shared by both copies")
        if kind == "ident" and value.startswith(prefix):
            raise LockstepError(f"{source}: identifier {value} already carries the prefix {prefix}")
    code = code_only(text)
    if declared_names(text) != [("module", "lart")]:
        raise LockstepError(f"{source}: the netlist must hold module lart alone")
    used = set(INSTANCE.findall(code)) - NOT_CELLS
    missing = sorted(used - cells)
    if missing:
        raise LockstepError(f"{source}: no model of {', '.join(missing)}")
    renamed = rename_text(text, {"lart"}, prefix)
    if unrename_text(renamed, {"lart"}, prefix) != text:
        raise LockstepError(f"{source}: renaming does not reverse to the original")
    if declared_names(renamed) != [("module", prefix + "lart")]:
        raise LockstepError(f"{source}: module lart kept its name")
    target.write_text(renamed)
    return netlist_ports(code, source), len(used)


# The kit's flops keep their inverted output IQN as their state, and the RTL's registers are their Q.
# The models are rewritten to keep Q, so that a fill gives every flop's Q the value that it gives every
# RTL register.
STATE = re.compile(r"\bIQN <= ([^;]*);")


def keep_q(module, path):
    if not re.search(r"^\s*reg IQN;$", module, re.M):
        return module
    name = re.search(r"\bmodule\s+(\S+?)\s*\(", module).group(1)
    if re.search(r"\bIQ\b", module) or len(re.findall(r"\bIQN\s*<?=[^=]", module)) != len(STATE.findall(module)):
        raise LockstepError(f"{path}: the state of {name} is not kept as expected")
    module = re.sub(r"^(\s*)reg IQN;$", r"\1reg IQ;\n\1wire IQN;\n\1assign IQN = ~IQ;", module, flags=re.M)
    return STATE.sub(r"IQ <= ~(\1);", module)


def cell_models(paths, target):
    names = set()
    modules = []
    for path in paths:
        text = path.read_text()
        for kind, name in declared_names(text):
            if kind != "module":
                raise LockstepError(f"{path}: {kind} {name} is not a cell model")
            if name in names:
                raise LockstepError(f"{path}: {name} is declared twice")
            names.add(name)
        modules += [keep_q(module, path) for module in re.split(r"(?<=\bendmodule\n)", text)]
    target.write_text("".join(modules))
    return names


def tied_off(path):
    return set(re.findall(r"\bassign\s+([A-Za-z_][A-Za-z0-9_]*)\s*=\s*'0\s*;", code_only(path.read_text())))


# One copy of the design in the wrapper: its module prefix, instance, and name in the messages
class Copy:
    def __init__(self, prefix, tag, label):
        self.prefix = prefix
        self.instance = "u_" + tag
        self.value = tag + "_value"
        self.label = label


def other_fill_lines(compared, inputs, beside):
    """Record of the second copy's outputs in this run, and its values in the other fill's run."""
    stimulus = "{" + ", ".join(inputs) + "}"
    lines = ["  // The second copy's outputs at every edge, written in one run and read in the other fill's",
             "  // run. While the inputs are the same in both, a port that the second copy gives differently in",
             "  // the two runs is unknown there, and the first copy may give it any value.",
             "  int record_file = 0;",
             "  int other_file = 0;",
             "  bit same_stimulus = 1'b0;",
             "  int unsigned dependent = 0;"]
    for width, name in compared:
        lines.append(f"  logic {width + ' ' if width else ''}other_{name};")
    lines += ["",
              "  initial begin",
              "    string path;",
              "    if ($value$plusargs(\"lockstep_record=%s\", path)) begin",
              "      record_file = $fopen(path, \"w\");",
              "    end",
              "    if ($value$plusargs(\"lockstep_other=%s\", path)) begin",
              "      other_file = $fopen(path, \"r\");",
              "      same_stimulus = other_file != 0;",
              "    end",
              "  end",
              "",
              "  function automatic bit fill_dependent(bit unknown);",
              "    if (same_stimulus && unknown) begin",
              "      dependent++;",
              "      return 1'b1;",
              "    end",
              "    return 1'b0;",
              "  endfunction",
              "",
              "  task automatic remember(string edge_name);",
              "    string stimulus;",
              "    string line;",
              f"    stimulus = $sformatf(\"%0t %s %h\", $time, edge_name, {stimulus});",
              "    if (record_file != 0) begin",
              "      $fwrite(record_file, \"%s" + " %h" * len(compared) + "\\n\", stimulus, "
              + ", ".join(f"{beside}{name}" for _, name in compared) + ");",
              "    end",
              "    if (same_stimulus) begin",
              "      if ($fgets(line, other_file) == 0 || line.substr(0, stimulus.len() - 1) != stimulus",
              "          || line[stimulus.len()] != \" \") begin",
              "        same_stimulus = 1'b0;",
              "      end else begin",
              "        void'($sscanf(line.substr(stimulus.len(), line.len() - 1), \"" + " %h" * len(compared) + "\", "
              + ", ".join(f"other_{name}" for _, name in compared) + "));",
              "      end",
              "    end",
              "  endtask",
              ""]
    return lines


# The bench instantiates lart, so both copies are renamed and the wrapper takes that name. The first
# copy drives the ports, and the second one's outputs are wires named after it. With other_fill, a
# difference is let pass where the second copy's own value of the port differs from the one that it
# gave in the run with the other fill, whose record +lockstep_other names.
def write_wrapper(path, ports, first, second, uncompared=(), other_fill=False):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    compared = [(width, name) for width, name in outputs if name not in uncompared]
    inputs = [name for direction, _, name in ports if direction == "input"]
    beside = second.instance[2:] + "_"
    lines = [f"// Lockstep DUT, written by tests/lockstep/lockstep.py: the {first.label} drives the ports, {second.label}",
             "// runs beside it on the same inputs, and the first output that differs stops the run",
             "`timescale 1ns/1ps",
             "",
             "module lart ("]
    for index, (direction, width, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction} logic {width + ' ' if width else ''}{name}{comma}")
    lines += [");", "", f"  // {second.label[:1].upper() + second.label[1:]} outputs"]
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}{beside}{name};")
    lines.append("")
    for copy, outside in ((first, ""), (second, beside)):
        lines.append(f"  {copy.prefix}lart {copy.instance} (")
        for index, (direction, _, name) in enumerate(ports):
            comma = "," if index < len(ports) - 1 else ""
            signal = outside + name if direction == "output" else name
            lines.append(f"    .{name} ({signal}){comma}")
        lines += ["  );", ""]

    lines += [
        "  // Cycle counts and reset state",
        "  int unsigned clk_cycle = 0;",
        "  int unsigned pclk_cycle = 0;",
        "  int unsigned events = 0;",
        "  int unsigned tolerated = 0;",
        "  bit core_reset_seen = 1'b0;",
        "  bit apb_reset_seen = 1'b0;",
        "  bit stopped = 1'b0;",
        "",
        "  always @(posedge clk) clk_cycle <= clk_cycle + 1;",
        "  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;",
        "  always @(negedge rst_n) core_reset_seen <= 1'b1;",
        "  always @(negedge presetn) apb_reset_seen <= 1'b1;",
        "",
        "  // Until a reset has been applied, and while it is held, its ports may differ, because the",
        "  // flops behind them hold unknown values. Those differences are counted, not reported.",
        "  function automatic bit in_reset(bit apb);",
        "    return apb ? (!apb_reset_seen || !presetn) : (!core_reset_seen || !rst_n);",
        "  endfunction",
        "",
        f"  function automatic void differ(string port, string edge_name, bit apb, string {first.value}, string {second.value});",
        "    if (in_reset(apb)) begin",
        "      if (tolerated == 0) begin",
        f"        $display(\"LOCKSTEP note: first difference in reset at %0.3f ns, clk cycle %0d, after %s: port %s {first.label} %s {second.label} %s\",",
        f"                 $realtime, clk_cycle, edge_name, port, {first.value}, {second.value});",
        "      end",
        "      tolerated++;",
        "      return;",
        "    end",
        "    if (stopped) begin",
        "      return;",
        "    end",
        "    stopped = 1'b1;",
        f"    $display(\"LOCKSTEP DIFF at %0.3f ns, clk cycle %0d, pclk cycle %0d, after %s: port %s {first.label} %s {second.label} %s\",",
        f"             $realtime, clk_cycle, pclk_cycle, edge_name, port, {first.value}, {second.value});",
        f"    $fatal(1, \"lockstep: {first.label} and {second.label} differ\");",
        "  endfunction",
        "",
        "  // Compared 1 ps after every edge, once both copies have settled",
        "  task automatic compare(string edge_name);",
        "    events++;",
    ]
    if other_fill:
        lines[-3:-3] = other_fill_lines(compared, inputs, beside)
        lines += ["    remember(edge_name);"]
    for width, name in compared:
        apb = "1'b1" if reset_of(name) == "presetn" else "1'b0"
        condition = f"{name} !== {beside}{name}"
        if other_fill:
            condition += f" && (in_reset({apb}) || !fill_dependent({beside}{name} !== other_{name}))"
        lines += [f"    if ({condition}) begin",
                  f"      differ(\"{name}\", edge_name, {apb}, $sformatf(\"'h%0h\", {name}), $sformatf(\"'h%0h\", {beside}{name}));",
                  "    end"]
    lines += ["  endtask", ""]
    for signal in ("clk", "pclk", "rst_n", "presetn"):
        lines += [f"  always @(posedge {signal}) begin",
                  "    #0.001;",
                  f"    compare(\"posedge {signal}\");",
                  "  end",
                  "",
                  f"  always @(negedge {signal}) begin",
                  "    #0.001;",
                  f"    compare(\"negedge {signal}\");",
                  "  end",
                  ""]
    if other_fill:
        lines += ["  final begin",
                  f"    $display(\"LOCKSTEP compared %0d edges on {len(compared)} outputs, %0d differences in reset, %0d where the {second.label} depends on the fill, %0s\",",
                  "             events, tolerated, dependent, stopped ? \"stopped on a difference\" : \"no difference\");",
                  "    if (record_file != 0) begin",
                  "      $fclose(record_file);",
                  "    end",
                  "  end"]
    else:
        lines += ["  final begin",
                  f"    $display(\"LOCKSTEP compared %0d edges on {len(compared)} outputs, %0d differences in reset, %0s\",",
                  "             events, tolerated, stopped ? \"stopped on a difference\" : \"no difference\");",
                  "  end"]
    lines += ["",
              "endmodule",
              ""]
    path.write_text("\n".join(lines))
    return compared


def file_list(design):
    files = [Path(entry).name for entry in json.loads(Path(design).read_text())["files"]]
    if files[0] != "lart_pkg.sv":
        raise LockstepError(f"{design}: the package does not come first")
    return files


def build_pair(args):
    files = file_list(args.design)
    for folder in (args.grade, args.release):
        extra = sorted({path.name for path in folder.glob("*.sv")} - set(files))
        if extra:
            raise LockstepError(f"{folder}: {', '.join(extra)} not in the file list of {args.design}")
    manifest = []
    for label, folder, prefix in (("grade", args.grade, args.grade_prefix),
                                  ("release", args.release, args.release_prefix)):
        names, counts = rename_tree(folder, args.out / label, prefix, files)
        print(f"lockstep: {label} copy {folder}: {len(names)} modules and packages renamed with {prefix}, "
              f"{sum(counts.values())} references")
        for file in files:
            digest = hashlib.sha256((folder / file).read_bytes()).hexdigest()
            manifest.append(f"{label} {folder / file} {digest} {counts[file]}")
    grade_ports = top_ports(args.grade / "lart.sv")
    if top_ports(args.release / "lart.sv") != grade_ports:
        raise LockstepError("the grade's ports differ from release 1.1's")
    outputs = write_wrapper(args.out / "lart_lockstep.sv", grade_ports, Copy(args.grade_prefix, "grade", "grade"),
                            Copy(args.release_prefix, "release", "release 1.1"))
    print(f"lockstep: wrapper with {len(grade_ports)} ports, {len(outputs)} outputs compared")
    (args.out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    (args.out / "files.txt").write_text("\n".join(
        [str(args.out / "grade" / file) for file in files] + [str(args.out / "release" / file) for file in files]
        + [str(args.out / "lart_lockstep.sv")]) + "\n")


def build_netlist(args):
    files = file_list(args.design)
    extra = sorted({path.name for path in args.release.glob("*.sv")} - set(files))
    if extra:
        raise LockstepError(f"{args.release}: {', '.join(extra)} not in the file list of {args.design}")
    names, counts = rename_tree(args.release, args.out / "rtl", args.rtl_prefix, files)
    print(f"lockstep: RTL copy {args.release}: {len(names)} modules and packages renamed with {args.rtl_prefix}, "
          f"{sum(counts.values())} references")

    cells = cell_models(args.cells, args.out / "cells.v")
    shared = cells & (SHARED_MODULES | {"lart"})
    if shared:
        raise LockstepError(f"the cell models declare {', '.join(sorted(shared))}, which the bench's models or the wrapper own")
    (args.out / "netlist").mkdir(parents=True, exist_ok=True)
    netlist_file = args.out / "netlist" / args.netlist.name
    ports, used = rename_netlist(args.netlist, netlist_file, args.netlist_prefix, cells | SHARED_MODULES)
    print(f"lockstep: netlist {args.netlist}: top renamed {args.netlist_prefix}lart, {used} cell types, all modelled")

    rtl_ports = top_ports(args.release / "lart.sv")
    if sorted(ports) != sorted(rtl_ports):
        only_rtl = sorted(set(rtl_ports) - set(ports))
        only_netlist = sorted(set(ports) - set(rtl_ports))
        raise LockstepError(f"the netlist's ports differ from the RTL's: RTL alone {only_rtl}, netlist alone {only_netlist}")
    uncompared = {name for direction, _, name in rtl_ports if direction == "output" and name.startswith(SCAN_OUTPUTS)}
    loose = uncompared - tied_off(args.release / "lart.sv")
    if loose:
        raise LockstepError(f"the RTL drives {', '.join(sorted(loose))}, which the comparison leaves out")
    outputs = write_wrapper(args.out / "lart_lockstep.sv", rtl_ports, Copy(args.netlist_prefix, "netlist", "netlist"),
                            Copy(args.rtl_prefix, "rtl", "RTL"), uncompared, other_fill=True)
    print(f"lockstep: wrapper with {len(rtl_ports)} ports, {len(outputs)} outputs compared, "
          f"{', '.join(sorted(uncompared)) or 'none'} left out as tied off in the RTL")

    manifest = [f"rtl {args.release / file} {hashlib.sha256((args.release / file).read_bytes()).hexdigest()} {counts[file]}"
                for file in files]
    manifest.append(f"netlist {args.netlist} {hashlib.sha256(args.netlist.read_bytes()).hexdigest()}")
    (args.out / "manifest.txt").write_text("\n".join(manifest) + "\n")
    (args.out / "files.txt").write_text("\n".join(
        [str(args.out / "cells.v")] + [str(args.out / "rtl" / file) for file in files]
        + [str(netlist_file), str(args.out / "lart_lockstep.sv")]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json whose file list the RTL copies follow")
    parser.add_argument("--grade", type=Path, help="grade RTL folder")
    parser.add_argument("--release", required=True, type=Path, help="release 1.1 RTL folder, or the netlist's RTL")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist of lart, run against the RTL of --release")
    parser.add_argument("--cells", type=Path, nargs="+", default=[], help="cell models of the netlist")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--grade-prefix", default="g900_")
    parser.add_argument("--release-prefix", default="r11_")
    parser.add_argument("--netlist-prefix", default="netlist_")
    parser.add_argument("--rtl-prefix", default="rtl_")
    args = parser.parse_args()
    if (args.grade is None) == (args.netlist is None):
        parser.error("give either --grade or --netlist")

    try:
        if args.netlist:
            build_netlist(args)
        else:
            build_pair(args)
    except LockstepError as error:
        print(f"lockstep FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

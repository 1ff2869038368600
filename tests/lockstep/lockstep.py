#!/usr/bin/env python3
"""Lockstep build of lart: renamed RTL copies and the wrapper that compares them."""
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


# The bench instantiates lart, so both copies are renamed and the wrapper takes that name
def write_wrapper(path, ports, grade_prefix, release_prefix):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["// Lockstep DUT, written by tests/lockstep/lockstep.py: the grade drives the ports, release 1.1",
             "// runs beside it on the same inputs, and the first output that differs stops the run",
             "`timescale 1ns/1ps",
             "",
             "module lart ("]
    for index, (direction, width, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction} logic {width + ' ' if width else ''}{name}{comma}")
    lines += [");", "", "  // Release 1.1 outputs"]
    for width, name in outputs:
        lines.append(f"  logic {width + ' ' if width else ''}release_{name};")
    lines.append("")
    for prefix, instance, outside in ((grade_prefix, "u_grade", ""), (release_prefix, "u_release", "release_")):
        lines.append(f"  {prefix}lart {instance} (")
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
        "  function automatic void differ(string port, string edge_name, bit apb, string grade, string release_value);",
        "    if (in_reset(apb)) begin",
        "      if (tolerated == 0) begin",
        "        $display(\"LOCKSTEP note: first difference in reset at %0.3f ns, clk cycle %0d, after %s: port %s grade %s release 1.1 %s\",",
        "                 $realtime, clk_cycle, edge_name, port, grade, release_value);",
        "      end",
        "      tolerated++;",
        "      return;",
        "    end",
        "    if (stopped) begin",
        "      return;",
        "    end",
        "    stopped = 1'b1;",
        "    $display(\"LOCKSTEP DIFF at %0.3f ns, clk cycle %0d, pclk cycle %0d, after %s: port %s grade %s release 1.1 %s\",",
        "             $realtime, clk_cycle, pclk_cycle, edge_name, port, grade, release_value);",
        "    $fatal(1, \"lockstep: grade and release 1.1 differ\");",
        "  endfunction",
        "",
        "  // Compared 1 ps after every edge, once both copies have settled",
        "  task automatic compare(string edge_name);",
        "    events++;",
    ]
    for width, name in outputs:
        apb = "1'b1" if reset_of(name) == "presetn" else "1'b0"
        lines += [f"    if ({name} !== release_{name}) begin",
                  f"      differ(\"{name}\", edge_name, {apb}, $sformatf(\"'h%0h\", {name}), $sformatf(\"'h%0h\", release_{name}));",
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
    lines += ["  final begin",
              f"    $display(\"LOCKSTEP compared %0d edges on {len(outputs)} outputs, %0d differences in reset, %0s\",",
              "             events, tolerated, stopped ? \"stopped on a difference\" : \"no difference\");",
              "  end",
              "",
              "endmodule",
              ""]
    path.write_text("\n".join(lines))
    return outputs


def file_list(design):
    files = [Path(entry).name for entry in json.loads(Path(design).read_text())["files"]]
    if files[0] != "lart_pkg.sv":
        raise LockstepError(f"{design}: the package does not come first")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design.json whose file list both copies follow")
    parser.add_argument("--grade", required=True, type=Path, help="grade RTL folder")
    parser.add_argument("--release", required=True, type=Path, help="release 1.1 RTL folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--grade-prefix", default="g900_")
    parser.add_argument("--release-prefix", default="r11_")
    args = parser.parse_args()

    try:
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
        outputs = write_wrapper(args.out / "lart_lockstep.sv", grade_ports, args.grade_prefix, args.release_prefix)
        print(f"lockstep: wrapper with {len(grade_ports)} ports, {len(outputs)} outputs compared")
        (args.out / "manifest.txt").write_text("\n".join(manifest) + "\n")
        (args.out / "files.txt").write_text("\n".join(
            [str(args.out / "grade" / file) for file in files] + [str(args.out / "release" / file) for file in files]
            + [str(args.out / "lart_lockstep.sv")]) + "\n")
    except LockstepError as error:
        print(f"lockstep FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power targets of the walker levels

import argparse
import glob
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

WORKLOADS = ("full_load", "partial_load", "idle")
IDLE_BOUND_PCT = 15.0
PARTIAL_BOUND_PCT = 40.0
GATED_BOUND_PCT = 90.0
SLVT_BOUND_PCT = 32.0
SLICES = ("u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se")
LOADED_SLICE = "u_slice_nw"

# Enables a slice has: four tag arrays, the data array, two state tables and the line buffer (read and write each)
SLICE_ENABLES = 11
TOP_ENABLES = 3
POWER_GROUPS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw", "pad_power_mw")

# Enable pins of the array models, all active high
ENABLE_PINS = {
    "fakeram7_64x28": ("ce_in",),
    "fakeram7_64x256": ("ce_in",),
    "fakeram7_128x64": ("ce_in",),
    "fakeregfile_64x64": ("ren_in", "wen_in"),
    "fakeregfile_128x64": ("ren_in", "wen_in"),
}

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def say(text):
    print(f"power_report: {text}", flush=True)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = None
        self.clocked_on = ""
        self.gate = False
        self.gate_out = None

    def clock_pins(self):
        return [word for word in re.findall(r"[A-Za-z_]\w*", self.clocked_on) if word in self.inputs]

    def buffer_input(self):
        """Input pin of a buffer or inverter, else None."""
        if self.sequential or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
        return self.inputs[0] if function in (self.inputs[0], "!" + self.inputs[0]) else None


def read_liberty(liberty_dir):
    """Cells of the kit by base name, read from the RVT typical libraries."""
    files = sorted(path for path in glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
                   if "FAKE" not in path)
    if not files:
        raise Failure(f"no ASAP7 Liberty file in {liberty_dir}")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        for line in text.splitlines():
            line = line.split("/*")[0].strip()
            if match := re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line):
                name = STANDARD_CELL.match(match.group(1))
                cell = Cell(name.group(1) if name else match.group(1))
                cells[cell.name] = cell
                cell_depth = depth + 1
            elif cell and (match := re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)):
                pin = match.group(1)
                pin_depth = depth + 1
            elif cell and pin and (match := re.match(r"direction\s*:\s*(\w+)", line)):
                if match.group(1) == "input":
                    cell.inputs.append(pin)
                elif match.group(1) == "output":
                    cell.outputs.append(pin)
            elif cell and pin and (match := re.match(r'function\s*:\s*"([^"]*)"', line)):
                cell.functions[pin] = match.group(1)
            elif cell and pin and re.match(r"clock_gate_out_pin\s*:\s*true", line):
                cell.gate_out = pin
            elif cell and re.match(r"(ff|latch)\s*\(", line):
                cell.sequential = line.split("(")[0].strip()
            elif cell and (match := re.match(r'clocked_on\s*:\s*"([^"]*)"', line)):
                cell.clocked_on = match.group(1)
            elif cell and line.startswith("clock_gating_integrated_cell"):
                cell.gate = True
            depth += line.count("{") - line.count("}")
            if pin and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None
    for required in ("DFFHQNx1", "SDFHx1", "ICGx1", "BUFx2", "INVx1"):
        if required not in cells:
            raise Failure(f"Liberty in {liberty_dir} has no cell {required}")
    return cells


# Netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
                   r"|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif mark:
            yield ("mark", mark)


def constant_bits(text):
    size, _, value = text.partition("'")
    if not value:
        return [f"const:{bit}" for bit in format(int(text), "032b")]
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = list("".join(format(int(digit, 16), "04b") if digit in "0123456789abcdefABCDEF" else digit * 4
                            for digit in digits))
    else:
        bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"const:{bit}" for bit in bits]


def split_top(items, separator):
    parts, depth, current = [], 0, []
    for kind, text in items:
        if kind == "mark" and text in "({[":
            depth += 1
        elif kind == "mark" and text in ")}]":
            depth -= 1
        if depth == 0 and kind == "mark" and text == separator:
            parts.append(current)
            current = []
        else:
            current.append((kind, text))
    parts.append(current)
    return parts


def expression_bits(module, items):
    """Bits of a net expression, most significant first."""
    if not items:
        return []
    kind, text = items[0]
    if kind == "mark" and text == "{":
        inner = items[1:-1]
        if len(inner) > 1 and inner[0][0] == "number" and inner[1] == ("mark", "{"):
            return expression_bits(module, inner[1:]) * int(inner[0][1])
        return [bit for part in split_top(inner, ",") for bit in expression_bits(module, part)]
    if kind == "number":
        return constant_bits(text)
    if kind != "name":
        raise Failure(f"{module.name}: cannot read the net expression {' '.join(t for _, t in items)}")
    if len(items) == 1:
        if text in module.ranges:
            high, low = module.ranges[text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return [text]
    select = "".join(t for _, t in items[1:])
    if match := re.fullmatch(r"\[(\d+)\]", select):
        return [f"{text}[{match.group(1)}]"]
    if match := re.fullmatch(r"\[(\d+):(\d+)\]", select):
        high, low = int(match.group(1)), int(match.group(2))
        step = -1 if high >= low else 1
        return [f"{text}[{index}]" for index in range(high, low + step, step)]
    raise Failure(f"{module.name}: cannot read the net expression {text}{select}")


def read_netlist(path):
    """Modules of a structural netlist, each with its instances and net aliases."""
    text = Path(path).read_text()
    modules = {}
    items = list(tokens_of(text))
    at = 0
    while at < len(items):
        if items[at] != ("name", "module"):
            at += 1
            continue
        module = Module(items[at + 1][1])
        modules[module.name] = module
        while items[at] != ("mark", ";"):
            at += 1
        at += 1
        statement = []
        while items[at] != ("name", "endmodule"):
            if items[at] == ("mark", ";"):
                read_statement(module, statement)
                statement = []
            else:
                statement.append(items[at])
            at += 1
        at += 1
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def read_statement(module, items):
    if not items:
        return
    head = items[0][1]
    if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        rest = [item for item in items[1:] if item[1] not in ("wire", "reg", "signed")]
        span = None
        if rest and rest[0] == ("mark", "["):
            close = rest.index(("mark", "]"))
            high, low = "".join(t for _, t in rest[1:close]).split(":")
            span = (int(high), int(low))
            rest = rest[close + 1:]
        for part in split_top(rest, ","):
            if part and span:
                module.ranges[part[0][1]] = span
        return
    if head == "assign":
        target, source = split_top(items[1:], "=")
        left, right = expression_bits(module, target), expression_bits(module, source)
        if len(left) != len(right):
            right = (["const:0"] * len(left) + right)[-len(left):]
        module.aliases.extend(zip(left, right))
        return
    master, rest = head, items[1:]
    if rest and rest[0] == ("mark", "#"):
        depth = 0
        for index, (kind, text) in enumerate(rest[1:], 1):
            if kind == "mark" and text == "(":
                depth += 1
            elif kind == "mark" and text == ")":
                depth -= 1
                if depth == 0:
                    rest = rest[index + 1:]
                    break
    name = rest[0][1]
    body = rest[2:-1] if rest[1] == ("mark", "(") and rest[-1] == ("mark", ")") else None
    if body is None:
        raise Failure(f"{module.name}: cannot read the statement that starts {master} {name}")
    pins = {}
    for part in split_top(body, ","):
        if not part:
            continue
        if part[0] != ("mark", ".") or part[2] != ("mark", "(") or part[-1] != ("mark", ")"):
            raise Failure(f"{module.name}: instance {name} of {master} connects by position")
        pins[part[1][1]] = expression_bits(module, part[3:-1])
    module.instances.append((master, name, pins))


class Nets:
    """Union of nets joined by assign statements."""

    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net


def netlist_figures(path, level, cells):
    """Flops behind clock gates and SLVT cells of a level's netlist."""
    modules = read_netlist(path)
    if level not in modules:
        raise Failure(f"{path} has no module {level}")
    module = modules[level]
    nested = sorted({master for master, _, _ in module.instances if master in modules})
    if nested:
        raise Failure(f"{path}: {level} holds modules of the same file ({', '.join(nested)}); "
                      "a flat netlist is needed")
    nets = Nets(module.aliases)

    # Sort instances by kind
    standard, slvt, unknown = 0, 0, set()
    macros = {}
    flops, gates, drivers = [], 0, {}
    for master, name, pins in module.instances:
        match = STANDARD_CELL.match(master)
        if not match:
            macros[master] = macros.get(master, 0) + 1
            continue
        if PHYSICAL_CELL.match(master):
            continue
        cell = cells.get(match.group(1))
        if cell is None:
            unknown.add(master)
            continue
        standard += 1
        slvt += match.group(2) == "SL"
        if cell.gate:
            gates += 1
            if cell.gate_out in pins and len(pins[cell.gate_out]) == 1:
                drivers[nets.find(pins[cell.gate_out][0])] = ("gate", name, None)
        elif cell.sequential == "ff":
            clock_pins = cell.clock_pins()
            if len(clock_pins) != 1:
                raise Failure(f"{master} has no single clock pin in Liberty")
            flops.append((name, pins.get(clock_pins[0], [])))
        elif (source := cell.buffer_input()) is not None:
            output = pins.get(cell.outputs[0], [])
            if len(output) == 1 and len(pins.get(source, [])) == 1:
                drivers[nets.find(output[0])] = ("buffer", name, pins[source][0])
    if unknown:
        raise Failure(f"{path}: cells not in the kit's Liberty: {', '.join(sorted(unknown))}")
    if not flops:
        raise Failure(f"{path}: no flop found in {level}")

    # Trace each flop's clock back through buffers and inverters
    gated, ungated_roots = 0, {}
    for name, clock in flops:
        if len(clock) != 1:
            raise Failure(f"{path}: flop {name} has no single clock net")
        net, seen = nets.find(clock[0]), set()
        while net in drivers and drivers[net][0] == "buffer" and net not in seen:
            seen.add(net)
            net = nets.find(drivers[net][2])
        if net in drivers and drivers[net][0] == "gate":
            gated += 1
        else:
            ungated_roots[net] = ungated_roots.get(net, 0) + 1
    return {
        "flops": len(flops),
        "gated": gated,
        "gates": gates,
        "ungated_roots": ungated_roots,
        "standard": standard,
        "slvt": slvt,
        "macros": macros,
    }


# Power runs

def read_run(folder, workload):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: cannot be read ({error})")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Failure(f"{path}: no power check")
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    if check.get("status") != "pass" or failed:
        raise Failure(f"{path}: power is {check.get('status', 'missing').upper()}, not PASS"
                      + (f" (items {', '.join(failed)})" if failed else ""))
    figures = dict(report.get("figures", {}))
    for key, figure in check.get("figures", {}).items():
        figures[key] = figure.get("value") if isinstance(figure, dict) else figure
    missing = [key for key in ("power_mw",) + POWER_GROUPS if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    groups = sum(figures[key] for key in POWER_GROUPS)
    if abs(groups - figures["power_mw"]) > max(0.002, 0.01 * figures["power_mw"]):
        raise Failure(f"{path}: the power groups add up to {groups:.4f} mW, not power_mw {figures['power_mw']:.4f}")
    if not re.search(rf"\+test={workload}\b", json.dumps(check["items"])):
        raise Failure(f"{path}: the power items do not name the run +test={workload}")
    standard = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return {"folder": str(folder), "figures": figures, "standard_mw": standard, "inputs": report.get("inputs", {})}


def power_figures(runs_dir, level):
    runs = {workload: read_run(Path(runs_dir) / f"{level}-{workload}", workload) for workload in WORKLOADS}
    layouts = {workload: {path: digest for path, digest in run["inputs"].items() if path.endswith((".odb", ".def"))}
               for workload, run in runs.items()}
    if len({json.dumps(layout, sort_keys=True) for layout in layouts.values()}) != 1:
        raise Failure(f"{level}: the three power runs read different layouts")
    if runs["full_load"]["standard_mw"] <= 0:
        raise Failure(f"{level}: full-load standard-cell power is {runs['full_load']['standard_mw']} mW")
    return runs


# Netlist simulation of the SRAM enables

PROBE = r"""// SRAM enable and slice input probes
module power_probe (
  input logic signal
);

  string name;
  realtime first;
  realtime last;
  int cycles;

  initial begin
    name = $sformatf("%m");
    cycles = 0;
    $display("PROBE %s", name);
  end

  // Record each run of edges at which the signal is high
  always @(posedge ptw_tb.core_clk) begin
    if (signal === 1'b1) begin
      if (cycles == 0) begin
        first = $realtime;
      end
      last = $realtime;
      cycles = cycles + 1;
    end else if (cycles != 0) begin
      $display("HIGH %s %0.3f %0.3f %0d", name, first, last, cycles);
      cycles = 0;
    end
  end

  final begin
    if (cycles != 0) begin
      $display("HIGH %s %0.3f %0.3f %0d", name, first, last, cycles);
    end
  end

endmodule
"""

GATE_MODEL = Path(__file__).resolve().parent.parent / "sim" / "cells" / "ICGx1_ASAP7_75t_R.sv"


def enable_pins(root):
    """Enable pins of each array model, checked against the models in sim/macros."""
    for macro, pins in ENABLE_PINS.items():
        model = root / "sim" / "macros" / f"{macro}.sv"
        text = model.read_text() if model.is_file() else ""
        for pin in pins:
            if not re.search(rf"\binput\s+logic\s+{pin}\b", text):
                raise Failure(f"{model}: no input {pin}")
            if not re.search(rf"if\s*\(\s*{pin}\b", text):
                raise Failure(f"{model}: {pin} does not act as an active-high enable")
    return ENABLE_PINS


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


ASYNC_BLOCK = re.compile(r"^(\s*always\s*@\()((?:pos|neg)edge\s+\w+)((?:\s*,\s*(?:pos|neg)edge\s+\w+)+)\)", re.M)


def power_on_controls(text, path):
    """Cell models whose asynchronous set and clear also act at time zero."""
    # Verilator sees no edge on a set or clear pin that is held from time zero, so a flop such as the reset
    # synchronizer's keeps its initial state until its first clock. Each control is gated with a bit that rises
    # at time zero, which gives the edge a four-state simulator would see.
    def gated(match):
        controls = []
        for item in match.group(3).split(",")[1:]:
            edge, net = item.split()
            controls.append(f"posedge ({net} & power_on)" if edge == "posedge" else f"negedge ({net} | ~power_on)")
        return f"{match.group(1)}{match.group(2)}, {', '.join(controls)})"

    modules, changed = [], []
    for module in re.split(r"(?m)^(?=module\s)", text):
        if ASYNC_BLOCK.search(module):
            header, body = module.split(";", 1)
            module = f"{header};\n  bit power_on = 1'b0;\n  initial power_on = 1'b1;{ASYNC_BLOCK.sub(gated, body)}"
            changed.append(header.split()[1].split("(")[0])
        modules.append(module)
    if not any(name.startswith("DFFASRHQNx1_ASAP7_75t_") for name in changed):
        raise Failure(f"{path}: no flop with asynchronous set and clear found to start at power-on")
    say(f"asynchronous set and clear act from time zero in {len(changed)} cell models")
    return "".join(modules)


def cell_models(folder, liberty_dir, root):
    """Functional models of the kit's cells, written by Yosys from Liberty."""
    target = folder / "cells.v"
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        found = sorted(path for path in glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))
                       if "FAKE" not in path)
        if not found:
            raise Failure(f"no {flavour} Liberty in {liberty_dir}")
        libraries += found
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {target}"
    command = ["yosys", "-q", "-p", script]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise Failure(f"yosys cannot be started ({error})")
    if result.returncode != 0 or not target.is_file():
        raise Failure(f"yosys could not write cell models: {result.stderr.strip()[-400:]}")
    target.write_text(power_on_controls(target.read_text(), target))

    # Add the clock gates, which read_liberty leaves out
    written = modules_in(target)
    project_gate = root / "sim" / "cells" / "ICGx1_ASAP7_75t_R.sv"
    gates = []
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            gates += re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read())
    with open(target, "a") as handle:
        for gate in sorted(set(gates) - written - {"ICGx1_ASAP7_75t_R"}):
            handle.write(GATE_MODEL.read_text().replace("ICGx1_ASAP7_75t_R", gate))
    return [target, project_gate]


def simulate(args):
    root = Path.cwd()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    netlists = {"ptw_slice": args.slice_netlist, "ptw_top": args.top_netlist}
    for level, path in netlists.items():
        if path and not Path(path).is_file():
            raise Failure(f"no netlist {path} for {level}")

    # Gather the sources
    say(f"{args.workload}: slice {args.slice_netlist}, top {args.top_netlist or 'RTL'}")
    pins = enable_pins(root)
    models = cell_models(folder, args.liberty, root)
    netlist_files = [path for path in (args.top_netlist, args.slice_netlist) if path]
    replaced = set().union(*(modules_in(path) for path in netlist_files))
    rtl = [path for path in design["files"] if not (modules_in(path) & replaced) or path.endswith("_pkg.sv")]
    bench = design["bench"]["files"]
    macros = sorted(glob.glob("sim/macros/*.sv"))
    probe = folder / "probe.sv"
    binds = [f"bind {macro} power_probe u_power_{pin} (.signal({pin}));"
             for macro, names in pins.items() for pin in names]
    binds += [f"bind ptw_slice power_probe u_power_{pin} (.signal({pin}));" for pin in ("new_valid", "line_valid")]
    probe.write_text(PROBE + "\n" + "\n".join(binds) + "\n")
    sources = [*models, *macros, *rtl, *netlist_files, *bench, str(probe)]

    # Build once for each set of sources
    digest = hashlib.sha256("".join(sha256(path) for path in sources if Path(path).name != "cells.v").encode())
    digest.update(sha256(models[0]).encode())
    build = folder / "obj"
    stamp = build / "sources.sha256"
    program = build / "power_sim"
    if not (program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest()):
        say(f"building the netlist simulation in {build}")
        started = time.time()
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                   "--output-groups", str(args.threads), "--output-split-cfuncs", "1000", "-CFLAGS", "-O1",
                   "--top-module", design["bench"]["top"], "-Mdir", str(build), "-o", "power_sim", *map(str, sources)]
        with open(folder / "build.log", "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            except OSError as error:
                raise Failure(f"Verilator cannot be started ({error})")
        if result.returncode != 0 or not program.is_file():
            raise Failure(f"Verilator failed; see {folder / 'build.log'}")
        stamp.write_text(digest.hexdigest())
        say(f"built in {time.time() - started:.0f} s")

    # Run the workload
    log_path = folder / f"{args.workload}.log"
    say(f"running +test={args.workload} into {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        for level, path in netlists.items():
            log.write(f"NETLIST {level} {sha256(path) if path else 'rtl'} {path or 'rtl'}\n")
        log.flush()
        try:
            result = subprocess.run([str(program), f"+test={args.workload}", f"+period_ns={period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.minutes * 60)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation of {args.workload} ran past {args.minutes} minutes")
    verdict = "BENCH PASS" if "BENCH PASS" in log_path.read_text().splitlines() else "no BENCH PASS"
    say(f"finished in {time.time() - started:.0f} s, exit code {result.returncode}, {verdict}")
    return 0 if result.returncode == 0 and verdict == "BENCH PASS" else 1


def read_simulation(path):
    """Window, probes and high runs of one netlist simulation."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error})")
    netlists, figures, probes, runs = {}, {}, [], []
    verdict = None
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETLIST" and len(words) == 4:
            netlists[words[1]] = words[2]
        elif words[0] == "FIGURE" and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif words[0] == "PROBE" and len(words) == 2:
            probes.append(words[1])
        elif words[0] == "HIGH" and len(words) == 5:
            runs.append((words[1], float(words[2]), float(words[3]), int(words[4])))
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    if verdict != "BENCH PASS":
        first = f", first error: {errors[0]}" if errors else ""
        raise Failure(f"{path}: the bench did not pass on the netlist ({verdict or 'no verdict'}{first})")
    for key in ("power_start_ns", "power_end_ns"):
        if key not in figures:
            raise Failure(f"{path}: no FIGURE {key}")
    if not probes:
        raise Failure(f"{path}: no probe reported")
    return netlists, (figures["power_start_ns"], figures["power_end_ns"]), probes, runs


def edges_within(run, window):
    """Edges of a run of consecutive high edges that fall inside (start, end]."""
    _, first, last, cycles = run
    start, end = window
    if cycles == 1:
        return int(start < first <= end)
    step = (last - first) / (cycles - 1)
    low = max(0, math.floor((start - first) / step + 1e-6) + 1)
    high = min(cycles - 1, math.floor((end - first) / step + 1e-6))
    return max(0, high - low + 1)


def slice_of(probe):
    return next((name for name in SLICES if re.search(rf"(^|\.){name}(\.|$)", probe)), None)


def enable_figures(folder, netlists, period):
    """Enables asserted in idle cycles, and in idle slices under partial load."""
    pins = "|".join(sorted({pin for names in ENABLE_PINS.values() for pin in names}))
    results = {}
    for workload in ("idle", "partial_load"):
        path = Path(folder) / f"{workload}.log"
        used, window, probes, runs = read_simulation(path)
        for level, netlist in netlists.items():
            if netlist is None:
                continue
            if used.get(level) != sha256(netlist):
                raise Failure(f"{path}: the simulation did not use {netlist} for {level}")
        arrays = [probe for probe in probes if re.search(rf"u_power_({pins})$", probe)]
        inputs = [probe for probe in probes if re.search(r"u_power_(new_valid|line_valid)$", probe)]
        found = [sum(slice_of(probe) == name for probe in arrays) for name in (*SLICES, None)]
        if found != [SLICE_ENABLES] * len(SLICES) + [TOP_ENABLES] or len(inputs) != 2 * len(SLICES):
            raise Failure(f"{path}: enable probes by slice and top {found}, slice input probes {len(inputs)}; "
                          f"expected {SLICE_ENABLES} a slice, {TOP_ENABLES} in the top and 2 a slice")
        high = {}
        for run in runs:
            high[run[0]] = high.get(run[0], 0) + edges_within(run, window)
        cycles = round((window[1] - window[0]) / period)

        # Slices that take no walk and no line in the window
        busy = {slice_of(probe) for probe in inputs if high.get(probe, 0)}
        idle_slices = [name for name in SLICES if name not in busy]
        if workload == "idle":
            if busy:
                raise Failure(f"{path}: slices {', '.join(sorted(busy))} took work in the idle window")
            counted = arrays
        else:
            if sorted(idle_slices) != sorted(name for name in SLICES if name != LOADED_SLICE):
                raise Failure(f"{path}: idle slices under partial load are {', '.join(idle_slices) or 'none'}, "
                              f"expected all but {LOADED_SLICE}")
            counted = [probe for probe in arrays if slice_of(probe) in idle_slices]
        results[workload] = {
            "path": str(path),
            "window": window,
            "cycles": cycles,
            "slice": sum(high.get(probe, 0) for probe in counted if slice_of(probe)),
            "top": sum(high.get(probe, 0) for probe in counted if not slice_of(probe)),
            "asserted": sorted(probe for probe in counted if high.get(probe, 0)),
            "idle_slices": idle_slices,
            "netlists": used,
        }
    return results


# Report

class Table:
    def __init__(self):
        self.rows = []
        self.failed = []

    def row(self, level, figure, value, bound, ok, source):
        result = "-" if ok is None else ("pass" if ok else "FAIL")
        self.rows.append((level, figure, value, bound, result, source))
        if ok is False:
            self.failed.append(f"{level}: {figure} {value} (bound {bound})")
        say(f"{level}: {figure}: {value}" + (f" ({bound})" if bound else "") + ("" if ok is None else f" {result}"))

    def error(self, level, figure, text):
        self.rows.append((level, figure, "cannot compute", "", "FAIL", text))
        self.failed.append(f"{level}: {figure}: {text}")
        say(f"{level}: {figure}: cannot compute: {text}")

    def text(self):
        header = ("Level", "Figure", "Value", "Bound", "Result", "Source")
        widths = [max(len(str(row[index])) for row in [header, *self.rows]) for index in range(5)]
        lines = []
        for row in [header, *self.rows]:
            lines.append("  ".join(str(row[index]).ljust(widths[index]) for index in range(5)) + "  " + str(row[5]))
            if row is header:
                lines.append("  ".join("-" * width for width in widths) + "  " + "-" * 6)
        return "\n".join(lines) + "\n"


def percent(part, whole):
    return 100.0 * part / whole


def report_power(table, level, runs):
    full = runs["full_load"]["standard_mw"]
    for workload in WORKLOADS:
        run = runs[workload]
        clock = run["figures"]["clock_power_mw"]
        table.row(level, f"standard-cell power, {workload} (mW)", f"{run['standard_mw']:.4f} (clock {clock:.4f})", "",
                  None, run["folder"])
    idle = percent(runs["idle"]["standard_mw"], full)
    partial = percent(runs["partial_load"]["standard_mw"], full)
    table.row(level, "idle against full load (%)", f"{idle:.1f}", f"<= {IDLE_BOUND_PCT:g}", idle <= IDLE_BOUND_PCT,
              runs["idle"]["folder"])

    # Under partial load the slice's own run measures the loaded copy
    if level == "ptw_slice":
        table.row(level, f"partial load against full load, {LOADED_SLICE} (%)", f"{partial:.1f}", "block only", None,
                  runs["partial_load"]["folder"])
    else:
        table.row(level, "partial load against full load (%)", f"{partial:.1f}", f"<= {PARTIAL_BOUND_PCT:g}",
                  partial <= PARTIAL_BOUND_PCT, runs["partial_load"]["folder"])


def report_block(table, runs_dir, top, slice_runs):
    """Top cells plus four slices. Under partial load only the loaded slice was measured, so the three idle slices
    count at the slice's idle power."""
    power = {workload: top[workload]["standard_mw"] for workload in WORKLOADS}
    power["full_load"] += len(SLICES) * slice_runs["full_load"]["standard_mw"]
    power["idle"] += len(SLICES) * slice_runs["idle"]["standard_mw"]
    power["partial_load"] += slice_runs["partial_load"]["standard_mw"]
    power["partial_load"] += (len(SLICES) - 1) * slice_runs["idle"]["standard_mw"]
    source = f"{runs_dir}/ptw_top-* and ptw_slice-*"
    for workload in WORKLOADS:
        table.row("block", f"standard-cell power, {workload} (mW)", f"{power[workload]:.4f}", "", None, source)
    idle = percent(power["idle"], power["full_load"])
    partial = percent(power["partial_load"], power["full_load"])
    table.row("block", "idle against full load (%)", f"{idle:.1f}", f"<= {IDLE_BOUND_PCT:g}", idle <= IDLE_BOUND_PCT,
              source)
    table.row("block", "partial load against full load, idle slices estimated (%)", f"{partial:.1f}",
              f"<= {PARTIAL_BOUND_PCT:g}", partial <= PARTIAL_BOUND_PCT, source)


def report(args):
    levels = args.levels
    netlists = {}
    for entry in args.netlist or []:
        level, _, path = entry.partition("=")
        netlists[level] = path
    table = Table()
    cells = None
    runs = {}

    # Power of each level
    for level in levels if "power" in args.only else ():
        try:
            runs[level] = power_figures(args.runs, level)
            report_power(table, level, runs[level])
        except Failure as failure:
            table.error(level, "standard-cell power against full load", str(failure))
    if "ptw_top" in levels and "power" in args.only:
        try:
            slice_runs = runs.get("ptw_slice") or power_figures(args.runs, "ptw_slice")
            if "ptw_top" not in runs:
                raise Failure("the top's power runs are missing")
            report_block(table, args.runs, runs["ptw_top"], slice_runs)
        except Failure as failure:
            table.error("block", "standard-cell power against full load", str(failure))

    # Flops behind clock gates and SLVT share
    for level in levels:
        netlists.setdefault(level, str(Path(args.runs) / f"{level}-full_load" / "layout" / "final.v"))
    for level in levels if "netlist" in args.only else ():
        path = netlists[level]
        try:
            if not Path(path).is_file():
                raise Failure(f"no netlist {path}")
            cells = cells or read_liberty(args.liberty)
            say(f"{level}: reading {path}")
            figures = netlist_figures(path, level, cells)
            gated = percent(figures["gated"], figures["flops"])
            table.row(level, "flops behind clock gates (%)", f"{gated:.2f} ({figures['gated']} of {figures['flops']})",
                      f">= {GATED_BOUND_PCT:g}", gated >= GATED_BOUND_PCT, path)
            roots = sorted(figures["ungated_roots"].items(), key=lambda item: -item[1])[:4]
            if roots:
                say(f"{level}: ungated flops by clock net: " + ", ".join(f"{net} {count}" for net, count in roots))
            slvt = percent(figures["slvt"], figures["standard"])
            table.row(level, "SLVT cells (%)", f"{slvt:.2f} ({figures['slvt']} of {figures['standard']})",
                      f"<= {SLVT_BOUND_PCT:g}", slvt <= SLVT_BOUND_PCT, path)
        except Failure as failure:
            table.error(level, "flops behind clock gates and SLVT cells", str(failure))

    # SRAM enables in netlist simulation
    if "enables" in args.only:
        try:
            period = json.loads(Path(args.design).read_text())["clocks"][0]["period_ns"]
            enables = enable_figures(args.enables, {level: netlists[level] for level in levels}, period)
            idle, partial = enables["idle"], enables["partial_load"]
            for level in levels:
                part = "slice" if level == "ptw_slice" else "top"
                table.row(level, f"SRAM enables in idle cycles ({idle['cycles']} cycles)", str(idle[part]), "0",
                          idle[part] == 0, idle["path"])
            if "ptw_slice" in levels:
                say(f"idle slices under partial load: {', '.join(partial['idle_slices'])}")
                table.row("ptw_slice", f"SRAM enables in idle slices under partial load ({partial['cycles']} cycles)",
                          str(partial["slice"]), "0", partial["slice"] == 0, partial["path"])
            for workload, result in enables.items():
                for probe in result["asserted"][:8]:
                    say(f"{workload}: enable asserted at {probe}")
                if "ptw_top" not in levels and result["netlists"].get("ptw_top") == "rtl":
                    say(f"{workload}: the top ran as RTL")
        except Failure as failure:
            for level in levels:
                table.error(level, "SRAM enables in idle cycles and idle slices", str(failure))

    # Write the table
    summary = Path(args.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text(table.text())
    say(f"wrote {summary}")
    if table.failed:
        say(f"FAILED: {len(table.failed)} figure(s) missed or not computed")
        return 1
    left_out = [part for part in ("power", "netlist", "enables") if part not in args.only]
    say("every figure within its bound" + (f"; not judged: {', '.join(left_out)}" if left_out else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power targets of the walker levels")
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

    run = commands.add_parser("simulate", help="run a workload on the netlists and record the SRAM enables")
    run.add_argument("--workload", required=True, choices=("idle", "partial_load"))
    run.add_argument("--slice-netlist")
    run.add_argument("--top-netlist")
    run.add_argument("--design", default="designs/ptw_top.json")
    run.add_argument("--out", default="build/power/enables")
    run.add_argument("--liberty", default=liberty)
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--minutes", type=int, default=60)

    check = commands.add_parser("report", help="judge the power targets and write the summary")
    check.add_argument("levels", nargs="+", choices=("ptw_slice", "ptw_top"))
    check.add_argument("--runs", default="build/power")
    check.add_argument("--netlist", action="append", help="LEVEL=PATH, default RUNS/LEVEL-full_load/layout/final.v")
    check.add_argument("--enables", default="build/power/enables")
    check.add_argument("--summary", default="build/power/summary.txt")
    check.add_argument("--liberty", default=liberty)
    check.add_argument("--design", default="designs/ptw_top.json")
    check.add_argument("--only", nargs="+", default=["power", "netlist", "enables"],
                       choices=("power", "netlist", "enables"))

    args = parser.parse_args()
    try:
        return simulate(args) if args.command == "simulate" else report(args)
    except Failure as failure:
        say(f"FAILED: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

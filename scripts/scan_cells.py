# Cell models and netlist reading for the gate-level checks

import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "sim" / "macros").glob("*.sv"))
OWN_CELL_MODELS = sorted((ROOT / "sim" / "cells").glob("*.sv"))
FLAVOURS = ("L", "SL", "R")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")

# Flop outputs switch this long after the clock, so that a flop behind a clock gate never sees the new value
# of a flop on the ungated clock in the same edge. Every delay elsewhere is zero.
CLOCK_TO_OUTPUT_NS = 0.02


class CheckError(Exception):
    pass


def progress(tag, text):
    print(f"{tag}: {text}", flush=True)


def fail(tag, text):
    print(f"{tag}: FAIL: {text}", flush=True)
    sys.exit(1)


# Find Icarus 13 or later, never the old one in /usr/bin; ICARUS names the compiler to use instead
def find_icarus():
    if os.environ.get("ICARUS"):
        candidates = [os.environ["ICARUS"]]
    else:
        candidates = ["/usr/local/bin/iverilog", shutil.which("iverilog")]
    for compiler in candidates:
        if not compiler or not os.access(compiler, os.X_OK) or compiler.startswith("/usr/bin/"):
            continue
        runner = os.path.join(os.path.dirname(compiler), "vvp")
        if not os.access(runner, os.X_OK):
            continue
        banner = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout
        match = re.search(r"Icarus Verilog version (\d+)", banner)
        if match and int(match.group(1)) >= 13:
            return compiler, runner
    raise CheckError(f"no Icarus Verilog 13 or later among {[c for c in candidates if c]} (/usr/bin is excluded)")


def platform_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", f.name).group(1) for f in files}
    if not {"AO", "OA", "INVBUF", "SIMPLE", "SEQ"} <= groups:
        raise CheckError(f"ASAP7 cell models incomplete in {folder}: found {sorted(groups)}")
    return files


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


# Strip a cell model to its function
# The timing section only feeds the specify block, and the delayed_ nets are driven only by $setuphold,
# so the function reads the pins directly. Sequential outputs get the clock-to-output delay.
def function_only(text, sequential):
    lines = []
    in_timing = False
    for line in text.splitlines():
        if "// Timing" in line:
            in_timing = True
            continue
        if in_timing:
            if "endspecify" in line:
                in_timing = False
            continue
        declared = re.match(r"(\s*wire\s+)(.*);", line)
        if declared and "delayed_" in line:
            names = [n.strip() for n in declared.group(2).split(",")]
            names = [n for n in names if not re.fullmatch(r"delayed_[A-Za-z0-9]+", n)]
            if not names:
                continue
            line = declared.group(1) + ", ".join(names) + ";"
        line = line.replace("delayed_", "")
        if sequential:
            line = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, ", line)
        lines.append(line)
    return "\n".join(lines) + "\n"


# Write the kit's RVT models once for each threshold flavour
def write_cell_library(path):
    skipped = module_names(OWN_CELL_MODELS)
    primitives = {}
    modules = []
    for source in platform_models():
        text = source.read_text()
        sequential = "_SEQ_" in source.name
        for match in re.finditer(r"`ifdef (_udp_def_\w+)\s*\n`else.*?`endif", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.append((match.group(1), function_only(match.group(0), sequential)))
    out = ["`timescale 1ns/1ps", ""]
    out.extend(primitives.values())
    for base, body in modules:
        for flavour in FLAVOURS:
            name = f"{base}_ASAP7_75t_{flavour}"
            if name not in skipped:
                out.append(body.replace(f"{base}_ASAP7_75t_R", name, 1))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(out))


# List the instances of each master, module by module
def netlist_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        body = match.group(2)
        cells = {}
        for inst in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
            master, name = inst.group(1), inst.group(2)
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            cells.setdefault(master, []).append(name.lstrip("\\"))
        modules[match.group(1)] = {"body": body, "cells": cells}
    if not modules:
        raise CheckError(f"no module found in {path}")
    return modules


# Read the ports of one module in order: name, direction, width, lowest bit
def module_ports(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{module}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"module {module} not found in {path}")
    order = [name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;",
                            match.group(2), re.M):
        width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 1
        low = min(int(decl.group(3)), int(decl.group(4))) if decl.group(2) else 0
        ports[decl.group(5).lstrip("\\")] = (decl.group(1), width, low)
    missing = [name for name in order if name not in ports]
    if missing:
        raise CheckError(f"ports of {module} without a declaration: {missing[:5]}")
    return [(name, *ports[name]) for name in order]


# Write empty models for cells without signal pins, and list the masters still without a model
def missing_models(masters, known):
    empty = []
    missing = []
    for master in sorted(masters - known):
        if PHYSICAL_ONLY.match(master):
            empty.append(f"module {master}();\nendmodule\n")
        else:
            missing.append(master)
    return "".join(empty), missing


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Gather the kit's models in every flavour, the own cell and macro models and the empty ones
def simulation_models(out, netlists):
    cells = Path(out) / "cells.v"
    write_cell_library(cells)
    known = module_names([cells, *OWN_CELL_MODELS, *MACRO_MODELS, *netlists])
    used = set()
    for path in netlists:
        for module in netlist_modules(path).values():
            used.update(module["cells"])
    empty, missing = missing_models(used, known)
    if missing:
        raise CheckError(f"no simulation model for {missing}")
    physical = Path(out) / "physical.v"
    physical.write_text(empty)
    return [cells, physical, *OWN_CELL_MODELS, *MACRO_MODELS]


# Run a tool, echo its tagged lines as they come, and stop it after the given time
def run(command, log, seconds, what, tag, product=None):
    lines = []
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(seconds, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(tag):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            timer.cancel()
    if process.returncode != 0 and time.monotonic() - started >= seconds:
        raise CheckError(f"{what} did not finish in {seconds} s, see {log}")

    # Icarus can exit with 0 after hundreds of errors, so its log and product are read too
    errors = [line for line in lines if re.search(r": error:|syntax error|I give up", line)]
    if process.returncode != 0 or errors or (product and not Path(product).is_file()):
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{what} failed (exit {process.returncode}), see {log}:\n{tail}")
    return "\n".join(lines)

#!/usr/bin/env python3
"""Slice Liberty against sign-off"""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODE = "shift"
TOLERANCE_PS = 20.0


class Missing(Exception):
    pass


def say(line):
    print(f"handoff_liberty: {line}", flush=True)


def read(path):
    if not path.is_file():
        raise Missing(f"missing input {path}")
    return path.read_text()


def group(text, start):
    """Return the text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def subgroups(text, name):
    found = []
    for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*{{", text):
        found.append((match.group(1).strip().strip('"'), group(text, match.start())))
    return found


def numbers(text, key):
    match = re.search(rf'\b{key}\s*\(\s*"([^"]*)"\s*\)', text)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def pin_timing(liberty, port):
    """The timing groups of one port as (timing_type, related_pin, body)."""
    match = re.search(rf'\bpin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*{{', liberty)
    if not match:
        raise Missing(f"the Liberty has no pin {port}")
    body = group(liberty, match.start())
    arcs = []
    for _, timing in subgroups(body, "timing"):
        kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
        related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?', timing)
        arcs.append((kind.group(1) if kind else "", related.group(1).strip() if related else "", timing))
    return arcs


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if x <= axis[low + 1] or low == len(axis) - 2:
            high = low + 1
            share = (x - axis[low]) / (axis[high] - axis[low])
            return values[low] + share * (values[high] - values[low])


def liberty_setup(liberty, port, clock, edge):
    for kind, related, timing in pin_timing(liberty, port):
        if kind == "setup_rising" and related == clock:
            for _, table in subgroups(timing, f"{edge}_constraint"):
                values = numbers(table, "values")
                if values and len(values) == 1:
                    return values[0]
    raise Missing(f"the Liberty has no scalar setup_rising {edge}_constraint on {port} against {clock}")


def liberty_clock_to_output(liberty, port, clock, load):
    delays = {}
    for kind, related, timing in pin_timing(liberty, port):
        if kind == "rising_edge" and related == clock:
            for edge in ("rise", "fall"):
                for _, table in subgroups(timing, f"cell_{edge}"):
                    axis = numbers(table, "index_1")
                    values = numbers(table, "values")
                    if axis and values and len(axis) == len(values):
                        delays[edge] = interpolate(axis, values, load)
    if len(delays) != 2:
        raise Missing(f"the Liberty has no rising_edge cell_rise and cell_fall tables on {port} against {clock}")
    return delays


def paths(report):
    """Split a timing report into paths: (startpoint line, endpoint line, lines)."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", report):
        if block.startswith("Startpoint: "):
            lines = block.splitlines()
            found.append((lines[0], lines[1], lines))
    return found


def path_rows(lines):
    """Rows of a full path report as (delay, time, edge, description), read by the report's columns."""
    header = next((line for line in lines if line.startswith("Fanout")), None)
    if header is None:
        raise ValueError("the path has no column header")
    delay_end = header.index("Delay") + len("Delay")
    time_end = header.index("Time") + len("Time")
    rows = []
    for line in lines[lines.index(header) + 2:]:
        if len(line) <= time_end or line.startswith("---"):
            continue
        delay, time = line[delay_end - 10:delay_end].strip(), line[time_end - 10:time_end].strip()
        if not re.fullmatch(r"-?\d+\.\d+", time):
            continue
        rest = line[time_end:].strip()
        edge = rest[0] if rest[:2] in ("^ ", "v ") else None
        rows.append((float(delay) if delay else None, float(time), edge, rest[2:] if edge else rest))
    return rows


def find_row(rows, test, what):
    for row in rows:
        if test(row[3]):
            return row
    raise ValueError(f"no {what} line in the path")


def derates(sdc):
    found = {}
    for side in ("early", "late"):
        match = re.search(rf"^set_timing_derate -{side} ([\d.]+)$", sdc, re.M)
        if not match:
            raise Missing(f"sign-off's effective.sdc has no global -{side} derate")
        found[side] = float(match.group(1))
    return found


def port_delay(sdc, command, port):
    pattern = rf"^{command} ([\d.]+) -clock \[get_clocks {{(\S+)}}\] -max .*-reference_pin \[get_pins {{(\S+)}}\] \[get_ports {{{re.escape(port)}}}\]$"
    match = re.search(pattern, sdc, re.M)
    if not match:
        raise Missing(f"sign-off's effective.sdc has no {command} -max with a reference pin on {port}")
    return float(match.group(1)), match.group(2), match.group(3)


def clock_figures(sdc, clock):
    period = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", sdc, re.M)
    uncertainty = re.search(rf"^set_clock_uncertainty -setup ([\d.]+) {clock}$", sdc, re.M)
    if not period or not uncertainty:
        raise Missing(f"sign-off's effective.sdc has no period or setup uncertainty for {clock}")
    return float(period.group(1)), float(uncertainty.group(1))


def check_corner(liberty_dir, signoff_dir, corner):
    """Compare one corner; return a list of (verdict, line)."""
    liberty_path = liberty_dir / f"ptw_slice_{corner}.lib"
    liberty = read(liberty_path)
    library = re.search(r"^library\s*\(\s*\"?(\w+)", liberty)
    if not library or library.group(1) != f"ptw_slice_{corner}":
        raise Missing(f"{liberty_path} is not the library ptw_slice_{corner}")
    timing_dir = signoff_dir / "timing" / MODE / corner
    report = read(timing_dir / "setup.rpt")
    sdc = read(timing_dir / "effective.sdc")
    facts = read(timing_dir / "sta.tsv")
    factor = derates(sdc)
    results = []

    # Input to register: sign-off's first printed path from an input port
    chosen = [path for path in paths(report) if "(input port clocked by" in path[0] and "flip-flop" in path[1]]
    if not chosen:
        raise Missing(f"{timing_dir}/setup.rpt prints no path from an input port to a register")
    start_line, end_line, lines = chosen[0]
    port, clock = re.match(r"Startpoint: (\S+) \(input port clocked by (\w+)\)", start_line).groups()
    register = re.match(r"Endpoint: (\S+)", end_line).group(1)
    rows = path_rows(lines)
    arrival_at = next(index for index, row in enumerate(rows) if row[3] == "data arrival time")
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:]
    period, uncertainty = clock_figures(sdc, clock)
    reference_row = launch[[index for index, row in enumerate(launch) if row[3] == "input external delay"][0] - 1]
    launch_drive = find_row(launch, lambda text: text == f"{clock} (in)", "launch clock port")[0]
    port_row = find_row(launch, lambda text: text.startswith(f"{port} (in)"), "input port")
    data_row = find_row(launch, lambda text: text.startswith(f"{register}/D"), "register data pin")
    capture_drive = find_row(capture, lambda text: text == f"{clock} (in)", "capture clock port")[0]
    clock_row = find_row(capture, lambda text: text.startswith(f"{register}/CLK"), "register clock pin")
    setup = -find_row(capture, lambda text: text == "library setup time", "setup time")[0]
    pessimism = find_row(capture, lambda text: text == "clock reconvergence pessimism", "pessimism")[0]
    data = (data_row[1] - port_row[1]) / factor["late"]
    latency = (clock_row[1] - period - capture_drive) / factor["early"]
    signoff_setup = 1000 * (data + setup - latency - pessimism)
    edge = "rise" if port_row[2] == "^" else "fall"
    view_setup = liberty_setup(liberty, port, clock, edge)
    difference = view_setup - signoff_setup
    verdict = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
    results.append((verdict, f"{corner} input {port} ({edge}) to {register}/D: Liberty setup {view_setup:.1f} ps, "
                             f"sign-off {signoff_setup:.1f} ps (data {1000 * data:.1f}, clock {1000 * latency:.1f}, "
                             f"setup {1000 * setup:.1f}), difference {difference:+.1f} ps: {verdict}"))

    # Register to output: sign-off's worst output, timed from its slack against the printed reference arrival
    outputs = [line.split("\t") for line in facts.splitlines() if line.startswith("slack\tmax\toutput setup\t")]
    if not outputs:
        raise Missing(f"{timing_dir}/sta.tsv has no output setup slack")
    _, _, _, _, slack, output, launcher = min(outputs, key=lambda fields: float(fields[4]))
    delay, output_clock, reference = port_delay(sdc, "set_output_delay", output)
    _, _, input_reference = port_delay(sdc, "set_input_delay", port)
    if output_clock != clock or reference != input_reference or not reference_row[3].startswith(f"{reference} "):
        raise Missing(f"no printed arrival at {reference}, the reference pin of {output}")
    load = re.search(rf"^set_load -pin_load ([\d.]+) \[get_ports {{{re.escape(output)}}}\]$", sdc, re.M)
    if not load:
        raise Missing(f"sign-off's effective.sdc sets no load on {output}")
    arrival = period + reference_row[1] - uncertainty - delay - float(slack)
    signoff_delay = 1000 * (arrival - launch_drive) / factor["late"]
    view_delays = liberty_clock_to_output(liberty, output, clock, float(load.group(1)))
    view_delay = max(view_delays.values())
    difference = view_delay - signoff_delay
    verdict = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
    results.append((verdict, f"{corner} output {launcher} to {output}: Liberty clock to output {view_delay:.1f} ps at "
                             f"{float(load.group(1)):g} fF, sign-off {signoff_delay:.1f} ps (slack {1000 * float(slack):.1f} "
                             f"against {reference} at {1000 * reference_row[1]:.1f}), difference {difference:+.1f} ps: {verdict}"))
    return results


def check_reader(liberty_dir, reader, setup):
    """Refuse unless the top's sign-off run read these very views, where its setup names them."""
    macro = next((entry for entry in tomllib.loads(read(setup)).get("macro", []) if entry.get("name") == "ptw_slice"), None)
    if macro is None or "lib" not in macro:
        raise Missing(f"{setup} names no Liberty for the ptw_slice macro")
    inputs = json.loads(read(reader / "report.json"))["inputs"]
    for role, corner in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        name = macro["lib"].get(role)
        view = liberty_dir / f"ptw_slice_{corner}.lib"
        digest = hashlib.sha256(read(view).encode()).hexdigest()
        if name not in inputs:
            raise Missing(f"{reader} recorded no {name}, the {role} view that {setup} names")
        if inputs[name] != digest:
            raise Missing(f"{reader} read another {name} than {view}")
        say(f"{corner}: {view} is the {role} view that {setup} names ({name}), as {reader} read it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-dir", type=Path, required=True, help="folder holding ptw_slice_{SS,TT,FF}.lib")
    parser.add_argument("--signoff", type=Path, required=True, help="the slice's sign-off run folder")
    parser.add_argument("--reader", type=Path, help="the top's sign-off run folder, which reads the slice's views")
    parser.add_argument("--reader-setup", type=Path, default=Path("signoff/ptw_top.toml"))
    arguments = parser.parse_args()

    say(f"{arguments.liberty_dir}/ptw_slice_*.lib against {arguments.signoff}/timing/{MODE}, "
        f"tolerance {TOLERANCE_PS:g} ps")
    failed = 0
    for corner in CORNERS:
        try:
            results = check_corner(arguments.liberty_dir, arguments.signoff, corner)
        except (Missing, ValueError) as problem:
            say(f"{corner}: FAIL {problem}")
            failed += 1
            continue
        for verdict, line in results:
            say(line)
            failed += verdict != "pass"
    if arguments.reader:
        try:
            check_reader(arguments.liberty_dir, arguments.reader, arguments.reader_setup)
        except Missing as problem:
            say(f"FAIL {problem}")
            failed += 1
    if failed:
        say(f"FAIL {failed} of the comparisons at {', '.join(CORNERS)}")
        return 1
    say(f"PASS {2 * len(CORNERS)} arcs at {', '.join(CORNERS)} within {TOLERANCE_PS:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

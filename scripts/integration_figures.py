#!/usr/bin/env python3
# Integration figures of the top

import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SETUP_CORNER = "SS"

# Budget table rows: label, direction (None for both) and base-name pattern
BUDGET_GROUPS = (
    ("miss_valid, miss_vpn, miss_tag (in)", "input", r"miss_(valid|vpn|tag)"),
    ("miss_ready (out)", "output", r"miss_ready"),
    ("fill_* (out)", "output", r"fill_\w+"),
    ("l2_req_ready, l2_rsp_* (in)", "input", r"l2_req_ready|l2_rsp_\w+"),
    ("l2_req_valid, l2_req_line, l2_req_id, l2_rsp_ready (out)", "output", r"l2_req_(valid|line|id)|l2_rsp_ready"),
    ("pass_in (in)", "input", r"pass_in"),
    ("pass_out (out)", "output", r"pass_out"),
    ("ring_in_* (in)", "input", r"ring_in_\w+"),
    ("ring_out_* (out)", "output", r"ring_out_\w+"),
    ("scan_in, scan_out", None, r"scan_in|scan_out"),
)

# Ports the budget table leaves out
UNBUDGETED_GROUPS = (
    ("core_clk, ring_clk (clocks)", "input", r"core_clk|ring_clk"),
    ("core_rst_n, ring_rst_n (resets)", "input", r"core_rst_n|ring_rst_n"),
    ("test_mode, scan_en (test controls)", "input", r"test_mode|scan_en"),
)

# Edge table rows
PIN_GROUPS = (
    ("miss_valid, miss_ready, miss_vpn, miss_tag", r"miss_\w+"),
    ("fill_*", r"fill_\w+"),
    ("l2_req_*, l2_rsp_*", r"l2_(req|rsp)_\w+"),
    ("pass_in", r"pass_in"),
    ("pass_out", r"pass_out"),
    ("ring_clk, ring_rst_n, ring_in_*, ring_out_*", r"ring_\w+"),
    ("core_clk, core_rst_n, test_mode, scan_en", r"core_clk|core_rst_n|test_mode|scan_en"),
    ("scan_in, scan_out", r"scan_in|scan_out"),
)
EDGES = ("west", "east", "south", "north")

# Clock report rows per level
CLOCK_LEVELS = (
    ("ptw_top", "top's own registers", ("core_clk", "ring_clk")),
    ("ptw_slice", "slice alone", ("core_clk",)),
)


class Failure(Exception):
    pass


def say(text):
    print(f"integration_figures: {text}", file=sys.stderr, flush=True)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def picoseconds(nanoseconds):
    return f"{nanoseconds * 1000:+.1f}"


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def need(path, what):
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


# Port grouping

def grouped(ports, groups):
    members = {label: [] for label, *_ in groups}
    loose = []
    for port, direction in sorted(ports.items()):
        found = [label for label, wanted, pattern in groups
                 if re.fullmatch(pattern, base_name(port)) and wanted in (None, direction)]
        if len(found) > 1:
            raise Failure(f"port {port} falls in {len(found)} groups: {'; '.join(found)}")
        if found:
            members[found[0]].append(port)
        else:
            loose.append(f"{port} ({direction})")
    return members, loose


# Timing facts

class Timing:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.worst = {}
        self.references = {}
        self.rows = 0
        self.setup = {}
        self.hold = {}


def read_timing(path):
    timing = Timing(path)
    lines = need(path, "timing facts").read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    # Refuse a file the timer did not finish
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: no 'end' line at the bottom, so the file is cut short")

    slacks = []
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "inout", "tristate", "bidirect"):
                raise Failure(f"{where}: cannot read port row '{line[:120]}'")
            timing.ports[fields[1]] = fields[2]
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") or not fields[5]:
                raise Failure(f"{where}: cannot read slack row '{line[:120]}'")
            slacks.append((where, fields[1], fields[2], fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Failure(f"{where}: cannot read worst row '{line[:120]}'")
            timing.worst[fields[1]] = number(fields[2], where)
        elif kind == "reference":
            if len(fields) != 4:
                raise Failure(f"{where}: cannot read reference row '{line[:120]}'")
            timing.references[fields[1]] = number(fields[3], where)
    if not timing.ports:
        raise Failure(f"{path}: no port rows")
    if not slacks:
        raise Failure(f"{path}: no slack rows")
    if set(timing.worst) != {"max", "min"}:
        raise Failure(f"{path}: no worst max and min rows")

    # Credit each row to the output it ends at and to the input it starts from
    for where, side, role, at_port, slack, end, start in slacks:
        table = timing.setup if side == "max" else timing.hold
        credited = []
        if at_port:
            if timing.ports.get(end) != "output":
                raise Failure(f"{where}: endpoint {end} is flagged as a port but is not an output port")
            credited.append(end)
        if timing.ports.get(start) == "input":
            credited.append(start)
        for port in credited:
            if port not in table or slack < table[port][0]:
                table[port] = (slack, role)
    timing.rows = len(slacks)
    return timing


def worst_of(ports, table):
    found = [(table[port][0], port, table[port][1]) for port in ports if port in table]
    return min(found) if found else None


def slack_text(found, corner=None):
    if found is None:
        return "no path in sta.tsv"
    slack, port, role = found
    text = picoseconds(slack)
    if corner:
        text += f" at {corner}"
    text += f" ({port}"
    if role not in ("setup", "hold", "output setup", "output hold"):
        text += f", {role}"
    return text + ")"


def port_figures(signoff):
    timings = {}
    for mode in MODES:
        for corner in CORNERS:
            path = signoff / "timing" / mode / corner / "sta.tsv"
            say(f"reading {path}")
            timing = read_timing(path)
            say(f"  {len(timing.ports)} ports, {timing.rows} slack rows")
            timings[mode, corner] = timing

    # Hold every mode and corner to one port list
    first = timings[MODES[0], CORNERS[0]]
    for timing in timings.values():
        if timing.ports != first.ports:
            differing = sorted(set(timing.ports.items()) ^ set(first.ports.items()))
            raise Failure(f"{timing.path} lists other ports than {first.path}: "
                          f"{', '.join(name for name, _ in differing[:8])}")

    groups = BUDGET_GROUPS + UNBUDGETED_GROUPS
    members, loose = grouped(first.ports, groups)
    if loose:
        raise Failure(f"{len(loose)} port(s) of {first.path} fall in no group: {', '.join(loose[:20])}"
                      + (" ..." if len(loose) > 20 else ""))
    empty = [label for label, *_ in groups if not members[label]]
    if empty:
        raise Failure(f"no port of {first.path} falls in group(s): {'; '.join(empty)}")

    print("Port budgets and slack (ps)")
    print(f"  source: {signoff}/timing/MODE/CORNER/sta.tsv")
    print("  an input counts the paths that start at it, an output those that end at it")
    print("  sta.tsv keeps each endpoint's worst path only, so an input shows no path when every endpoint it")
    print("  reaches has a worse one from elsewhere, and an input's figure can sit above its true worst")
    width = max(len(label) for label, *_ in groups)
    for mode in MODES:
        print()
        print(f"  mode {mode}")
        print(f"    {'ports':<{width}}  {'bits':>4}  {'setup at ' + SETUP_CORNER:<28}  worst hold")
        for label, *_ in groups:
            if label == UNBUDGETED_GROUPS[0][0]:
                print("    not in the table")
            ports = members[label]
            setup = worst_of(ports, timings[mode, SETUP_CORNER].setup)
            holds = [(found, corner) for corner in CORNERS
                     if (found := worst_of(ports, timings[mode, corner].hold))]
            hold = min(holds, key=lambda pair: pair[0][0]) if holds else (None, None)
            print(f"    {label:<{width}}  {len(ports):>4}  {slack_text(setup):<28}  {slack_text(*hold)}")

    print()
    print("  worst of all endpoints (sta.tsv 'worst' rows)")
    for mode in MODES:
        cells = "  ".join(f"{corner} {picoseconds(timings[mode, corner].worst['max'])} / "
                          f"{picoseconds(timings[mode, corner].worst['min'])}" for corner in CORNERS)
        print(f"    {mode:<5}  setup / hold  {cells}")
    return timings


# Pins by edge

def read_lef(path):
    say(f"reading {path}")
    text = need(path, "LEF abstract").read_text()
    macros = {}
    macro = pin = None
    in_obstruction = False
    layer = None
    for line_number, raw in enumerate(text.split("\n"), 1):
        where = f"{path}:{line_number}"
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue
        if keyword == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise Failure(f"{where}: cannot read SIZE '{raw.strip()}'")
            macro["size"] = (number(words[1], where), number(words[3], where))
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (number(words[1], where), number(words[2], where))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif keyword == "OBS":
            in_obstruction = True
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Failure(f"{where}: cannot read RECT '{raw.strip()}'")
            x0, y0, x1, y1 = (number(value, where) for value in values)
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif pin is not None and keyword in ("POLYGON", "VIA"):
            raise Failure(f"{where}: pin shapes other than RECT are not read: '{raw.strip()}'")
        elif pin is not None and keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    if not macros:
        raise Failure(f"{path}: no MACRO")
    if len(macros) > 1 and "ptw_top" not in macros:
        raise Failure(f"{path}: {len(macros)} macros and none is ptw_top")
    found = macros.get("ptw_top") or next(iter(macros.values()))
    if found["size"] is None:
        raise Failure(f"{path}: macro {found['name']} has no SIZE")
    if found["origin"] != (0.0, 0.0):
        raise Failure(f"{path}: macro {found['name']} has ORIGIN {found['origin']}, which is not read")
    return found


def pin_edge(name, shapes, width, height, path):
    # Allow half a database unit at the die edge
    tolerance = 0.0005
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        touched = {edge for edge, hit in (("west", x0 <= tolerance), ("east", x1 >= width - tolerance),
                                           ("south", y0 <= tolerance), ("north", y1 >= height - tolerance)) if hit}
        if len(touched) != 1:
            raise Failure(f"{path}: pin {name} rectangle ({x0}, {y0}) ({x1}, {y1}) touches "
                          + (", ".join(sorted(touched)) if touched else "no die edge"))
        edges |= touched
    if len(edges) != 1:
        raise Failure(f"{path}: pin {name} stands on edges {', '.join(sorted(edges))}")
    return edges.pop()


def edge_figures(path, timing_ports):
    macro = read_lef(path)
    width, height = macro["size"]
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    say(f"  macro {macro['name']}, {len(signals)} signal pins, {len(supplies)} supply pins")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise Failure(f"{path}: pin {name} has no rectangle")

    # Hold the abstract to the timed ports
    if set(signals) != set(timing_ports):
        missing = sorted(set(timing_ports) - set(signals))
        extra = sorted(set(signals) - set(timing_ports))
        raise Failure(f"{path} and sta.tsv list other ports: {len(missing)} only in sta.tsv ({', '.join(missing[:5])}), "
                      f"{len(extra)} only in the LEF ({', '.join(extra[:5])})")

    members, loose = grouped({name: pin["direction"] for name, pin in signals.items()},
                             tuple((label, None, pattern) for label, pattern in PIN_GROUPS))
    if loose:
        raise Failure(f"{len(loose)} pin(s) of {path} fall in no group: {', '.join(loose[:20])}")

    # Gather pins by edge and group
    rows = {}
    for label, _ in PIN_GROUPS:
        for name in members[label]:
            shapes = signals[name]["shapes"]
            edge = pin_edge(name, shapes, width, height, path)
            row = rows.setdefault((edge, label), {"pins": 0, "layers": {}, "low": math.inf, "high": -math.inf})
            row["pins"] += 1
            for layer in sorted({shape[0] for shape in shapes}):
                row["layers"][layer] = row["layers"].get(layer, 0) + 1
            along = [(shape[2], shape[4]) if edge in ("west", "east") else (shape[1], shape[3]) for shape in shapes]
            row["low"] = min(row["low"], min(low for low, _ in along))
            row["high"] = max(row["high"], max(high for _, high in along))

    print()
    print(f"Top pins by edge (um), source: {path}")
    print(f"  macro {macro['name']}, SIZE {width:g} BY {height:g}")
    width_label = max(len(label) for label, _ in PIN_GROUPS)
    print(f"    {'edge':<5}  {'ports':<{width_label}}  {'pins':>4}  {'layer':<20}  span")
    for edge in EDGES:
        for label, _ in PIN_GROUPS:
            row = rows.get((edge, label))
            if row is None:
                continue
            layers = row["layers"]
            if len(layers) == 1:
                layer_text = next(iter(layers))
            else:
                layer_text = ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))
            axis = "y" if edge in ("west", "east") else "x"
            print(f"    {edge:<5}  {label:<{width_label}}  {row['pins']:>4}  {layer_text:<20}  "
                  f"{axis} {row['low']:.1f} to {row['high']:.1f}")
    for name, pin in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        print(f"    {name}: {pin['use'].lower()} pin, {len(pin['shapes'])} rectangles on {', '.join(layers)}")


# Clock insertion delay

def read_clock_report(path):
    say(f"reading {path}")
    lines = path.read_text().split("\n")
    found = {}
    corner = columns = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        heading = re.match(r"^(SS|TT|FF) clock arrival at ", line)
        if heading:
            corner = heading.group(1)
            columns = None
            continue
        if corner and columns is None and line.split()[:1] == ["section"]:
            columns = line.split()
            if columns[-7:] != ["clock", "pins", "min", "mean", "max", "skew", "sign-off"]:
                raise Failure(f"{where}: unexpected columns '{line}'")
            header = line
            continue
        if columns is None:
            continue
        if not line.strip() or re.match(r"^(PASS|FAIL)\b", line):
            corner = columns = None
            continue
        words = line.split()
        if len(words) < 8:
            raise Failure(f"{where}: cannot read clock arrival row '{line}'")
        section = " ".join(words[:-7])
        clock = words[-7]
        mean = number(words[-4], where)
        key = (corner, section, clock)

        # The report repeats the first corner's tables at its end, so a repeat must agree
        if key in found and found[key][0] != mean:
            raise Failure(f"{where}: {corner} {section} {clock} mean {mean} differs from an earlier {found[key][0]}")
        found.setdefault(key, (mean, words[-1], line, header))
    return found


def clock_figures(path, timings, report, report_path):
    print()
    print(f"Clock insertion delay, mean arrival at the registers (ps), source: {path}")
    if not path.is_file():
        say(f"{path} is not present")
        print("  not present")
        return
    found = read_clock_report(path)
    missing = [f"{corner} {section} {clock}" for corner in CORNERS for _, section, clocks in CLOCK_LEVELS
               for clock in clocks if (corner, section, clock) not in found]
    if missing:
        raise Failure(f"{path} has no row for: {'; '.join(missing)}")

    header = next(iter(found.values()))[3]
    print(f"        {header}")
    for _, section, clocks in CLOCK_LEVELS:
        for clock in clocks:
            for corner in CORNERS:
                print(f"    {corner}  {found[corner, section, clock][2]}")

    # List both columns, since the port budgets count from the sign-off one
    print()
    print(f"    {'clock pin':<22}  " + "  ".join(f"{corner + ' mean / sign-off':>20}" for corner in CORNERS))
    for level, section, clocks in CLOCK_LEVELS:
        for clock in clocks:
            cells = "  ".join(f"{found[corner, section, clock][0]:>11.1f} / {found[corner, section, clock][1]:>6}"
                              for corner in CORNERS)
            print(f"    {clock + ' of ' + level:<22}  {cells}")

    # Hold the top's sign-off column to the mean arrival that the run timed against
    for clock in CLOCK_LEVELS[0][2]:
        for corner in CORNERS:
            column = number(found[corner, "top's own registers", clock][1], str(path))
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if report is not None:
                if key not in report["figures"]:
                    raise Failure(f"{report_path}: no figures.{key}")
                run, tolerance, source = report["figures"][key] * 1000, 0.05, f"{report_path} figures.{key}"
            else:
                # The reference row is the register nearest the mean, so it sits a fraction of a ps off it.
                timing = timings["func", corner]
                if clock not in timing.references:
                    raise Failure(f"{timing.path} has no reference row for {clock}")
                run, tolerance, source = timing.references[clock] * 1000, 1.0, f"{timing.path} reference row"
            if abs(column - run) > tolerance + 1e-9:
                raise Failure(f"{path}: {corner} {clock} sign-off arrival {column:.1f} ps differs from {run:.3f} ps "
                              f"in {source}; the report belongs to another database")
    basis = f"{report_path} clock_arrival figures" if report is not None else "the func sta.tsv reference rows"
    print(f"    top's sign-off column agrees with {basis}")


# Verdict and IR

def read_report(path):
    if not path.is_file():
        say(f"{path} is not present")
        return None
    say(f"reading {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot read JSON: {error}")
    if not isinstance(report, dict):
        raise Failure(f"{path}: not a JSON object")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise Failure(f"{path}: no '{key}'")
    return report


def verdict_figures(path, report, timings):
    print()
    print(f"Verdict and IR, source: {path}")
    if report is None:
        print("  not present")
        return
    figures = report["figures"]
    print(f"    verdict {report['verdict']}, release {report.get('release')}")

    drops = {key: value for key, value in figures.items() if key.startswith("ir_")}
    if not drops:
        raise Failure(f"{path}: no ir_ figure under 'figures'")
    for key, value in sorted(drops.items()):
        print(f"    figures.{key} = {value:.4g}")
    ir = report["checks"].get("ir")
    if not ir or not ir.get("items"):
        raise Failure(f"{path}: no items under checks.ir")
    print(f"    checks.ir: {ir.get('status')}")
    for item in ir["items"]:
        print(f"      {item.get('name')}: {item.get('status')}, {item.get('text')}")
    for note in ir.get("notes", []):
        print(f"      note: {note}")

    # Hold the run's worst slacks to those of sta.tsv
    for (mode, corner), timing in timings.items():
        for side, check in (("max", "setup"), ("min", "hold")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise Failure(f"{path}: no figures.{key}")
            if abs(figures[key] - timing.worst[side]) > 5e-7:
                raise Failure(f"{path}: figures.{key} = {figures[key]} differs from {timing.path} worst {side} "
                              f"{timing.worst[side]}; the folder mixes runs")
    print("    worst setup and hold of every mode and corner agree with the sta.tsv files")


def main():
    parser = argparse.ArgumentParser(description="Integration figures of the top from a sign-off run")
    parser.add_argument("--signoff", default="build/signoff/ptw_top")
    parser.add_argument("--lef", default="build/ptw_top/ptw_top.lef")
    parser.add_argument("--clock-report", default="build/clock-report/report.txt")
    args = parser.parse_args()
    signoff = Path(args.signoff)

    try:
        if not signoff.is_dir():
            raise Failure(f"sign-off folder {signoff} is missing")
        need(Path(args.lef), "LEF abstract")
        timings = port_figures(signoff)
        edge_figures(Path(args.lef), timings[MODES[0], CORNERS[0]].ports)
        report_path = signoff / "report.json"
        report = read_report(report_path)
        clock_figures(Path(args.clock_report), timings, report, report_path)
        verdict_figures(report_path, report, timings)
    except Failure as failure:
        sys.stdout.flush()
        say(f"FAILED: {failure}")
        return 1
    except OSError as error:
        sys.stdout.flush()
        say(f"FAILED: {error}")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

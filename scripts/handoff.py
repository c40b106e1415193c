#!/usr/bin/env python3
"""Hand-off views and reports"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
WORKLOADS = ("full_load", "partial_load", "idle")
RAILS = ("VDD", "VSS")
TIMING_REPORTS = ("setup", "hold", "min_pulse_width", "min_period", "max_skew", "max_slew", "max_capacitance",
                  "max_fanout")
SLACK_TOLERANCE_PS = 0.01


class Refused(Exception):
    pass


def say(line):
    print(f"handoff: {line}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise Refused(f"missing input {path}")
    return Path(path)


hashes = {}


def sha256(path):
    path = Path(path)
    if path not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


def same(first, second):
    return sha256(need(first)) == sha256(need(second))


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True).stdout


tracked = set(git("ls-files", "-z").decode().split("\0"))
commit = git("rev-parse", "--short", "HEAD").decode().strip()


def committed_sha256(name):
    """The file as committed at HEAD when git tracks it, else as it stands in build/."""
    if name in tracked:
        return hashlib.sha256(git("show", f"HEAD:{name}")).hexdigest()
    return sha256(name) if Path(name).is_file() else None


def current_run(run, level):
    """Read a sign-off run's report and refuse it unless it was made from the committed sources and current build."""
    report = json.loads(need(Path(run) / "report.json").read_text())
    if report.get("name") != level:
        raise Refused(f"{run} is a run of {report.get('name')}, not {level}")
    changed = [name for name, digest in report["inputs"].items() if committed_sha256(name) != digest]
    if changed:
        shown = ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
        raise Refused(f"{run} was made from other versions of {shown} than commit {commit} and build/ hold")
    if not same(Path(run) / "layout/final.odb", f"build/{level}/final.odb"):
        raise Refused(f"{run} timed another database than build/{level}/final.odb")
    if not same(Path(run) / "layout/final.v", f"build/{level}/final.v"):
        raise Refused(f"{run} wrote another netlist than build/{level}/final.v")
    edited = [name for name in report["inputs"] if name in tracked and committed_sha256(name) != sha256(name)]
    note = f"; uncommitted edits to {', '.join(edited)} are not part of it" if edited else ""
    say(f"{run}: {len(report['inputs'])} inputs as at commit {commit}, verdict {report['verdict']}{note}")
    return report


class Delivery:
    def __init__(self, out, sources):
        self.out = Path(out)
        self.sources = Path(sources)
        self.lines = []

    def copy(self, source, name):
        target = self.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(source), target)
        self.lines.append(f"{name}\t{source}")

    def write(self, name, text, source):
        target = self.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        self.lines.append(f"{name}\t{source}")

    def discard(self):
        for line in self.lines:
            (self.out / line.split("\t")[0]).unlink(missing_ok=True)

    def close(self):
        self.sources.parent.mkdir(parents=True, exist_ok=True)
        self.sources.write_text("".join(line + "\n" for line in self.lines))
        say(f"wrote {len(self.lines)} files into {self.out}")


def item_lines(check, test):
    lines = []
    for item in check["items"]:
        if test(item["name"]):
            lines.append(f"  {item['name']:<34} {item['status']:<5} {item['text']}")
    return lines


def views(arguments, delivery):
    level = arguments.level
    build = Path("build") / level
    stamp = need(build / "abstract.stamp")
    for line in stamp.read_text().splitlines():
        digest, name = line.split(maxsplit=1)
        if committed_sha256(name) != digest:
            raise Refused(f"the abstract and timing views of {level} were made from another {name}; "
                          f"the flow's abstract rule must remake them")
    say(f"{stamp}: the views were made from these files as at commit {commit}")
    report = current_run(arguments.signoff, level)
    if report["inputs"].get(f"{build}/final.gds") != sha256(need(build / "final.gds")):
        raise Refused(f"{build}/final.gds is not the layout that {arguments.signoff} checked")
    if not same(build / "final.v", Path(arguments.signoff) / "layout/final.v"):
        raise Refused(f"{build}/final.v differs from the netlist that sign-off wrote from the final database")
    delivery.copy(build / "final.gds", f"{level}.gds")
    delivery.copy(build / f"{level}.lef", f"{level}.lef")
    for corner in CORNERS:
        delivery.copy(build / f"{level}_{corner}.lib", f"{level}_{corner}.lib")
    delivery.copy(build / "final.v", f"{level}.v")


def parasitics(arguments, delivery):
    current_run(arguments.signoff, arguments.level)
    for corner in CORNERS:
        delivery.copy(Path(arguments.signoff) / f"parasitics/{corner}.spef", f"{arguments.level}_{corner}.spef")


def timing(arguments, delivery):
    report = current_run(arguments.signoff, arguments.level)
    for mode in MODES:
        for corner in CORNERS:
            folder = Path(arguments.signoff) / "timing" / mode / corner
            lines = [f"{arguments.level} timing, {mode} mode, {corner} corner",
                     f"From sign-off run {arguments.signoff} (verdict {report['verdict']}), {folder}",
                     f"Constraints: {arguments.level}.{mode}.{corner}.sdc", "", "Sign-off items:"]
            for name in ("slack", "clocks", "electrical"):
                check = report["checks"].get(name)
                if check is None:
                    raise Refused(f"{arguments.signoff}/report.json has no {name} check")
                lines += item_lines(check, lambda item: item.split("/")[1:3] == [mode, corner])
            for kind in TIMING_REPORTS:
                text = need(folder / f"{kind}.rpt").read_text()
                if kind in ("setup", "hold") and "slack" not in text:
                    raise Refused(f"{folder}/{kind}.rpt holds no path")
                lines += ["", f"== {kind}", text.rstrip() or "(empty: nothing to report)"]
            delivery.write(f"reports/timing_{mode}_{corner}.rpt", "\n".join(lines) + "\n", str(folder))


def power_total(workload, run, report):
    check = report["checks"].get("power")
    if check is None or check["status"] == "not run":
        raise Refused(f"{run}/report.json has no power check")
    total = next((item["text"] for item in check["items"] if item["name"] == "total"), "")
    if f"+test={workload}," not in total:
        raise Refused(f"{run} ran {total or 'no workload'}, not {workload}")
    return check, total


def power_lines(level, workload, run, report):
    check, _ = power_total(workload, run, report)
    lines = [f"{level} power, {workload}", f"From run {run} (power check {check['status']})", "", "Figures:"]
    for name, figure in check["figures"].items():
        lines.append(f"  {name:<28} {figure['value']:.4f}")
    lines += ["", "Items:"] + item_lines(check, lambda item: True)
    lines += ["", "Notes:"] + [f"  {note}" for note in check["notes"]]
    return lines


def power(arguments, delivery):
    for workload in WORKLOADS:
        if workload == "full_load":
            run = Path(arguments.signoff)
        else:
            run = Path(arguments.power) / f"{arguments.level}-{workload}"
        report = current_run(run, arguments.level)
        lines = power_lines(arguments.level, workload, run, report)
        delivery.write(f"reports/power_{workload}.rpt", "\n".join(lines) + "\n", str(run))


def ir(arguments, delivery):
    report = current_run(arguments.signoff, arguments.level)
    check = report["checks"].get("ir")
    if check is None or not check["items"]:
        raise Refused(f"{arguments.signoff}/report.json has no IR result")
    _, total = power_total("full_load", arguments.signoff, report)
    for rail in RAILS:
        log = need(Path(arguments.signoff) / f"ir/{rail}.log").read_text()
        if "Worstcase IR drop" not in log:
            raise Refused(f"{arguments.signoff}/ir/{rail}.log holds no IR report")
        lines = [f"{arguments.level} IR drop on {rail} at full load",
                 f"From sign-off run {arguments.signoff}, loaded with its own power check: {total}",
                 f"IR check {check['status']}:"]
        lines += item_lines(check, lambda item: item == f"drop/{rail}")
        lines += [f"  {note}" for note in check["notes"]]
        lines += ["", f"== {arguments.signoff}/ir/{rail}.log", log.rstrip()]
        delivery.write(f"reports/ir_{rail}.rpt", "\n".join(lines) + "\n", f"{arguments.signoff}/ir/{rail}.log")
        delivery.copy(Path(arguments.signoff) / f"ir/{rail}.voltage.csv", f"reports/ir_{rail}_voltage.csv")


def port_delays(text, scale):
    """Port delays of an SDC as {(command, side, clock, reference, port): value in ps}."""
    pattern = re.compile(r"^(set_(?:input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                         r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", re.M)
    found = {}
    for command, value, clock, side, reference, port in pattern.findall(text):
        found[(command, side, clock, reference, port)] = float(value) * scale
    return found


def compare_sdc(arguments):
    level, mode, corner = arguments.level, arguments.mode, arguments.corner
    work = Path(arguments.work)
    copy_text = need(arguments.copy).read_text()
    label = f"{level} {mode} {corner}"

    # Constraints only, nothing that reads another file
    commands = [line for line in copy_text.splitlines() if line.strip() and not line.startswith("#")]
    bad = [line for line in commands if re.match(r"\s*(source|include|read_sdc)\b", line) or "/opt/signoff" in line]
    if bad:
        raise Refused(f"{arguments.copy} still reads another file: {bad[0]}")

    # The plain timer read the copy without a complaint
    log = need(arguments.log).read_text()
    reading = log.split("handoff_sdc: reading ", 1)
    if len(reading) < 2 or "handoff_sdc: read " not in reading[1] or "handoff_sdc: wrote" not in log:
        raise Refused(f"{arguments.log} does not show the copy read to the end")
    complaints = [line for line in reading[1].split("handoff_sdc: read ", 1)[0].splitlines()
                  if re.search(r"warning|error", line, re.I)]
    if complaints:
        raise Refused(f"sta complained while reading the copy: {complaints[0]}")
    say(f"{label}: sta read {arguments.copy} without a warning")

    # The constraints as the two timers hold them
    original_sdc = need(work / f"original.{mode}.{corner}.sdc").read_text()
    copy_sdc = need(work / f"copy.{mode}.{corner}.sdc").read_text()
    if original_sdc != copy_sdc:
        differing = [pair for pair in zip(original_sdc.splitlines(), copy_sdc.splitlines()) if pair[0] != pair[1]]
        first = differing[0] if differing else ("(lengths differ)", "")
        raise Refused(f"the constraints written back differ, original '{first[0]}' against copy '{first[1]}'")
    delays = port_delays(copy_sdc, 1.0)
    clocks = re.findall(r"^create_clock .*$", copy_sdc, re.M)
    if not delays or not clocks:
        raise Refused(f"the constraints written back hold {len(delays)} port delays and {len(clocks)} clocks")
    say(f"{label}: written back alike, port delays {len(delays)}, clocks {len(clocks)}")

    # Clocks and slacks
    original = [line.split("\t") for line in need(work / f"original.{mode}.{corner}.tsv").read_text().splitlines()]
    copied = [line.split("\t") for line in need(work / f"copy.{mode}.{corner}.tsv").read_text().splitlines()]
    if len(original) != len(copied) or not any(fields[0] == "path" for fields in original):
        raise Refused("the two slack reports have different lines")
    shown = []
    for first, second in zip(original, copied):
        if first[0] in ("worst", "negative", "path") and len(first) > 2 and first[2] != "none":
            numbers_apart = abs(float(first[2]) - float(second[2])) > SLACK_TOLERANCE_PS
            if numbers_apart or first[:2] + first[3:] != second[:2] + second[3:]:
                raise Refused(f"{' '.join(first)} in the original, {' '.join(second)} in the copy")
            if first[0] != "negative":
                shown.append(f"{first[1]} {first[2]}")
        elif first != second:
            raise Refused(f"{' '.join(first)} in the original, {' '.join(second)} in the copy")
    say(f"{label}: clocks alike, slacks alike within {SLACK_TOLERANCE_PS} ps: {', '.join(shown)} ps")

    # The same port delays as sign-off's own session at this mode and corner
    effective = Path(arguments.signoff) / f"timing/{mode}/{corner}/effective.sdc"
    signoff_delays = port_delays(need(effective).read_text(), 1000.0)
    missing = sorted(set(signoff_delays) ^ set(delays))
    if missing:
        raise Refused(f"{len(missing)} port delays differ from {effective}, first {missing[0]}")
    apart = [key for key in delays if abs(delays[key] - signoff_delays[key]) > 0.001]
    if apart:
        raise Refused(f"{len(apart)} port delay values differ from {effective}, first {apart[0]}")
    references = sorted({key[3] for key in delays})
    say(f"{label}: port delays and references as in {effective} ({', '.join(references)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("item", choices=("run", "views", "parasitics", "timing", "power", "ir", "compare-sdc"))
    parser.add_argument("level", choices=("ptw_slice", "ptw_top"))
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--power", help="folder of the power runs, LEVEL-WORKLOAD")
    parser.add_argument("--out", help="the level's hand-off folder")
    parser.add_argument("--sources", help="where to list each delivered file with its source")
    parser.add_argument("--mode", choices=MODES)
    parser.add_argument("--corner", choices=CORNERS)
    parser.add_argument("--copy", help="the hand-off SDC")
    parser.add_argument("--work", help="folder with the original's and the copy's reports")
    parser.add_argument("--log", help="log of the sta session that read the copy")
    arguments = parser.parse_args()

    delivery = None
    try:
        if arguments.item == "run":
            current_run(arguments.signoff, arguments.level)
        elif arguments.item == "compare-sdc":
            compare_sdc(arguments)
        else:
            delivery = Delivery(arguments.out, arguments.sources)
            {"views": views, "parasitics": parasitics, "timing": timing, "power": power, "ir": ir}[arguments.item](
                arguments, delivery)
            delivery.close()
    except Refused as problem:
        if delivery:
            delivery.discard()
        say(f"FAIL {arguments.level} {arguments.item}: {problem}")
        return 1
    say(f"PASS {arguments.level} {arguments.item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

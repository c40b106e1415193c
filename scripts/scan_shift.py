#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import random
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_cells import (ROOT, CheckError, fail, find_icarus, module_ports, netlist_modules,  # noqa: E402
                        progress, run, simulation_models, verilog_name)

TAG = "scan-shift"
CLOCKS = {"core_clk", "ring_clk"}
RESETS = {"core_rst_n", "ring_rst_n"}
HELD_HIGH = {"scan_en", "test_mode"} | RESETS
SCAN_MASTER = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|SL|R)$")
WINDOW = 256
MIN_COMPARE = 64
MIN_CHANGES = 16
TOGGLE_RATE = 0.125
INVERT = str.maketrans("01", "10")
COMPILE_SECONDS = 600
RUN_SECONDS = 900


# Read a stitch record: chain INDEX LENGTH FIRST_FLOP LAST_FLOP, then optionally the clock
def read_record(path):
    if not Path(path).is_file():
        raise CheckError(f"stitch record {path} is missing")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "chain" or len(fields) not in (5, 6) or not fields[1].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        index = int(fields[1])
        if index in chains:
            raise CheckError(f"{path}:{number}: chain {index} listed twice")
        chains[index] = {"length": int(fields[2]), "first": fields[3].replace("\\", ""),
                         "last": fields[4].replace("\\", "")}
    if not chains:
        raise CheckError(f"stitch record {path} lists no chain")
    return chains


def scan_flops(module):
    return {name for master, names in module["cells"].items() if SCAN_MASTER.match(master) for name in names}


# Read the scan port bits of each slice instance from the top's RTL
def slice_wiring(rtl):
    text = Path(rtl).read_text()
    wiring = {}
    for match in re.finditer(r"^\s*ptw_slice\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
        bits = re.search(r"\.scan_in\(\s*scan_in\[(\d+):(\d+)\]\s*\)", match.group(2))
        if not bits:
            raise CheckError(f"{rtl}: no scan_in[HIGH:LOW] connection on {match.group(1)}")
        wiring[match.group(1)] = (int(bits.group(2)), int(bits.group(1)))
    if not wiring:
        raise CheckError(f"{rtl}: no ptw_slice instance")
    return wiring


def expected_chains(args):
    netlists = [args.netlist] + ([args.slice_netlist] if args.level == "ptw_top" else [])
    for path in netlists:
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} is missing")
    modules = netlist_modules(args.netlist)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} has no module {args.level}")
    top = modules[args.level]
    record = read_record(args.record)
    ports = {name: width for name, _, width, _ in module_ports(args.netlist, args.level)}
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in ports:
            raise CheckError(f"{args.netlist}: {args.level} has no {port} port")
    width = ports["scan_in"]

    # Map the own chains, then the chains of each slice instance from the slice record
    chains = {}
    own_flops = scan_flops(top)
    for index, chain in record.items():
        chains[index] = dict(chain, owner=args.level, scope="", local=index)
    total = len(own_flops)
    names = {"": own_flops}
    record_sums = [(args.record, sum(c["length"] for c in record.values()), len(own_flops))]
    if args.level == "ptw_top":
        slice_modules = netlist_modules(args.slice_netlist)
        if "ptw_slice" not in slice_modules:
            raise CheckError(f"{args.slice_netlist} has no module ptw_slice")
        if "ptw_slice" in modules:
            raise CheckError(f"{args.netlist} defines ptw_slice too; the slice must come from its own netlist")
        slice_record = read_record(args.slice_record)
        slice_flops = scan_flops(slice_modules["ptw_slice"])
        slice_width = dict((n, w) for n, _, w, _ in module_ports(args.slice_netlist, "ptw_slice"))["scan_in"]
        record_sums.append((args.slice_record, sum(c["length"] for c in slice_record.values()), len(slice_flops)))
        instances = top["cells"].get("ptw_slice", [])
        wiring = slice_wiring(args.rtl)
        if sorted(instances) != sorted(wiring):
            raise CheckError(f"slice instances in the netlist {sorted(instances)} differ from the RTL's {sorted(wiring)}")
        for instance, (low, high) in sorted(wiring.items(), key=lambda item: item[1]):
            if high - low + 1 != slice_width:
                raise CheckError(f"{instance} takes scan_in[{high}:{low}], but the slice has {slice_width} chains")
            for local, chain in slice_record.items():
                index = low + local
                if index in chains:
                    raise CheckError(f"scan port bit {index} claimed by {chains[index]['owner']} and {instance}")
                chains[index] = dict(chain, owner=instance, scope=instance, local=local)
            names[instance] = slice_flops
            total += len(slice_flops)
    if sorted(chains) != list(range(width)):
        missing = sorted(set(range(width)) - set(chains))
        extra = sorted(set(chains) - set(range(width)))
        raise CheckError(f"records do not cover scan_in[{width - 1}:0]: missing {missing}, beyond the port {extra}")
    for path, listed, counted in record_sums:
        if listed != counted:
            raise CheckError(f"{path} lists {listed} flops in its chains, but its netlist has {counted} scan flops")

    # Require first and last flops to be scan flops of their level
    for index, chain in chains.items():
        for end in ("first", "last"):
            if chain[end] not in names[chain["scope"]]:
                raise CheckError(f"chain {index}: {end} flop {chain[end]} is no scan flop of {chain['owner']}")
    if total == 0:
        raise CheckError("the netlists hold no scan flop")
    return chains, ports, total, netlists


def dut_instance(level, netlist):
    connections = []
    for name, direction, width, _ in module_ports(netlist, level):
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in CLOCKS:
            value = "clock"
        elif name in HELD_HIGH:
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{verilog_name(name)}({value})")
    return f"  {level} dut (\n" + ",\n".join(connections) + "\n  );"


def probes(chains):
    lines = []
    for index, chain in sorted(chains.items()):
        scope = f"dut.{verilog_name(chain['scope'])}." if chain["scope"] else "dut."
        lines.append(f"  assign first_qn[{index}] = {scope}{verilog_name(chain['first'])}.QN;")
        lines.append(f"  assign last_qn[{index}] = {scope}{verilog_name(chain['last'])}.QN;")
    return "\n".join(lines)


# Find the delays from scan_in to scan_out, the output inverted once a stage
# A delay is tried only while the bits compared still hold MIN_CHANGES changes of the input.
def measure(applied, observed):
    cycles = len(observed)
    straight = applied
    inverted = straight.translate(INVERT)
    changed = [0]
    for before, after in zip(straight, straight[1:]):
        changed.append(changed[-1] + (before != after))
    delays = [delay for delay in range(1, cycles - MIN_COMPARE + 1) if changed[cycles - delay - 1] >= MIN_CHANGES]
    found = [delay for delay in delays
             if observed[delay:] == (inverted if delay % 2 else straight)[:cycles - delay]]
    flipped = [delay for delay in delays
               if observed[delay:] == (straight if delay % 2 else inverted)[:cycles - delay]]
    best = (0.0, None)
    if not found:
        for delay in delays:
            expected = (inverted if delay % 2 else straight)[:cycles - delay]
            agree = sum(a == b for a, b in zip(observed[delay:], expected)) / len(expected)
            if agree > best[0]:
                best = (agree, delay)
    return found, flipped, best, max(delays)


# Give each chain its own pseudo-random stream
# A stream changes in one cycle of eight on average, not every other cycle, because the logic behind the flops
# sets the run time. The irregular spacing of the changes still fixes each chain's delay.
def patterns(width, cycles):
    generator = random.Random(20261220)
    streams = []
    for _ in range(width):
        bit = generator.getrandbits(1)
        stream = []
        for _ in range(cycles):
            bit ^= generator.random() < TOGGLE_RATE
            stream.append(str(int(bit)))
        streams.append("".join(stream))
    return streams


def simulate(args, chains, width, netlists, streams, out):
    icarus, vvp = find_icarus()
    models = simulation_models(out, netlists)
    cycles = len(streams[0])

    # Write the patterns, MSB first, and the bench
    words = ["".join(streams[bit][cycle] for bit in reversed(range(width))) for cycle in range(cycles)]
    (out / "pattern.mem").write_text("\n".join(words) + "\n")
    template = (Path(__file__).resolve().parent / "scan_shift_tb.v").read_text()
    bench = (template.replace("@CHAINS@", str(width)).replace("@CYCLES@", str(cycles))
             .replace("@DUT@", dut_instance(args.level, args.netlist)).replace("@PROBES@", probes(chains)))
    (out / "scan_shift_tb.v").write_text(bench)

    # Compile and shift
    image = out / "scan_shift.vvp"
    trace = out / "trace.txt"
    for stale in (image, trace):
        if stale.exists():
            stale.unlink()
    progress(TAG, f"compiling with {icarus}")
    run([icarus, "-g2012", "-s", "scan_shift_tb", "-o", str(image), *map(str, [*models, *netlists]),
         str(out / "scan_shift_tb.v")], out / "compile.log", COMPILE_SECONDS, "Icarus compile", TAG, image)
    progress(TAG, f"shifting {cycles} cycles")
    log = run([vvp, "-n", str(image), f"+pattern={out / 'pattern.mem'}", f"+trace={trace}"],
              out / "simulation.log", RUN_SECONDS, "simulation", TAG)
    if "scan-shift: simulation done" not in log or not trace.is_file():
        raise CheckError("simulation ended without its trace")

    # Split the trace into streams a chain: scan_out, first flop, last flop
    rows = [row.split() for row in trace.read_text().splitlines() if row.strip()]
    if len(rows) != cycles or any(len(row) != 4 or any(len(field) != width for field in row[1:]) for row in rows):
        raise CheckError(f"trace {trace} has {len(rows)} usable lines, {cycles} expected")
    columns = []
    for field in (1, 2, 3):
        columns.append(["".join(row[field][width - 1 - bit] for row in rows).lower() for bit in range(width)])
    return columns


def judge(chain, index, applied, seen, first, last):
    problems = []
    found, flipped, (agree, near), reach = measure(applied, seen)
    if len(found) != 1:
        unknown = sum(value not in "01" for value in seen[min(chain["length"], len(seen) - 1):])
        if unknown:
            problems.append(f"{unknown} unknown bits on scan_out after cycle {chain['length']}")
        if found:
            problems.append(f"several delays fit: {found[:5]}")
        elif flipped:
            problems.append(f"delay {flipped[0]} reproduces the input, but inverted against {flipped[0]} stages")
        else:
            nearest = f" (nearest {near}, with {agree:.0%} of bits right)" if near else ""
            problems.append(f"no delay up to {reach} reproduces the input{nearest}")
        return None, problems
    measured = found[0]
    if measured != chain["length"]:
        problems.append(f"length {measured}, record says {chain['length']}")
    if first[1:] != applied[:-1].translate(INVERT):
        problems.append(f"first flop {chain['first']} does not take scan_in[{index}] at the first edge")
    if last[measured:] != seen[measured:]:
        problems.append(f"last flop {chain['last']} does not drive scan_out[{index}]")
    return measured, problems


def check(args):
    chains, ports, total, netlists = expected_chains(args)
    width = ports["scan_in"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    progress(TAG, f"{args.level}: {width} chains, {total} scan flops, netlist {args.netlist}")
    streams = patterns(width, max(chain["length"] for chain in chains.values()) + WINDOW)
    observed, first, last = simulate(args, chains, width, netlists, streams, out)

    # Judge each chain, then the total
    failures = []
    report = [f"{'port':>12} {'owner':<14} {'chain':>5} {'record':>6} {'measured':>8}  result"]
    measured_total = 0
    for index in range(width):
        chain = chains[index]
        measured, problems = judge(chain, index, streams[index], observed[index], first[index], last[index])
        measured_total += measured or 0
        result = "FAIL " + "; ".join(problems) if problems else "pass"
        report.append(f"{f'scan_out[{index}]':>12} {chain['owner']:<14} {chain['local']:>5} {chain['length']:>6} "
                      f"{measured or '-':>8}  {result}")
        if problems:
            failures.append(f"scan_out[{index}] ({chain['owner']} chain {chain['local']}): " + "; ".join(problems))
    if measured_total != total:
        failures.append(f"the chains measured hold {measured_total} flops, the netlists {total} scan flops")
    report.append(f"total measured {measured_total}, scan flops in the netlists {total}")

    # Report
    verdict = ["FAIL", *failures] if failures else ["PASS"]
    (out / "result.txt").write_text("\n".join(report + verdict) + "\n")
    for line in report:
        print(f"{TAG}: {line}", flush=True)
    if failures:
        for line in failures:
            print(f"{TAG}: FAIL: {line}", flush=True)
        sys.exit(1)
    progress(TAG, f"PASS: {width} chains, {measured_total} flops, every length as recorded")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["ptw_slice", "ptw_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-record")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "ptw_top.sv"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "ptw_top" and not (args.slice_netlist and args.slice_record):
        parser.error("ptw_top needs --slice-netlist and --slice-record")
    try:
        check(args)
    except CheckError as error:
        fail(TAG, str(error))


if __name__ == "__main__":
    main()

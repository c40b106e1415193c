#!/usr/bin/env python3
# Test netlists for the scan and four-state checks

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_cells import CheckError, fail, progress  # noqa: E402

TAG = "scan-helper"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
INSTANCE = re.compile(r"^([ \t]*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H"}


# Escaped names keep the space that ends them
def pins_of(text):
    pins = {}
    for pin, net in PIN.findall(text):
        net = net.strip()
        pins[pin] = net + " " if net.startswith("\\") else net
    return pins


def read_module(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; the helper stitches a flat netlist")
    return text


def drivers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        if master == "module":
            continue
        for pin, net in pins_of(body).items():
            if pin in OUTPUT_PINS and net:
                found[net] = (master, name.strip(), pins_of(body))
    return found


# Follow a clock net back through gates and buffers to its port
def clock_port(net, driven, ports):
    for _ in range(32):
        if net in ports:
            return net
        if net not in driven:
            return None
        master, _, pins = driven[net]
        net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
        if net is None:
            return None
    return None


def parse_chains(specs):
    chains = {}
    for spec in specs:
        clock, _, indices = spec.partition(":")
        bits = []
        for part in indices.split(","):
            low, _, high = part.partition("-")
            bits.extend(range(int(low), int(high or low) + 1))
        chains[clock] = bits
    return chains


def stitch(args):
    text = read_module(args.netlist)
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
    driven = drivers(text)

    # Group the plain flops by clock, in netlist order
    flops = []
    for match in INSTANCE.finditer(text):
        if match.group(2) == PLAIN_FLOP:
            pins = pins_of(match.group(4))
            flops.append((match.group(3).strip(), pins, clock_port(pins.get("CLK", ""), driven, ports)))
    if not flops:
        raise CheckError(f"no {PLAIN_FLOP} in {args.netlist}")
    chains = parse_chains(args.chains)
    unknown = [name for name, _, clock in flops if clock not in chains]
    if unknown:
        raise CheckError(f"{len(unknown)} flops on no listed clock, first {unknown[0]}")

    # Cut each clock's flops into chains of near-equal length
    serial = {}
    extra_wires = []
    lines = []
    ties = {}
    for clock, indices in chains.items():
        members = [flop for flop in flops if flop[2] == clock]
        for band, index in enumerate(indices):
            chain = members[len(members) * band // len(indices):len(members) * (band + 1) // len(indices)]
            previous = f"scan_in[{index}]"
            for name, pins, _ in chain:
                qn = pins.get("QN") or ""
                if not qn:
                    qn = f"scan_qn_{len(extra_wires)}"
                    extra_wires.append(qn)
                serial[name] = (previous, qn)
                previous = qn
            ties[index] = previous
            lines.append(f"chain {index} {len(chain)} {chain[0][0]} {chain[-1][0]} {clock}")

            # Break the chain as asked, the record unchanged
            middle = chain[len(chain) // 2][0]
            if args.skip == index:
                skipped = chain[len(chain) // 2 - 1][0]
                serial[middle] = (serial[skipped][0], serial[middle][1])
                progress(TAG, f"chain {index}: {middle} takes the scan input of {skipped}, which drops out")
            if args.cut == index:
                serial[middle] = ("scan_cut", serial[middle][1])
                extra_wires.append("scan_cut")
                progress(TAG, f"chain {index}: scan input of {middle} left undriven")

    # Rewrite flops, remove the scan_out ties and drive the outputs from the chain ends
    def rewrite(match):
        indent, master, name, body = match.group(1), match.group(2), match.group(3), match.group(4)
        pins = pins_of(body)
        if master == PLAIN_FLOP:
            si, qn = serial[name.strip()]
            pins.update({"SE": "scan_en", "SI": si, "QN": qn})
            connections = ",\n".join(f"    .{pin}({pins[pin]})" for pin in ("CLK", "D", "QN", "SE", "SI"))
            return f"{indent}{SCAN_FLOP} {name} (\n{connections}\n  );"
        if master.startswith("TIELO") and re.fullmatch(r"scan_out\[(\d+)\]", pins.get("L", "")):
            index = int(re.fullmatch(r"scan_out\[(\d+)\]", pins["L"]).group(1))
            if index in ties:
                return f"{indent}assign scan_out[{index}] = {ties[index]};"
        return match.group(0)

    stitched = INSTANCE.sub(rewrite, text)
    missing = [index for index in ties if f"assign scan_out[{index}] =" not in stitched]
    if missing:
        raise CheckError(f"scan_out bits {missing} are not driven by a tie cell in {args.netlist}")
    declarations = "".join(f"  wire {wire};\n" for wire in sorted(set(extra_wires)))
    stitched = re.sub(r"(^\s*module\s+\w+\s*\(.*?\);\n)", lambda m: m.group(1) + declarations, stitched,
                      count=1, flags=re.S | re.M)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(stitched)
    if args.record:
        Path(args.record).write_text("\n".join(sorted(lines, key=lambda line: int(line.split()[1]))) + "\n")
    progress(TAG, f"wrote {args.out}: {len(serial)} scan flops in {len(lines)} chains")


# Leave the data input of the flop behind an output undriven
def float_output(args):
    text = read_module(args.netlist)
    driven = drivers(text)
    net = args.output
    for _ in range(8):
        if net not in driven:
            raise CheckError(f"{net} has no cell driver in {args.netlist}")
        master, name, pins = driven[net]
        if "D" in pins:
            break
        inputs = [value for pin, value in pins.items() if pin not in OUTPUT_PINS]
        if len(inputs) != 1:
            raise CheckError(f"{net} is driven by {master} {name} with {len(inputs)} inputs, not a flop")
        net = inputs[0]
    else:
        raise CheckError(f"no flop found behind {args.output}")

    def rewrite(match):
        if match.group(3).strip() != name:
            return match.group(0)
        body = re.sub(r"\.D\([^()]*\)", ".D(float_x)", match.group(4))
        return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});"

    mutated = INSTANCE.sub(rewrite, text)
    mutated = re.sub(r"(^\s*module\s+\w+\s*\(.*?\);\n)", lambda m: m.group(1) + "  wire float_x;\n", mutated,
                     count=1, flags=re.S | re.M)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(mutated)
    progress(TAG, f"wrote {args.out}: {master} {name} behind {args.output} has its D input undriven")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stitch")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.add_argument("--record")
    command.add_argument("--chains", nargs="+", required=True, help="CLOCK:FIRST-LAST,... for each clock")
    command.add_argument("--skip", type=int)
    command.add_argument("--cut", type=int)
    command = commands.add_parser("float-output")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        stitch(args) if args.command == "stitch" else float_output(args)
    except CheckError as error:
        fail(TAG, str(error))


if __name__ == "__main__":
    main()

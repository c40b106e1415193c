#!/usr/bin/env python3
# Four-state reset simulation of a level's netlist

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_cells import (CheckError, fail, find_icarus, module_ports, netlist_modules, progress, run,  # noqa: E402
                        simulation_models, verilog_name)

TAG = "four-state"
COMPILE_SECONDS = 600
RUN_SECONDS = 600

# Reset lengths, in cycles of each domain's own clock
# The longest reset path is the top's synchronizer (asserted at once), the slice's own reset register and the
# clock gates that the reset enables, three core edges in all, so eight leave margin without hiding a slow reset.
CORE_RESET_CYCLES = 8
RING_RESET_CYCLES = 4

# Checks start at the first rising edge after release, with no settle time. Every checked output comes from a
# reset flop, from a flop ANDed with the synchronized reset, or (pass_out[543]) from two stages fed by the idle
# pass_in[543], so it is known before the release.
SETTLE_CYCLES = 0
RUN_CYCLES = 400

# Outputs checked at every edge of their clock: port, bits (None for all), clock
CHECKED = {
    "ptw_top": [
        # Valids, readies and fault bits
        ("miss_ready", None, "core"),
        ("fill_valid", None, "core"),
        ("fill_fault", None, "core"),
        ("l2_req_valid", None, "core"),
        ("l2_rsp_ready", None, "core"),
        ("pass_out", (543, 543), "core"),
        ("ring_out_valid", None, "ring"),
        # Fill data is 0 after a core reset until the port's first fill (Interface, section Fill)
        ("fill_tag", None, "core"),
        ("fill_ppn", None, "core"),
        ("fill_size", None, "core"),
        ("fill_perm", None, "core"),
    ],
    "ptw_slice": [
        # Valids, credits and the old-walk flag
        ("new_credit", None, "core"),
        ("rd_valid", None, "core"),
        ("line_credit", None, "core"),
        ("done_valid", None, "core"),
        ("leaf_fill_valid", None, "core"),
        ("fault_valid", None, "core"),
        ("old_live", None, "core"),
    ],
}

# Outputs left out, with the reason
SCAN_REASON = "a shift output; in func mode it shows a chain's last flop, which may be a data flop without reset"
LEFT_OUT = {
    "ptw_top": [
        ("scan_out", None, SCAN_REASON),
        ("l2_req_line", None, "read address, taken only with l2_req_valid"),
        ("l2_req_id", None, "read ID, taken only with l2_req_valid"),
        ("pass_out", (0, 542), "bus data without reset, loaded only with bit 543 (Interface, section Pass-through)"),
        ("ring_out_data", None, "flit, taken only with ring_out_valid"),
    ],
    "ptw_slice": [
        ("scan_out", None, SCAN_REASON),
        ("rd_line", None, "read fields, taken only with rd_valid"),
        ("rd_walk", None, "read fields, taken only with rd_valid"),
        *[(name, None, "fields of a finished walk, loaded with done_valid and without reset; the top reads them"
                       " only with done_valid")
          for name in ("done_port", "done_tag", "done_ppn", "done_size", "done_perm", "done_fault", "done_old")],
        *[(name, None, "fields of a 2 MB leaf, taken only with leaf_fill_valid")
          for name in ("leaf_fill_vpn", "leaf_fill_ppn", "leaf_fill_perm")],
        *[(name, None, "fields of a parked walk's record, taken only with fault_valid")
          for name in ("fault_walk", "fault_vpn", "fault_port", "fault_tag", "fault_level", "fault_reason")],
    ],
}

DRIVEN = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n"}


def select(name, bits, width, low):
    if bits is None:
        return verilog_name(name), (low, low + width - 1)
    if not (low <= bits[0] <= bits[1] < low + width):
        raise CheckError(f"{name}[{bits[1]}:{bits[0]}] lies outside the port")
    return f"{verilog_name(name)}[{bits[1]}:{bits[0]}]", bits


# Require every output bit to be checked or left out, exactly once
def classify(level, ports):
    outputs = {name: (width, low) for name, direction, width, low in ports if direction == "output"}
    covered = {name: [] for name in outputs}
    checks = []
    left = []
    for table, target in ((CHECKED[level], checks), (LEFT_OUT[level], left)):
        for name, bits, extra in table:
            if name not in outputs:
                raise CheckError(f"{level} has no output {name}; update the output lists")
            expression, span = select(name, bits, *outputs[name])
            covered[name].extend(range(span[0], span[1] + 1))
            target.append((name, expression, extra))
    for name, (width, low) in outputs.items():
        if sorted(covered[name]) != list(range(low, low + width)):
            raise CheckError(f"output {name} is neither checked nor left out bit for bit; update the output lists")
    return checks, left


def bench(level, netlist):
    ports = module_ports(netlist, level)
    checks, left = classify(level, ports)
    if level == "ptw_top" and not {"ring_clk", "ring_rst_n"} <= {p[0] for p in ports}:
        raise CheckError("ptw_top has no ring_clk or ring_rst_n port")

    # Declare the outputs and connect the instance, every other input at 0
    declarations = []
    connections = []
    for name, direction, width, low in ports:
        if direction == "output":
            declarations.append(f"  wire [{low + width - 1}:{low}] {verilog_name(name)};")
            value = verilog_name(name)
        elif name in DRIVEN:
            value = name
        else:
            value = f"{width}'d0"
        connections.append(f"    .{verilog_name(name)}({value})")
    dut = f"  {level} dut (\n" + ",\n".join(connections) + "\n  );"


    # Write the checks at each clock, and the report on the outputs left out
    lines = {"core": [], "ring": []}
    for _, expression, clock in checks:
        lines[clock].append(f"      if (^{expression} === 1'bx) report(\"{expression.strip()}\", "
                            f"$sformatf(\"%h\", {expression}), \"{clock}_clk\", {clock}_edges);")
    core_known = ", ".join(expression for _, expression, clock in checks if clock == "core")
    left_out = [f"    if (^{expression} === 1'bx) $display(\"four-state: left out {expression.strip()}: unknown at the end\");\n"
                f"    else $display(\"four-state: left out {expression.strip()}: known at the end\");"
                for _, expression, _ in left]

    # Fill the template
    template = (Path(__file__).resolve().parent / "four_state_tb.v").read_text()
    values = {
        "@CORE_RESET_CYCLES@": str(CORE_RESET_CYCLES), "@RING_RESET_CYCLES@": str(RING_RESET_CYCLES),
        "@SETTLE_CYCLES@": str(SETTLE_CYCLES), "@RUN_CYCLES@": str(RUN_CYCLES),
        "@OUTPUTS@": "\n".join(declarations), "@DUT@": dut,
        "@ALL_CORE_KNOWN@": f"(^{{{core_known}}} !== 1'bx)",
        "@CORE_CHECKS@": "\n".join(lines["core"]), "@RING_CHECKS@": "\n".join(lines["ring"]),
        "@LEFT_OUT@": "\n".join(left_out),
    }
    for key, value in values.items():
        template = template.replace(key, value)
    return template, checks, left


def check(args):
    icarus, vvp = find_icarus()
    netlists = [args.netlist] + ([args.slice_netlist] if args.level == "ptw_top" else [])
    for path in netlists:
        if not Path(path).is_file():
            raise CheckError(f"netlist {path} is missing")
    modules = netlist_modules(args.netlist)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} has no module {args.level}")
    if args.level == "ptw_top":
        if "ptw_slice" in modules:
            raise CheckError(f"{args.netlist} defines ptw_slice too; the slice must come from its own netlist")
        if "ptw_slice" not in netlist_modules(args.slice_netlist):
            raise CheckError(f"{args.slice_netlist} has no module ptw_slice")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text, checks, left = bench(args.level, args.netlist)
    (out / "four_state_tb.v").write_text(text)
    progress(TAG, f"{args.level}: netlist {args.netlist}")
    for _, expression, clock in checks:
        progress(TAG, f"checking {expression.strip()} at every {clock}_clk edge")
    for _, expression, reason in left:
        progress(TAG, f"left out {expression.strip()}: {reason}")


    # Compile and run
    models = simulation_models(out, netlists)
    image = out / "four_state.vvp"
    if image.exists():
        image.unlink()
    progress(TAG, f"compiling with {icarus}")
    run([icarus, "-g2012", "-s", "four_state_tb", "-o", str(image), *map(str, [*models, *netlists]),
         str(out / "four_state_tb.v")], out / "compile.log", COMPILE_SECONDS, "Icarus compile", TAG, image)
    progress(TAG, f"resets held {CORE_RESET_CYCLES} core and {RING_RESET_CYCLES} ring cycles from an all-X start,"
                  f" then {RUN_CYCLES} core cycles idle")
    log = run([vvp, "-n", str(image)], out / "simulation.log", RUN_SECONDS, "simulation", TAG)

    # Judge from the bench's own counts
    summary = re.search(r"checked (\d+) core edges and (\d+) ring edges, (\d+) unknown samples", log)
    if "four-state: simulation done" not in log or not summary:
        raise CheckError(f"simulation ended without its summary, see {out / 'simulation.log'}")
    core_edges, ring_edges, unknown = map(int, summary.groups())
    expected_ring = any(clock == "ring" for _, _, clock in checks)
    if core_edges < RUN_CYCLES or (expected_ring and ring_edges == 0):
        raise CheckError(f"only {core_edges} core and {ring_edges} ring edges were checked")
    result = "PASS" if unknown == 0 else "FAIL"
    (out / "result.txt").write_text(
        "\n".join(line for line in log.splitlines() if line.startswith(TAG)) + f"\n{result}\n")
    if unknown:
        fail(TAG, f"{unknown} unknown samples of checked outputs after reset, see {out / 'simulation.log'}")
    edges = f"{core_edges} core and {ring_edges} ring edges" if expected_ring else f"{core_edges} core edges"
    progress(TAG, f"PASS: {len(checks)} outputs known at each of {edges} after reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["ptw_slice", "ptw_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "ptw_top" and not args.slice_netlist:
        parser.error("ptw_top needs --slice-netlist")
    try:
        check(args)
    except CheckError as error:
        fail(TAG, str(error))


if __name__ == "__main__":
    main()

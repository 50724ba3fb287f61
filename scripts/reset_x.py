#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import (OWN_MODELS, ROOT, GateError, generate_cells, icarus, need_tool, physical_stubs,
                          read_models, read_netlist)

# The specification's minimum reset length is 4 edges of each reset's own
# clock, and the whole domain is in reset one edge after the ready outputs,
# which are low from the fourth edge at the latest.
MINIMUM_RESET_EDGES = 4
RESET_MARGIN_EDGES = 4
DOMAIN_RESET_EDGE = 5
IDLE_CYCLES = 20

CONTROL = {
    "lk_ready": "core_clk",
    "wt_ready": "core_clk",
    "rsp_valid": "core_clk",
    "fr_valid": "core_clk",
    "fd_ready": "core_clk",
    "fl_ready": "core_clk",
    "hw_valid": "core_clk",
    "reg_ack": "reg_clk",
}

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text, flush=True)


def check(args):
    netlist_path = Path(args.netlist).resolve()
    if not netlist_path.is_file():
        raise GateError(f"netlist {netlist_path} not found")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        need_tool(tool)

    # MODELS AND NETLIST
    cells = generate_cells(work, args.timeout)
    models = read_models([cells, *OWN_MODELS])
    netlist = read_netlist(netlist_path)
    if netlist.top != "rmac":
        raise GateError(f"netlist top is {netlist.top}, not rmac")
    missing = [port for port in CONTROL if netlist.ports.get(port) != "output"]
    if missing:
        raise GateError("netlist lacks control outputs " + ", ".join(missing))
    stubs, _ = physical_stubs(netlist, models, work)

    # SIMULATION
    reset_edges = MINIMUM_RESET_EDGES + RESET_MARGIN_EDGES
    started = time.time()
    sources = [ROOT / "tb" / "gate" / "rmac_reset_tb.sv", *OWN_MODELS, cells, stubs, netlist_path]
    plusargs = [f"+reset_edges={reset_edges}", f"+check_from={DOMAIN_RESET_EDGE}", f"+idle_cycles={IDLE_CYCLES}"]
    output = icarus(work, "rmac_reset_tb", sources, plusargs, args.timeout, "reset")
    print(f"simulated in {time.time() - started:.0f} s", flush=True)
    if "RESET DONE" not in output:
        raise GateError("reset simulation did not finish")
    releases = dict(re.findall(r"^RELEASE (\S+) (.*)$", output, re.M))
    if set(releases) != {"core_rst_n", "reg_rst_n"}:
        raise GateError("reset simulation printed no release")
    for port, text in sorted(releases.items()):
        print(f"{port} low across {reset_edges} edges (minimum {MINIMUM_RESET_EDGES}), released {text}")

    # CONTROL OUTPUTS
    samples = {port: [] for port in CONTROL}
    for match in re.finditer(r"^SAMPLE (\S+) (\d+) (.*)$", output, re.M):
        for port, value in re.findall(r"(\w+)=(\S+)", match.group(3)):
            if CONTROL.get(port) != match.group(1):
                raise GateError(f"unexpected sample {port} on {match.group(1)}")
            samples[port].append((int(match.group(2)), value))
    last_edges = dict(re.findall(r"(core_clk|reg_clk) (\d+)", re.search(r"^EDGES .*$", output, re.M).group(0)))
    print(f"control outputs sampled at every rising edge of their clock from edge {DOMAIN_RESET_EDGE} after "
          f"reset assertion to {IDLE_CYCLES} reg_clk cycles after the last release")
    print(f"{'output':<10} {'clock':<9} {'edges':>6} {'unknown':>7}  {'first':>6}  {'last value':<10} result")
    unknown_outputs = []
    for port, clock in CONTROL.items():
        values = samples[port]
        expected = int(last_edges[clock]) - DOMAIN_RESET_EDGE + 1
        unknown = [edge for edge, value in values if value not in ("0", "1")]
        problems = []
        if len(values) != expected:
            problems.append(f"{len(values)} samples for {expected} edges")
        if unknown:
            problems.append(f"unknown at {len(unknown)} edges from {clock} edge {unknown[0]}")
        last = values[-1][1] if values else "-"
        first = unknown[0] if unknown else "-"
        verdict = "PASS" if not problems else "FAIL"
        print(f"{port:<10} {clock:<9} {len(values):>6} {len(unknown):>7}  {first:>6}  {last:<10} {verdict}")
        if problems:
            unknown_outputs.append(f"{port}: " + "; ".join(problems))
    for text in unknown_outputs:
        report(False, text)

    # DATA OUTPUTS
    # Payloads may be unknown while their valid is low, so they are listed only.
    for name, value in re.findall(r"^DATA (\S+) (\S+)$", output, re.M):
        unknown = sum(bit not in "01" for bit in value)
        print(f"note: {name} has {unknown} of {len(value)} bits unknown at the end")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "gatesim" / "reset_x"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()
    try:
        check(args)
    except GateError as error:
        report(False, str(error))
    except Exception as error:
        report(False, f"{type(error).__name__}: {error}")
    elapsed = time.time() - started
    if failures:
        print(f"FAIL reset: {failures} failures in {elapsed:.0f} s")
        return 1
    print(f"PASS reset: no control output unknown after reset, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

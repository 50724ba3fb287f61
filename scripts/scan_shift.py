#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import (OWN_MODELS, ROOT, GateError, drivers, generate_cells, icarus, need_tool,
                          physical_stubs, read_models, read_netlist, single)

CHAINS = 16
REGISTER_CHAIN = 15
EXTRA_CYCLES = 64

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text, flush=True)


def examples(names):
    return " (" + ", ".join(names[:4]) + (", ..." if len(names) > 4 else "") + ")" if names else ""


# Follows a net back through buffers and inverters to its first other driver.
def through_buffers(net, driven, models, netlist):
    inverted = False
    for _ in range(256):
        driver = driven.get(netlist.root(net))
        if driver is None or driver[0] == "port":
            return driver, inverted
        instance, pin = driver
        unary = models[instance.cell]["unary"]
        if unary is None:
            return driver, inverted
        inverted ^= unary[0] == "inverter"
        net = single(instance, unary[1])
        if net is None:
            return None, inverted
    return None, inverted


def describe(driver):
    if driver is None:
        return "an undriven net"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{driver[0].cell} {driver[0].name}/{driver[1]}"


# Port behind a flop's clock, through buffers, inverters and clock gates.
def clock_root(net, driven, models, netlist):
    inverted = False
    for _ in range(64):
        driver, flipped = through_buffers(net, driven, models, netlist)
        inverted ^= flipped
        if driver is None or driver[0] == "port":
            name = driver[1] if driver else "undriven"
            return f"inverted {name}" if inverted else name
        instance, pin = driver
        if pin != "GCLK" or single(instance, "CLK") is None:
            return describe(driver)
        net = single(instance, "CLK")
    return "unresolved"


def trace_chains(netlist, models, driven, scan_flops):
    chains = []
    for chain in range(CHAINS):
        stages = []
        inversions = 0
        problem = None
        seen = set()
        net = f"scan_out[{chain}]"
        while problem is None:
            driver, inverted = through_buffers(net, driven, models, netlist)
            inversions += inverted
            if driver is None or driver[0] == "port":
                if driver is None or driver[1] != f"scan_in[{chain}]":
                    problem = f"reaches {describe(driver)}"
                break
            instance, pin = driver
            if instance.name not in scan_flops or pin not in ("Q", "QN"):
                problem = f"reaches {describe(driver)}"
                break
            if instance.name in seen:
                problem = f"loops at {instance.name}"
                break
            seen.add(instance.name)
            stages.append(instance)
            inversions += pin == "QN"
            net = single(instance, "SI")
            if net is None:
                problem = f"{instance.name}/SI is unconnected"
        stages.reverse()
        chains.append({"stages": stages, "parity": inversions % 2, "problem": problem})
    return chains


def check(args):
    netlist_path = Path(args.netlist).resolve()
    if not netlist_path.is_file():
        raise GateError(f"netlist {netlist_path} not found")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        need_tool(tool)

    # MODELS AND NETLIST
    started = time.time()
    cells = generate_cells(work, args.timeout)
    models = read_models([cells, *OWN_MODELS])
    netlist = read_netlist(netlist_path)
    if netlist.top != "rmac":
        raise GateError(f"netlist top is {netlist.top}, not rmac")
    stubs, empty = physical_stubs(netlist, models, work)
    for cell in empty:
        models[cell] = {"pins": {}, "unary": None, "clocked": False}
    driven = drivers(netlist, models)
    print(f"netlist {netlist_path}: {len(netlist.instances)} instances, read in {time.time() - started:.0f} s",
          flush=True)

    # SCAN FLOPS
    scan_flops = {}
    plain = []
    for instance in netlist.instances:
        pins = models[instance.cell]["pins"]
        if pins.get("SI") == "input" and pins.get("SE") == "input":
            scan_flops[instance.name] = instance
        elif models[instance.cell]["clocked"] and ("Q" in pins or "QN" in pins):
            plain.append(instance.name)
    report(not plain, f"flops without scan input: {len(plain)}{examples(plain)}")
    if not scan_flops:
        raise GateError("netlist holds no scan flop")

    # SCAN ENABLE
    # Flops shift and clock gates open on scan_en.
    gates = [instance for instance in netlist.instances
             if models[instance.cell]["pins"].get("GCLK") == "output" and "SE" in instance.pins]
    for label, group in (("scan flop", list(scan_flops.values())), ("clock gate", gates)):
        wrong = []
        for instance in group:
            net = single(instance, "SE")
            driver, inverted = through_buffers(net, driven, models, netlist) if net else (None, False)
            if inverted or driver is None or driver[0] != "port" or driver[1] != "scan_en":
                wrong.append(f"{instance.name} from {'inverted ' if inverted else ''}{describe(driver)}")
        report(not wrong, f"{label} SE pins on scan_en: {len(group) - len(wrong)} of {len(group)}{examples(wrong)}")

    # CHAIN TRACE
    chains = trace_chains(netlist, models, driven, scan_flops)
    owners = {}
    for number, chain in enumerate(chains):
        for instance in chain["stages"]:
            owners.setdefault(instance.name, []).append(number)
    twice = sorted(name for name, numbers in owners.items() if len(numbers) > 1)
    missing = sorted(name for name in scan_flops if name not in owners)
    report(not twice, f"scan flops on two chains: {len(twice)}{examples(twice)}")
    report(not missing, f"scan flops on no chain: {len(missing)}{examples(missing)}")

    roots = {}
    for chain in chains:
        chain["clocks"] = {}
        for instance in chain["stages"]:
            net = single(instance, "CLK")
            key = netlist.root(net) if net else None
            if key not in roots:
                roots[key] = clock_root(net, driven, models, netlist) if net else "unconnected"
            chain["clocks"].setdefault(roots[key], []).append(instance.name)
    for number, chain in enumerate(chains):
        expected = "reg_clk" if number == REGISTER_CHAIN else "core_clk"
        wrong = {clock: names for clock, names in chain["clocks"].items() if clock != expected}
        chain["domain_problem"] = ", ".join(f"{len(names)} flops on {clock} ({names[0]})"
                                            for clock, names in wrong.items()) or None

    # SHIFT SIMULATION
    # Sixty-four bits beyond the longest chain leave every chain at least that
    # many compared bits.
    longest = max(len(chain["stages"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    started = time.time()
    sources = [ROOT / "tb" / "gate" / "rmac_scan_tb.sv", *OWN_MODELS, cells, stubs, netlist_path]
    output = icarus(work, "rmac_scan_tb", sources, [f"+cycles={cycles}", f"+seed={args.seed}"], args.timeout,
                    "scan shift")
    print(f"simulated {cycles} shift cycles in {time.time() - started:.0f} s", flush=True)
    samples = {}
    for match in re.finditer(r"^SHIFT (\d+) ([01xz]{16}) ([01xz]{16})$", output, re.M):
        samples[int(match.group(1))] = (match.group(2)[::-1], match.group(3)[::-1])
    if "SHIFT DONE" not in output or sorted(samples) != list(range(1, cycles + 1)):
        raise GateError(f"scan shift simulation printed {len(samples)} of {cycles} cycles")

    # RESULTS
    # After edge n, a chain of L stages shows the bit taken at edge n - L + 1,
    # inverted when the trace found an odd number of inversions.
    print(f"{'chain':>5} {'flops':>6} {'parity':<10} {'clock':<9} {'compared':>8} {'errors':>6}  result")
    broken = []
    for number, chain in enumerate(chains):
        length = len(chain["stages"])
        compared = errors = 0
        first = None
        if chain["problem"] is None and length > 0:
            for cycle in range(length, cycles + 1):
                bit_in = samples[cycle - length + 1][0][number]
                bit_out = samples[cycle][1][number]
                expected = bit_in if not chain["parity"] else {"0": "1", "1": "0"}.get(bit_in, "x")
                compared += 1
                if bit_out != expected:
                    errors += 1
                    first = first or f"cycle {cycle} {bit_out} for {expected}"
        problems = [text for text in (chain["problem"], chain["domain_problem"]) if text]
        if chain["problem"] is None and length == 0:
            problems.append("no scan flop")
        if errors:
            problems.append(f"{errors} wrong bits, first at {first}")
        clock = ",".join(chain["clocks"]) or "-"
        parity = "-" if chain["problem"] else "inverting" if chain["parity"] else "in phase"
        verdict = "FAIL" if problems else "PASS"
        print(f"{number:>5} {length:>6} {parity:<10} {clock:<9} {compared:>8} {errors:>6}  {verdict}")
        if problems:
            broken.append(f"chain {number}: " + "; ".join(problems))
    for text in broken:
        report(False, text)
    return sum(len(chain["stages"]) for chain in chains)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=str(ROOT / "build" / "gatesim" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()
    try:
        stitched = check(args)
    except GateError as error:
        report(False, str(error))
        stitched = 0
    except Exception as error:
        report(False, f"{type(error).__name__}: {error}")
        stitched = 0
    elapsed = time.time() - started
    if failures:
        print(f"FAIL scan shift: {failures} failures in {elapsed:.0f} s")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {stitched} flops, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

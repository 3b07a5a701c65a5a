#!/usr/bin/env python3
"""Scan chain tracing, stimulus and judgement for the scan flush."""

import argparse
import json
import re
import sys

LEAD_IN = 8
PRBS_EXTRA = 97
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^((BUF|HB)\w*_ASAP7_75t_\w+|assign)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\w+) (\d+)$")
MEMBER = re.compile(r"^  (\S+)$")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the chain list
def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index = int(header.group(1))
                if int(header.group(2)) != index or int(header.group(3)) != index:
                    raise Failure(f"{path}:{number}: chain {index} names other scan ports: {line}")
                if index in chains:
                    raise Failure(f"{path}:{number}: chain {index} listed twice")
                current = {"clock": header.group(4), "length": int(header.group(5)), "flops": []}
                chains[index] = current
            elif member and current is not None:
                current["flops"].append(member.group(1))
            else:
                raise Failure(f"{path}:{number}: line not understood: {line}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain {index} header says {chain['length']} flops, {len(chain['flops'])} listed")
    return chains


# Read the flat netlist
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if body is None:
        raise Failure(f"{path}: no module found")
    ports = {}
    instances = {}
    for statement in body.group(3).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                ports[plain(declaration.group(5))] = (declaration.group(1), width)
            continue
        alias = re.match(r"^assign (\\\S+|[^\s=]+) = (\\\S+|[^\s=]+)$", statement)
        if alias:
            instances[f"assign {len(instances)}"] = ("assign", {"A": plain(alias.group(2)), "Y": plain(alias.group(1))})
            continue
        instance = INSTANCE.match(statement)
        if instance is None:
            raise Failure(f"{path}: statement not understood: {statement[:80]}")
        pins = {pin: plain(net) for pin, net in PIN.findall(instance.group(3))}
        instances[plain(instance.group(2).strip())] = (instance.group(1), pins)
    return body.group(1), ports, instances


# Follow one chain from its scan input
def trace(index, instances, loads, flop_count):
    target = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    inverted = False
    order = []
    while True:
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, phase = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target:
                found.append(("port", target, phase))
            for name, pin in loads.get(current, ()):
                master, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, phase))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
                    pending.append((pins["Y"], phase ^ bool(INVERTER.match(master))))
        if len(found) != 1:
            where = order[-1] if order else f"scan_in[{index}]"
            ends = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise Failure(f"chain {index}: after {where} the path reaches {ends}")
        kind, name, inverted = found[0]
        if kind == "port":
            return order, inverted
        order.append(name)
        if len(order) > flop_count:
            raise Failure(f"chain {index}: path loops")
        net = instances[name][1].get("QN")
        inverted = not inverted
        if not net:
            raise Failure(f"chain {index}: {name} drives nothing from QN")


# Trace a clock pin back to its port
def clock_source(net, instances, drivers, ports, memo):
    visited = []
    inverted = False
    source = None
    while source is None:
        if net in memo:
            source, more = memo[net]
            if source is not None:
                inverted ^= more
            break
        visited.append((net, inverted))
        if net in ports:
            source = net
            break
        driver = drivers.get(net)
        if driver is None or len(visited) > 200:
            break
        master, pins = instances[driver]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            net = pins.get("A")
            inverted ^= bool(INVERTER.match(master))
    for seen, phase in visited:
        memo[seen] = (source, inverted ^ phase)
    return source, inverted


# Build the chain patterns
def prbs(seed, length):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def pattern(index, length):
    walking_one = [1] + [0] * length
    walking_zero = [0] + [1] * length
    return walking_one + walking_zero + prbs(0x2A5 + 97 * index, length + PRBS_EXTRA)


def prepare(arguments):
    state = {"chains": {}, "problems": [], "cycles": 0}
    try:
        chains = read_chains(arguments.chains)
        print(f"scan_flush: chain list {arguments.chains}, {len(chains)} chains")
        top, ports, instances = read_netlist(arguments.netlist)
        print(f"scan_flush: netlist {arguments.netlist}, top {top}, {len(instances)} instances")
    except (Failure, OSError) as error:
        print(f"scan_flush: FAIL {error}")
        state["problems"].append(str(error))
        json.dump(state, open(arguments.state, "w"))
        return 1

    # Write the cell stubs
    masters = sorted({master for master, _ in instances.values()})
    physical = set(open(arguments.physical).read().split())
    with open(arguments.stubs, "w") as stubs:
        stubs.write("// Clock gate and physical cell stubs\n")
        for master in masters:
            if CLOCK_GATE.match(master):
                stubs.write(f"\nmodule {master} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  scan_flush_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            f"endmodule\n")
            elif master in physical:
                stubs.write(f"\nmodule {master} ();\nendmodule\n")
    print(f"scan_flush: {len(masters)} cell types, clock gates "
          f"{', '.join(m for m in masters if CLOCK_GATE.match(m)) or 'none'}")

    # Index the loads that a chain can pass
    loads = {}
    scan_flops = set()
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master):
            scan_flops.add(name)
            if pins.get("SI"):
                loads.setdefault(pins["SI"], []).append((name, "SI"))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pins.get("A"):
            loads.setdefault(pins["A"], []).append((name, "A"))

    # Index the clock tree
    drivers = {}
    for name, (master, pins) in instances.items():
        if CLOCK_GATE.match(master) and pins.get("GCLK"):
            drivers[pins["GCLK"]] = name
        elif (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
            drivers[pins["Y"]] = name
    memo = {}

    # Trace every chain against the list
    width = ports.get("scan_out", ("output", 0))[1]
    if width == 0 or ports.get("scan_in", ("input", 0))[1] != width:
        state["problems"].append("scan_in or scan_out missing from the netlist ports")
    listed = {}
    for index in range(width):
        entry = {"ok": True, "notes": []}
        state["chains"][str(index)] = entry
        chain = chains.get(index)
        if chain is None:
            entry["ok"] = False
            entry["notes"].append("missing from the chain list")
            continue
        entry.update(clock=chain["clock"], length=chain["length"], inverted=chain["length"] % 2 == 1)
        for name in chain["flops"]:
            listed.setdefault(name, []).append(index)
        try:
            order, inverted = trace(index, instances, loads, len(scan_flops))
        except Failure as error:
            entry["ok"] = False
            entry["notes"].append(f"trace: {error}")
            order, inverted = None, None
        if order is not None:
            if order != chain["flops"]:
                entry["ok"] = False
                if len(order) != len(chain["flops"]):
                    entry["notes"].append(f"netlist chain has {len(order)} flops, list {len(chain['flops'])}")
                first = next((k for k, (a, b) in enumerate(zip(order, chain["flops"])) if a != b), None)
                if first is not None:
                    entry["notes"].append(f"position {first + 1}: netlist {order[first]}, list {chain['flops'][first]}")
            if inverted != entry["inverted"]:
                entry["ok"] = False
                entry["notes"].append("netlist path polarity differs from the list")
            strays = []
            for name in order:
                source, falling = clock_source(instances[name][1].get("CLK"), instances, drivers, ports, memo)
                if source != chain["clock"] or falling:
                    strays.append(f"{name} on {source or 'no port'}{' inverted' if falling else ''}")
            if strays:
                entry["ok"] = False
                entry["notes"].append(f"{len(strays)} flops not on the rising edge of {chain['clock']}, e.g. {strays[0]}")
        entry["pattern"] = pattern(index, chain["length"])
        state["cycles"] = max(state["cycles"], LEAD_IN + len(entry["pattern"]) + chain["length"] + 2)
    for index in sorted(set(chains) - set(range(width))):
        state["problems"].append(f"chain {index} has no scan port")

    # Check that every scan flop is in one chain
    unlisted = scan_flops - set(listed)
    twice = [name for name, owners in listed.items() if len(owners) > 1]
    foreign = [name for name in listed if name not in scan_flops]
    coverage = []
    if unlisted:
        coverage.append(f"{len(unlisted)} scan flops in no chain, e.g. {sorted(unlisted)[0]}")
    if twice:
        coverage.append(f"{len(twice)} flops listed twice, e.g. {twice[0]}")
    if foreign:
        coverage.append(f"{len(foreign)} listed flops are no scan flops of the netlist, e.g. {foreign[0]}")
    state["coverage"] = {"ok": not coverage,
                         "detail": "; ".join(coverage) or f"{len(scan_flops)} scan flops, each in one chain"}
    print(f"scan_flush: {len(scan_flops)} scan flops in the netlist, {len(listed)} in the list")

    # Write the stimulus, one scan_in word a shift cycle
    words = [0] * state["cycles"]
    for index, entry in state["chains"].items():
        for offset, bit in enumerate(entry.get("pattern", ())):
            words[LEAD_IN + offset] |= bit << int(index)
    with open(arguments.stimulus, "w") as stimulus:
        for word in words:
            stimulus.write(f"{word:04x}\n")
    if state["cycles"] > 65536:
        state["problems"].append(f"{state['cycles']} shift cycles exceed the testbench's 65536")
    print(f"scan_flush: {state['cycles']} shift cycles")
    json.dump(state, open(arguments.state, "w"))
    return 0


# Find the shift count and polarity that the observed bits fit
def fit(observed, bits):
    for delay in range(1, len(observed) - LEAD_IN + 1):
        span = observed[LEAD_IN + delay - 1:LEAD_IN + delay - 1 + len(bits)]
        if len(span) < len(bits):
            break
        for flip in (0, 1):
            if all(seen == bit ^ flip for seen, bit in zip(span, bits)):
                return delay, flip
    return None


def judge(arguments):
    try:
        state = json.load(open(arguments.state))
    except (OSError, ValueError) as error:
        print(f"scan_flush: FAIL no tracing results: {error}")
        print("scan_flush: 0 passed, 1 failed")
        return 1
    observed = []
    if state["cycles"]:
        try:
            with open(arguments.observed) as dump:
                observed = [int(line, 16) for line in dump if line.strip()]
        except (OSError, ValueError) as error:
            print(f"scan_flush: FAIL no simulation results: {error}")
        if len(observed) != state["cycles"]:
            print(f"scan_flush: FAIL simulation gave {len(observed)} of {state['cycles']} shift cycles")
            observed = []

    passed = 0
    failed = 0
    for index in sorted(state["chains"], key=int):
        entry = state["chains"][index]
        notes = list(entry["notes"])
        if "pattern" in entry:
            bits = entry["pattern"]
            length = entry["length"]
            flip = 1 if entry["inverted"] else 0
            column = [(word >> int(index)) & 1 for word in observed]
            start = LEAD_IN + length - 1
            span = column[start:start + len(bits)]
            misses = sum(1 for seen, bit in zip(span, bits) if seen != bit ^ flip)
            misses += len(bits) - len(span)
            if misses:
                entry["ok"] = False
                found = fit(column, bits) if column else None
                if found:
                    notes.append(f"{misses} of {len(bits)} bits wrong; the bits arrive after {found[0]} shifts, "
                                 f"{'inverted' if found[1] else 'true'}")
                else:
                    notes.append(f"{misses} of {len(bits)} bits wrong; no shift count fits")
            else:
                notes.append(f"{len(bits)} bits after {length} shifts")
        result = "pass" if entry["ok"] else "FAIL"
        if "length" in entry:
            label = f"{entry['length']} flops on {entry['clock']}, {'inverting' if entry['inverted'] else 'true'}"
        else:
            label = "not listed"
        print(f"scan_flush: chain {int(index):2d}: {label}: {result} ({'; '.join(notes)})")
        if entry["ok"]:
            passed += 1
        else:
            failed += 1
    if "coverage" in state:
        ok = state["coverage"]["ok"]
        print(f"scan_flush: chain list against netlist: {'pass' if ok else 'FAIL'} ({state['coverage']['detail']})")
        if ok:
            passed += 1
        else:
            failed += 1
    for problem in state["problems"]:
        print(f"scan_flush: FAIL {problem}")
        failed += 1
    if not state["chains"] and not state["problems"]:
        print("scan_flush: FAIL no chains found")
        failed += 1
    print(f"scan_flush: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--chains", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--physical", required=True)
    first.add_argument("--stubs", required=True)
    first.add_argument("--stimulus", required=True)
    first.add_argument("--state", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--state", required=True)
    second.add_argument("--observed", required=True)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.step == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())

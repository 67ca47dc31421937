#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level limay_pce netlist for the flush bench."""
import re
import sys
from collections import defaultdict

CHAINS = 9
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
RESET_SYNCHRONIZER_CELL = re.compile(r"^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$")
RESET_SYNCHRONIZER_NAME = re.compile(r"^u_(core|ring)_reset_sync\.(first_stage|released)\$_DFF_PN0_$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"}


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def net_name(parts):
    return "".join(parts).lstrip("\\")


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    index = 0
    while index < len(stream):
        if stream[index] != "module":
            index += 1
            continue
        name = stream[index + 1].lstrip("\\")
        index += 2
        while stream[index] != ";":
            index += 1
        index += 1
        instances = []
        assigns = []
        while stream[index] != "endmodule":
            statement = []
            while stream[index] != ";":
                statement.append(stream[index])
                index += 1
            index += 1
            if not statement or statement[0] in DECLARATIONS or statement[0] == "(":
                continue
            if statement[0] == "assign":
                equal = statement.index("=")
                assigns.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
                continue
            master = statement[0].lstrip("\\")
            instance = statement[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while depth or statement[position] != ")":
                        depth += {"(": 1, ")": -1}.get(statement[position], 0)
                        position += 1
                    pins[pin] = statement[start:position]
                position += 1
            instances.append((master, instance, pins))
        modules[name] = (instances, assigns)
        index += 1
    return modules


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: trace_chains.py NETLIST OUT_DIR")
    modules = parse(sys.argv[1])
    if "limay_pce" not in modules:
        raise SystemExit(f"trace: no module limay_pce in {sys.argv[1]}")
    instances, assigns = modules["limay_pce"]

    # net loads
    loads = defaultdict(list)
    masters = {}
    outputs = {}
    for master, instance, pins in instances:
        masters[instance] = master
        for pin, expression in pins.items():
            if len(expression) == 0 or expression[0] == "{":
                continue
            net = net_name(expression)
            if pin in OUTPUT_PINS:
                outputs[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)

    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    negative_flops = sorted(name for name, master in masters.items() if master.startswith("SDFL"))
    failures = []
    chained = set()
    plusargs = []

    # from a net through buffers and inverters to the next SI pin or scan_out port
    def reach(start, inverted):
        targets = []
        stuck = []
        pending = [(start, inverted)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match:
                targets.append(("port", int(match.group(1)), parity))
            for alias in aliases.get(net, []):
                pending.append((alias, parity))
            for instance, pin in loads.get(net, []):
                master = masters[instance]
                if BUFFER.match(master) and pin == "A":
                    pending.append((outputs.get((instance, "Y")), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((outputs.get((instance, "Y")), not parity))
                elif pin == "SI":
                    targets.append(("flop", instance, parity))
                else:
                    stuck.append(f"{instance} ({master}, {pin})")
        return targets, stuck

    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = False
        stages = []
        problem = None
        while problem is None:
            targets, stuck = reach(net, inverted)
            where = f"after {stages[-1]}" if stages else "from the port"
            if len(targets) > 1:
                problem = f"forks {where} to " + ", ".join(str(target[1]) for target in targets[:4])
                break
            if not targets:
                listed = ", ".join(stuck[:4]) if stuck else "nothing"
                problem = f"has no path {where}, which reaches {listed}"
                break
            kind, target, inverted = targets[0]
            if kind == "port":
                if target != chain:
                    problem = f"ends at scan_out[{target}]"
                break
            if target not in scan_flops:
                problem = f"reaches {target} ({masters[target]}), which is not a positive-edge scan flop"
                break
            if target in chained:
                problem = f"reaches {target} a second time"
                break
            chained.add(target)
            stages.append(target)
            inverted = not inverted
            net = outputs.get((target, "QN"))
            if net is None:
                problem = f"stops at {target}, whose QN is unconnected"
        if problem:
            failures.append(f"chain {chain} {problem}")
            print(f"chain {chain}: broken after {len(stages)} flops")
            continue
        print(f"chain {chain}: length {len(stages)}, {'inverting' if inverted else 'not inverting'}")
        plusargs.append(f"+length{chain}={len(stages)}")
        plusargs.append(f"+invert{chain}={int(inverted)}")

    # structural failures
    for name in negative_flops:
        failures.append(f"{name} ({masters[name]}) is a negative-edge scan flop, which the flush does not model")
    unchained = sorted(scan_flops - chained)
    if unchained and not failures:
        failures.append(f"{len(unchained)} scan flops are on no chain, e.g. {unchained[0]}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}")

    # The reset synchronizers' flops have an asynchronous clear and no scan twin, and steer
    # nothing in test_mode. They alone may stay off the chains.
    kept = []
    for name, master in sorted(masters.items()):
        if not REGISTER.match(master) or name in scan_flops:
            continue
        if RESET_SYNCHRONIZER_CELL.match(master) and RESET_SYNCHRONIZER_NAME.match(name):
            kept.append(name)
        else:
            failures.append(f"{name} ({master}) is a register on no chain")
    print(f"reset synchronizer flops off the chains: {len(kept)}")
    physical = sorted({master for master in masters.values() if PHYSICAL.match(master)})
    with open(f"{sys.argv[2]}/plusargs", "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    with open(f"{sys.argv[2]}/physical_cells.v", "w") as handle:
        handle.write("// generated by tests/scan/trace_chains.py\n")
        for master in physical:
            handle.write(f"module {master}; endmodule\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

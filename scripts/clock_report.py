#!/usr/bin/env python3
"""Clock insertion delay, skew and the arrival spread of the port registers on each edge, per clock
and per clock-gate branch, and the shape of the clock trees in a database.

The arrivals file has one register clock pin a line: clock, arrival in ps, the port edges of the
register (a comma list of west, east and south, or '-'), the pin and, as an optional fifth column,
its branch (the nearest clock gate above the register, or 'ungated'). Either every line of a file
gives the branch or none does, and a file without it gets no branch table.
"""
import argparse
import glob
import os
import statistics
import sys

SPREAD_LIMIT_PS = 30.0
MEAN_LIMIT_PS = 300.0
SKEW_LIMIT_PS = 60.0
ROOT_LIMIT_UM = 10.0
LEAF_MARGIN_UM = 5.0
CLOCKS = ("clk", "ring_clk")
BOUNDED = "clk"
PORT_PREFIXES = ("crd_", "mem_", "res_", "ring_in_", "ring_out_")
LISTED = 10
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ARRIVALS = os.path.join(ROOT, "build/scripts/clock_report/arrivals.txt")


def fail(message):
    print(f"clock_report: {message}")
    sys.exit(1)


def read_arrivals(path):
    """Rows of clock, arrival, edges, pin and branch (None when the file has no branch column)."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    for number, line in enumerate(open(path), 1):
        try:
            clock, arrival, edges, pin, *branch = line.split()
            arrival = float(arrival)
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        edges = [] if edges == "-" else edges.split(",")
        if clock not in CLOCKS or any(edge not in ("west", "east", "south") for edge in edges) or len(branch) > 1:
            fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        rows.append((clock, arrival, edges, pin, branch[0] if branch else None))
    if not rows:
        fail(f"{path}: no register clock pins")
    if len({branch is None for *_, branch in rows}) > 1:
        fail(f"{path}: the branch column is on some lines only")
    return rows


def listed(failures, messages, rest):
    failures += messages[:LISTED]
    if len(messages) > LISTED:
        failures.append(f"{len(messages) - LISTED} more {rest}")


def judge(rows, failures):
    print(f"{'clock':10s} {'registers':>9s} {'mean ps':>8s} {'min ps':>8s} {'max ps':>8s} {'skew ps':>8s}")
    for clock in CLOCKS:
        arrivals = [arrival for name, arrival, *_ in rows if name == clock]
        if not arrivals:
            fail(f"no register clock pins on {clock}")
        mean = statistics.mean(arrivals)
        skew = max(arrivals) - min(arrivals)
        print(f"{clock:10s} {len(arrivals):9d} {mean:8.1f} {min(arrivals):8.1f} "
              f"{max(arrivals):8.1f} {skew:8.1f}")
        if clock != BOUNDED:
            continue
        if mean > MEAN_LIMIT_PS:
            failures.append(f"{clock} mean insertion {mean:.1f} ps over {MEAN_LIMIT_PS:.0f} ps")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"{clock} skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")
    print(f"{BOUNDED} limits: mean insertion {MEAN_LIMIT_PS:.0f} ps, skew {SKEW_LIMIT_PS:.0f} ps")

    # port registers of each edge against their own mean
    print()
    print(f"{'edge':6s} {'clock':10s} {'registers':>9s} {'mean ps':>8s} {'above ps':>9s} {'below ps':>9s}")
    spread = False
    for edge in ("west", "east", "south"):
        for clock in CLOCKS:
            arrivals = [arrival for name, arrival, edges, *_ in rows if name == clock and edge in edges]
            if not arrivals:
                continue
            mean = statistics.mean(arrivals)
            above = max(arrivals) - mean
            below = mean - min(arrivals)
            over = above > SPREAD_LIMIT_PS or below > SPREAD_LIMIT_PS
            spread |= over
            print(f"{edge:6s} {clock:10s} {len(arrivals):9d} {mean:8.1f} {above:9.1f} {below:9.1f}"
                  f"{'  over ' + str(int(SPREAD_LIMIT_PS)) + ' ps' if over else ''}")
        if not any(edge in edges for _, _, edges, *_ in rows):
            fail(f"no port registers on the {edge} edge")
    if spread:
        failures.append(f"port register arrivals spread beyond {SPREAD_LIMIT_PS:.0f} ps of their mean")

    # branches of the bounded clock, for reading
    print()
    branches = {}
    for clock, arrival, _, _, branch in rows:
        if clock == BOUNDED:
            branches.setdefault(branch, []).append(arrival)
    if None in branches:
        print("branches: not in the arrivals file")
    else:
        width = max(len("branch"), *map(len, branches))
        print(f"{'branch':{width}s} {'registers':>9s} {'mean ps':>8s} {'min ps':>8s} {'max ps':>8s}")
        for branch, arrivals in sorted(branches.items(), key=lambda item: statistics.mean(item[1])):
            print(f"{branch:{width}s} {len(arrivals):9d} {statistics.mean(arrivals):8.1f} {min(arrivals):8.1f} "
                  f"{max(arrivals):8.1f}")

    for message in failures:
        print(f"clock_report: FAIL, {message}")
    if failures:
        sys.exit(1)
    print(f"clock_report: PASS, {BOUNDED} mean insertion and skew within {MEAN_LIMIT_PS:.0f} and "
          f"{SKEW_LIMIT_PS:.0f} ps, port register arrivals within {SPREAD_LIMIT_PS:.0f} ps of their mean")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trace(design, database, block, clock, linked):
    """Loads of every net of a clock network, each with its kind, and the register clock pins with
    their branch and whether an odd number of inverters lies above them."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"{database}: no port {clock}")
    loads = {}
    registers = {}
    nets = [(port.getNet(), "ungated", False)]
    seen = set()
    while nets:
        net, branch, inverted = nets.pop()
        found = loads.setdefault(net.getName(), (net, []))[1]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not iterm.isInputSignal() or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            found.append(iterm)
            if master.isBlock():
                continue
            if master.getName() not in linked:
                linked[master.getName()] = design.evalTclString(
                    f"llength [get_lib_cells -quiet */{master.getName()}]") != "0"
            if not linked[master.getName()]:
                fail(f"no liberty cell for {master.getName()} ({inst.getName()}) in the {clock} network")
            gate = master.getName().startswith("ICG")
            if design.isSequential(master) and not gate:
                if iterm.getMTerm().getSigType() != "CLOCK":
                    fail(f"{clock} reaches {iterm.getName()}, which is not a clock pin")
                registers[iterm.getName()] = (iterm, branch, inverted)
                continue
            nets += [(output.getNet(), inst.getName() if gate else branch, inverted != design.isInverter(master))
                     for output in inst.getITerms() if output.isOutputSignal() and output.getNet() is not None]

    # Inverters that drive only register clock pins are the clones of falling-edge registers and
    # belong to their leaf. A buffer or inverter that drives nothing is a dummy load of the tree.
    def kind(iterm):
        master = iterm.getInst().getMaster()
        if master.isBlock():
            return "macro"
        if iterm.getName() in registers:
            return "register"
        if master.getName().startswith("ICG"):
            return "gate"
        if not (design.isBuffer(master) or design.isInverter(master)):
            return "other"
        below = output_net(iterm.getInst())
        below = loads[below.getName()][1] if below is not None else []
        if not below:
            return "dummy"
        if design.isInverter(master) and all(load.getName() in registers for load in below):
            return "leaf inverter"
        return "buffer"

    loads = {name: (net, [(kind(iterm), iterm) for iterm in found]) for name, (net, found) in loads.items()}
    return loads, registers


def check_root(design, block, loads, failures):
    units = block.getDbUnitsPerMicron()
    port = block.findBTerm(BOUNDED)
    net = port.getNet()
    found = [iterm for _, iterm in loads[net.getName()][1]]
    count = len(found) + len(net.getBTerms()) - 1
    if count != 1:
        names = [iterm.getName() for iterm in found] + [bterm.getName() for bterm in net.getBTerms() if bterm != port]
        print(f"{BOUNDED} port drives {count} loads: {' '.join(names)}")
        failures.append(f"{BOUNDED} port drives {count} loads ({', '.join(names[:3])}"
                        f"{', ...' if count > 3 else ''}), not exactly one root buffer")
        return
    if not found or not design.isBuffer(found[0].getInst().getMaster()):
        name = found[0].getName() if found else "an output port"
        print(f"{BOUNDED} port drives {name}")
        failures.append(f"{BOUNDED} port drives {name}, not a root buffer")
        return
    if port.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        fail(f"port {BOUNDED} is not placed")
    box = port.getBBox()
    _, x, y = found[0].getAvgXY()
    distance = (abs(x - box.xCenter()) + abs(y - box.yCenter())) / units
    buffer = found[0].getInst().getName()
    print(f"{BOUNDED} root buffer {buffer}: input {distance:.1f} um from the port (limit {ROOT_LIMIT_UM:.0f} um)")
    if distance > ROOT_LIMIT_UM:
        failures.append(f"{BOUNDED} root buffer {buffer} is {distance:.1f} um from the port, over "
                        f"{ROOT_LIMIT_UM:.0f} um")


def check_registers(clock, loads, failures):
    messages = []
    for name, (_, found) in sorted(loads.items()):
        registers = [iterm.getName() for kind, iterm in found if kind == "register"]
        buffers = [iterm for kind, iterm in found if kind == "buffer"]
        if registers and buffers:
            messages.append(f"{clock} net {name} drives tree buffers ({len(buffers)}) and register clock pins "
                            f"({len(registers)}, first {registers[0]})")
    print(f"{clock}: {len(messages)} nets drive both register clock pins and tree buffers")
    listed(failures, messages, f"{clock} nets drive both register clock pins and tree buffers")


def check_leaves(design, block, clock, loads, failures):
    units = block.getDbUnitsPerMicron()
    leaves = {}
    for name, (net, found) in loads.items():
        driver = net.getFirstOutput()
        if driver is None or not found:
            continue
        master = driver.getInst().getMaster()
        if not (design.isBuffer(master) or design.isInverter(master)):
            continue
        if any(kind not in ("register", "leaf inverter", "dummy") for kind, _ in found):
            continue
        pins = [iterm for kind, iterm in found if kind == "register"]
        for kind, iterm in found:
            if kind == "leaf inverter":
                pins += [load for _, load in loads[output_net(iterm.getInst()).getName()][1]]
        if pins:
            leaves[name] = (driver, pins)

    # a leaf inverter's own net is part of the leaf above it
    for name in list(leaves):
        for kind, iterm in loads[name][1]:
            if kind == "leaf inverter":
                leaves.pop(output_net(iterm.getInst()).getName(), None)

    margin = LEAF_MARGIN_UM * units
    outside = []
    for name, (driver, pins) in leaves.items():
        points = [iterm.getAvgXY()[1:] for iterm in pins]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        _, x, y = driver.getAvgXY()
        distance = (max(0, min(xs) - margin - x, x - max(xs) - margin)
                    + max(0, min(ys) - margin - y, y - max(ys) - margin)) / units
        outside.append((distance, name, len(pins)))
    outside.sort(reverse=True)
    worst = f", worst driver {outside[0][0]:.1f} um outside ({outside[0][1]})" if outside else ""
    print(f"{clock}: {len(leaves)} leaf nets{worst}, limit the box of their registers grown by "
          f"{LEAF_MARGIN_UM:.0f} um")
    messages = [f"{clock} leaf net {name} of {count} registers is driven from {distance:.1f} um outside "
                f"their box grown by {LEAF_MARGIN_UM:.0f} um" for distance, name, count in outside if distance > 0]
    listed(failures, messages, f"{clock} leaf nets driven from outside their registers' box")


def measure(database, sdc, spef):
    """Register clock arrivals from a database with a clock tree, written as the arrivals file, and
    the failures of the trees' shape."""
    from openroad import Design, Tech, Timing

    for path in (database, sdc, spef or sdc):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # slow-corner libraries, as in the flow
    if os.environ.get("LIB_FILES"):
        libraries = os.environ["LIB_FILES"].split()
    else:
        directory = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
        libraries = sorted(glob.glob(f"{directory}/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*"))
        libraries += [f"{directory}/{macro}.lib" for macro in ("fakeram7_64x256", "fakeram_256x64",
                                                                "fakeregfile_128x64")]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    design.evalTclString("suppress_message STA 1212")
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"missing {library}")
        tech.readLiberty(library)
    block = design.getBlock()
    if block is None:
        fail(f"{database}: no block in the database")

    # clock networks from the ports and their shape
    failures = []
    sinks = {}
    linked = {}
    for clock in CLOCKS:
        loads, registers = trace(design, database, block, clock, linked)
        buffers = sum(kind in ("buffer", "leaf inverter", "dummy") for _, found in loads.values()
                      for kind, _ in found)
        if buffers == 0:
            fail(f"{database}: {clock} has no clock tree (no buffer or inverter between the port and its "
                 f"registers); this report needs a database after clock tree synthesis")
        print(f"{clock}: {buffers} tree buffers and inverters")
        if clock == BOUNDED:
            check_root(design, block, loads, failures)
        check_registers(clock, loads, failures)
        check_leaves(design, block, clock, loads, failures)
        sinks.update({name: (clock, *entry) for name, entry in registers.items()})

    # port registers, found through the combinational cells next to each port
    die = block.getDieArea()
    edges = {}
    for port in block.getBTerms():
        if not port.getName().startswith(PORT_PREFIXES):
            continue
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes or port.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail(f"{database}: port {port.getName()} is not placed")
        box = boxes[0]
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        edge = min(distances, key=distances.get)
        if edge == "north":
            fail(f"{database}: port {port.getName()} is on the north edge")
        forward = port.getIoType() == "INPUT"
        nets = [port.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() != forward or inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                if design.isSequential(inst.getMaster()) and not inst.getMaster().isBlock():
                    edges.setdefault(inst.getName(), set()).add(edge)
                elif not inst.getMaster().isBlock():
                    nets += [other.getNet() for other in inst.getITerms()
                             if other.getNet() is not None and other.isInputSignal() == (not forward)
                             and other.getNet().getSigType() not in ("POWER", "GROUND")]

    # propagated arrivals at the slow corner, with extracted or estimated parasitics
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if spef:
        design.evalTclString(f"read_spef {spef}")
        print(f"parasitics from {spef}")
    else:
        design.evalTclString(f"source {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/setRC.tcl")
        design.evalTclString("estimate_parasitics -placement")
        print("parasitics estimated from the placement")
    timing = Timing(design)

    # A register behind an odd number of inverters takes the clock's falling edge, whose time is
    # taken off its arrival.
    falling = {}
    for clock in CLOCKS:
        if any(entry[0] == clock and entry[3] for entry in sinks.values()):
            waveform = design.evalTclString(f"[sta::find_clock {clock}] waveform").split()
            if len(waveform) != 2:
                fail(f"no clock {clock} with a single falling edge in {sdc}")
            falling[clock] = float(waveform[1])

    os.makedirs(os.path.dirname(ARRIVALS), exist_ok=True)
    with open(ARRIVALS, "w") as handle:
        for name, (clock, iterm, branch, inverted) in sorted(sinks.items()):
            arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
            if timing.isTimeInf(arrival):
                fail(f"no clock arrival at {name}")
            if inverted:
                arrival -= falling[clock]
            found = ",".join(sorted(edges.get(iterm.getInst().getName(), []))) or "-"
            handle.write(f"{clock} {arrival * 1e12:.2f} {found} {name} {branch}\n")
    print(f"arrivals of {len(sinks)} register clock pins in {os.path.relpath(ARRIVALS)}")
    return ARRIVALS, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", help="database after clock tree synthesis (.odb)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/limay_pce_func.sdc"))
    parser.add_argument("--spef", help="extracted parasitics, else estimated from the placement")
    parser.add_argument("--arrivals", help="judge an arrivals file instead of a database")
    args = parser.parse_args()
    failures = []
    if args.arrivals:
        path = args.arrivals
    elif args.database:
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                                   *sys.argv[1:]])
        path, failures = measure(args.database, args.sdc, args.spef)
    else:
        fail("give a database or --arrivals FILE")
    judge(read_arrivals(path), failures)


main()

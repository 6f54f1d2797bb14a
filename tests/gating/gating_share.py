#!/usr/bin/env python3
"""Share of flops and latches whose clock passes a gate enabled through the registered ready."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

READY_COPIES = r"u_output\.ready_(upper|bottom|corner)_q\b"
SPARE = re.compile(r"^spare_c\d+_")


def tied(graph, net):
    """Whether a tie cell holds the net."""
    driver = graph.drivers.get(net)
    return driver is not None and driver[0] != "port" and graph.cells[driver[0].cell].functions.get(driver[1]) in ("0", "1")


def reaches_ready(graph, net, ready, known):
    """Whether the combinational fan-in of a net contains a ready copy."""
    if net in known:
        return known[net]
    pending = [net]
    seen = {net}
    found = False
    while pending and not found:
        driver = graph.drivers.get(pending.pop())
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        cell = graph.cells[instance.cell]
        if cell.sequential:
            found = instance.name in ready
            continue
        if cell.clock_gate or not cell.outputs():
            continue
        for pin in cell.inputs():
            source = graph.net(instance, pin)
            if source is not None and source not in seen:
                seen.add(source)
                pending.append(source)
    known[net] = found
    return found


def unit_of(name):
    """Hierarchy of a register up to its last module instance."""
    parts = name.split("$")[0].split(".")
    last_instance = max((index for index, part in enumerate(parts[:-1]) if part.startswith("u_")), default=-1)
    unit = ".".join(parts[:last_instance + 1]) or "top"
    return unit, ".".join(parts[last_instance + 1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--minimum", type=float, default=85.0, help="least share in percent")
    parser.add_argument("--ready", default=READY_COPIES, help="pattern of the ready copies' instance or output net")
    parser.add_argument("--listing", help="file for every register that is not behind a stall gate")
    args = parser.parse_args()

    try:
        cells = netlist.read_liberty(args.liberty)
        graph = netlist.Graph(netlist.Netlist(args.netlist), cells)
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL clock gating: {error}")
        return 1

    registers = netlist.sequential_instances(graph)
    pattern = re.compile(args.ready)
    ready = set()
    for instance in registers:
        output = graph.net(instance, cells[instance.cell].outputs()[0])
        if pattern.search(instance.name) or (output and pattern.search(output)):
            ready.add(instance.name)
    if not ready:
        print(f"FAIL clock gating: no register matches {args.ready}")
        return 1

    # Each register's clock, up to its port. A spare flop whose clock is tied stays out of the
    # functional share and counts as ungated in the share over all registers.
    known = {}
    stall_gated = []
    other_gated = []
    free = []
    unclocked = []
    spares = []
    for instance in registers:
        cell = cells[instance.cell]
        clock = graph.net(instance, cell.clock_pin)
        if SPARE.match(instance.name) and tied(graph, clock):
            spares.append(instance)
            continue
        port, gates = graph.clock_root(clock)
        if port is None:
            unclocked.append(instance)
        if any(reaches_ready(graph, graph.net(gate, cells[gate.cell].gate_enable_pin), ready, known) for gate in gates):
            stall_gated.append(instance)
        elif gates:
            other_gated.append(instance)
        else:
            free.append(instance)

    functional = len(registers) - len(spares)
    flops = sum(cells[i.cell].sequential == "ff" for i in registers) - len(spares)
    latches = functional - flops
    gates = [i for i in graph.netlist.instances if cells[i.cell].clock_gate]
    spare_gates = [g for g in gates if SPARE.match(g.name) and tied(graph, graph.net(g, cells[g.cell].clock_pin or "CLK"))]
    gates = [g for g in gates if g not in spare_gates]
    stall_gates = sum(reaches_ready(graph, graph.net(g, cells[g.cell].gate_enable_pin), ready, known) for g in gates)
    share = 100.0 * len(stall_gated) / functional
    share_all = 100.0 * len(stall_gated) / len(registers)
    print(f"netlist: {args.netlist}")
    print(f"registers: {functional} ({flops} flops, {latches} latches), clock gates: {len(gates)}, "
          f"of them enabled through the ready copies: {stall_gates}")
    print(f"spares with a tied clock: {len(spares)} flops, {len(spare_gates)} clock gates")
    print(f"ready copies: {', '.join(sorted(ready))}")
    print(f"behind a stall gate: {len(stall_gated)}, behind other gates: {len(other_gated)}, "
          f"on a free clock: {len(free)}")
    print(f"share over functional registers: {share:.2f}% (at least {args.minimum:g}%)")
    print(f"share over all registers, spares counted as ungated: {share_all:.2f}% (at least {args.minimum:g}%)")

    # Registers not behind a stall gate, by unit
    groups = defaultdict(lambda: defaultdict(int))
    for instance in other_gated + free:
        unit, register = unit_of(instance.name)
        groups[unit][re.sub(r"\[\d+\]", "", register)] += 1
    print("not behind a stall gate:")
    for unit in sorted(groups, key=lambda u: -sum(groups[u].values())):
        registers_of_unit = groups[unit]
        names = ", ".join(f"{name} ({count})" if count > 1 else name for name, count in sorted(registers_of_unit.items()))
        print(f"  {unit}: {sum(registers_of_unit.values())}: {names}")
    if args.listing:
        with open(args.listing, "w") as listing:
            for kind, members in (("other gate", other_gated), ("free clock", free)):
                for instance in members:
                    listing.write(f"{kind} {instance.cell} {instance.name}\n")

    failures = []
    if unclocked:
        failures.append(f"{len(unclocked)} registers have a clock from no port, first {unclocked[0].name}")
    if share < args.minimum:
        failures.append(f"share {share:.2f}% below {args.minimum:g}%")
    if share_all < args.minimum:
        failures.append(f"share over all registers {share_all:.2f}% below {args.minimum:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock gating: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

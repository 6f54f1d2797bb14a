#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths for the shift bench."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "gating"))
import netlist  # noqa: E402


def chain_loads(graph, net):
    """Scan inputs, latch inputs and ports behind a net, through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance == "port":
                found.append(("port", pin, parity))
                continue
            cell = graph.cells[instance.cell]
            kind = cell.buffer_kind()
            if kind:
                pending.append((graph.net(instance, cell.outputs()[0]), parity ^ (kind == "inverter")))
            elif cell.sequential == "ff" and pin == cell.scan_in_pin:
                found.append((instance, pin, parity))
            elif cell.sequential == "latch" and pin == cell.data_pin:
                found.append((instance, pin, parity))
    return found


def source_port(graph, net):
    """Port and inversion behind a net through buffers and inverters, or (None, 0)."""
    parity = 0
    for _ in range(256):
        driver = graph.drivers.get(net)
        if driver is None:
            return None, parity
        instance, pin = driver
        if instance == "port":
            return pin, parity
        cell = graph.cells[instance.cell]
        kind = cell.buffer_kind()
        if not kind:
            return None, parity
        parity ^= kind == "inverter"
        net = graph.net(instance, cell.inputs()[0])
    return None, parity


SPARE = re.compile(r"^spare_c\d+_")


def tied(graph, net):
    """Whether a tie cell holds the net."""
    driver = graph.drivers.get(net)
    return driver is not None and driver[0] != "port" and graph.cells[driver[0].cell].functions.get(driver[1]) in ("0", "1")


def idle_spare(graph, instance):
    """A spare cell whose clock is still tied."""
    cell = graph.cells[instance.cell]
    clock_pin = cell.clock_pin or "CLK"
    return bool(SPARE.match(instance.name)) and clock_pin in instance.pins and tied(graph, graph.net(instance, clock_pin))


def tied_high(graph, net):
    if net == "<1>":
        return True
    driver = graph.drivers.get(net)
    return driver is not None and driver[0] != "port" and graph.cells[driver[0].cell].functions.get(driver[1]) == "1"


def trace(graph, chain):
    """Members of one chain from scan_in to scan_out, with the output's inversion."""
    members = []
    net = graph.port_net(f"scan_in[{chain}]")
    parity = 0
    visited = set()
    while True:
        loads = chain_loads(graph, net)
        steps = [item for item in loads if item[0] != "port"]
        ends = [item for item in loads if item[0] == "port" and item[1].startswith("scan_out")]
        if len(steps) > 1:
            names = ", ".join(item[0].name for item in steps[:4])
            raise netlist.NetlistError(f"chain {chain} forks after {len(members)} cells into {names}")
        if not steps:
            if len(ends) != 1:
                raise netlist.NetlistError(f"chain {chain} stops after {len(members)} cells without one scan output")
            return members, ends[0][1], parity ^ ends[0][2]
        instance, _, step_parity = steps[0]
        if instance.name in visited:
            raise netlist.NetlistError(f"chain {chain} loops at {instance.name}")
        visited.add(instance.name)
        parity ^= step_parity
        members.append(instance)
        net = graph.net(instance, graph.cells[instance.cell].outputs()[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--package", help="SystemVerilog package with the chain lengths, for the bench")
    parser.add_argument("--members", help="text file, one line per chain cell")
    args = parser.parse_args()

    failures = []
    try:
        cells = netlist.read_liberty(args.liberty)
        graph = netlist.Graph(netlist.Netlist(args.netlist), cells)
        chains = [trace(graph, chain) for chain in range(args.chains)]
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    # Clock domain of every flop and latch
    domains = {}
    for instance in netlist.sequential_instances(graph):
        clock_pin = cells[instance.cell].clock_pin
        domains[instance.name] = graph.clock_root(graph.net(instance, clock_pin))[0]

    lengths = []
    inverted = []
    on_chain = set()
    for chain, (members, end, parity) in enumerate(chains):
        flops = [m for m in members if cells[m.cell].sequential == "ff"]
        latches = [m for m in members if cells[m.cell].sequential == "latch"]
        lengths.append(len(flops))
        inverted.append(parity)
        on_chain.update(m.name for m in members)
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {end}")
        if flops and "first_stage" in flops[-1].name:
            failures.append(f"chain {chain} ends on a synchronizer's first stage, {flops[-1].name}")

        # A change of clock needs a latch, open while the launching clock is low
        for position in range(1, len(members)):
            before, after = members[position - 1], members[position]
            if before in latches or after in latches:
                continue
            if domains[before.name] != domains[after.name]:
                failures.append(f"chain {chain}: {before.name} ({domains[before.name]}) shifts into "
                                f"{after.name} ({domains[after.name]}) without a lockup latch")
        for position, latch in enumerate(members):
            if latch not in latches:
                continue
            if position in (0, len(members) - 1):
                failures.append(f"chain {chain}: latch {latch.name} at an end of the chain")
                continue
            launch, capture = members[position - 1], members[position + 1]
            if domains[latch.name] != domains[launch.name] or not cells[latch.cell].clock_inverted:
                failures.append(f"chain {chain}: latch {latch.name} is not open while {domains[launch.name]} is low")
            if (domains[launch.name], domains[capture.name]) != ("pclk", "clk"):
                failures.append(f"chain {chain}: latch {latch.name} between {domains[launch.name]} and {domains[capture.name]}")
            if "RESET_B" in latch.pins and not tied_high(graph, graph.net(latch, "RESET_B")):
                failures.append(f"chain {chain}: latch {latch.name} has RESET_B not tied high")
        for latch in latches:
            print(f"chain {chain}: lockup latch {latch.name} after {members.index(latch)} flops")

    # Every flop on a chain, and every scan enable from the port. A spare flop whose clock is
    # tied stays outside the chains, with its scan enable and scan data tied too.
    spares = []
    for instance in netlist.sequential_instances(graph):
        cell = cells[instance.cell]
        if instance.name not in on_chain and idle_spare(graph, instance):
            spares.append(instance)
            loose = [pin for pin in (cell.scan_enable_pin, cell.scan_in_pin) if pin and not tied(graph, graph.net(instance, pin))]
            if loose:
                failures.append(f"spare flop {instance.name} is off the chains with {', '.join(loose)} not tied")
            continue
        if cell.sequential == "ff" and instance.name not in on_chain:
            failures.append(f"flop {instance.name} ({instance.cell}) is on no chain")
        if cell.scan_enable_pin:
            port, parity = source_port(graph, graph.net(instance, cell.scan_enable_pin))
            if port != "scan_en" or parity:
                failures.append(f"flop {instance.name}: {cell.scan_enable_pin} is not driven by scan_en")
    for instance in graph.netlist.instances:
        cell = cells[instance.cell]
        if cell.clock_gate and "SCE" in instance.pins and idle_spare(graph, instance):
            if not tied(graph, graph.net(instance, "SCE")):
                failures.append(f"spare clock gate {instance.name} has SCE not tied")
            continue
        if cell.clock_gate and "SCE" in instance.pins:
            port, parity = source_port(graph, graph.net(instance, "SCE"))
            if port != "scan_en" or parity:
                failures.append(f"clock gate {instance.name}: SCE is not driven by scan_en")

    if spares:
        print(f"spare flops outside the chains, clock, scan enable and scan data tied: {len(spares)}")
    print("chain lengths: " + " ".join(str(length) for length in lengths))
    print(f"flops on chains: {sum(lengths)}, longest {max(lengths)}, shortest {min(lengths)}")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chains differ by {max(lengths) - min(lengths)} flops")
    if any(inverted):
        print("inverting chains: " + " ".join(str(c) for c, flag in enumerate(inverted) if flag))

    if args.package:
        with open(args.package, "w") as package:
            package.write(f"// Written by tests/scan/scan_chains.py from {args.netlist}\n\n")
            package.write("package scan_chains_pkg;\n\n")
            package.write(f"    localparam int CHAINS = {args.chains};\n")
            package.write("    localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            package.write("    localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n\n")
            package.write("endpackage\n")
    if args.members:
        with open(args.members, "w") as listing:
            for chain, (members, _, _) in enumerate(chains):
                for member in members:
                    listing.write(f"{chain} {member.cell} {member.name} {domains[member.name]}\n")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print("scan chains: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

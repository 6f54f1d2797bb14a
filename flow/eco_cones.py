#!/usr/bin/env python3
"""Cones of the new and changed registers of a resynthesized netlist, as edits of the routed one.

usage: eco_cones.py --new NEW.v --old OLD.v --liberty LIB ... --changed PATTERN ... --members MEMBERS --out EDITS.tcl
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "gating"))
import netlist  # noqa: E402

GENERATED = re.compile(r"^_\d+_$")


def matches(name, pattern):
    """Name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None
FLOP_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} can't stand in braces")
    return "{" + text + "}"


class Cones:
    def __init__(self, new, old, changed):
        self.new = new
        self.old = old
        self.old_names = {instance.name for instance in old.netlist.instances
                          if not GENERATED.match(instance.name)}
        self.kept = {}
        self.targets = []
        for instance in new.netlist.instances:
            cell = new.cells[instance.cell]
            if not cell.sequential:
                continue
            if instance.name not in self.old_names:
                self.targets.append(instance)
            elif any(matches(instance.name, pattern) for pattern in changed):
                self.targets.append(instance)
        self.target_names = {instance.name for instance in self.targets}
        unmatched = [pattern for pattern in changed
                     if not any(matches(name, pattern) for name in self.target_names)]
        if unmatched:
            raise netlist.NetlistError(f"no register matches {unmatched}")
        self.refs = {}
        self.cells = []
        self.count = 0
        self.matched = 0
        self.equivalent = {}
        self.old_instances = {instance.name: instance for instance in old.netlist.instances}

    def shared(self, instance):
        """An instance of both netlists, whose pins mean the same in each."""
        return (instance != "port" and instance.name in self.old_names
                and instance.name not in self.target_names and not GENERATED.match(instance.name)
                and (self.new.cells[instance.cell].sequential is not None or self.new.cells[instance.cell].clock_gate))

    def witnesses(self, net):
        loads = self.new.loads.get(net, [])
        return [[instance.name, pin] for instance, pin in loads if self.shared(instance)]

    def resolve(self, net):
        """How the patched netlist's net is found or made in the routed one."""
        if net in self.refs:
            return self.refs[net]
        if net in ("<0>", "<1>"):
            ref = ["tie", net.strip("<>")]
            self.refs[net] = ref
            return ref
        driver = self.new.drivers.get(net)
        if driver is None:
            raise netlist.NetlistError(f"net {net} has no driver in {self.new.netlist.path}")
        instance, pin = driver
        # Where registers of both netlists read the net, their pins name it, so that a
        # clock or reset is taken from a leaf of its tree and not from its root
        found = self.witnesses(net)
        if instance == "port":
            ref = ["old", found] if found else ["port", pin]
        elif instance.name in self.target_names and instance.name not in self.old_names:
            ref = ["new", net]
        elif instance.name in self.old_names and not GENERATED.match(instance.name):
            ref = ["old", found or [[instance.name, pin]]]
        else:
            if found:
                ref = ["old", found]
            else:
                self.refs[net] = ["new", net]
                ref = self.match(instance, pin)
                if ref is None:
                    ref = ["new", net]
                    self.copy(instance)
        self.refs[net] = ref
        return ref

    def equivalents(self, net):
        """The routed netlist's nets that carry a net's signal through buffers."""
        if net in self.equivalent:
            return self.equivalent[net]
        root = net
        for _ in range(64):
            driver = self.old.drivers.get(root)
            if driver is None or driver[0] == "port" or self.old.cells[driver[0].cell].buffer_kind() != "buffer":
                break
            root = self.old.net(driver[0], self.old.cells[driver[0].cell].inputs()[0])
        found = [root]
        for member in found:
            for instance, pin in self.old.loads.get(member, []):
                if instance != "port" and self.old.cells[instance.cell].buffer_kind() == "buffer":
                    output = self.old.net(instance, self.old.cells[instance.cell].outputs()[0])
                    if output is not None and output not in found:
                        found.append(output)
        for member in found:
            self.equivalent[member] = set(found)
        return self.equivalent[net]

    def old_nets(self, ref):
        nets = set()
        for name, pin in ref[1]:
            net = self.old.net(self.old_instances[name], pin)
            if net is not None:
                nets |= self.equivalents(net)
        return nets

    def match(self, instance, output):
        """A gate of the routed netlist with the same function on the same signals."""
        cell = self.new.cells[instance.cell]
        inputs = cell.inputs()
        if cell.outputs() != [output] or not inputs:
            return None
        refs = {pin: self.resolve(self.new.net(instance, pin)) for pin in inputs}
        if any(ref[0] != "old" for ref in refs.values()):
            return None
        signals = {pin: self.old_nets(ref) for pin, ref in refs.items()}
        function = cell.functions.get(output)
        for net in sorted(signals[inputs[0]]):
            for candidate, pin in self.old.loads.get(net, []):
                if candidate == "port" or pin != inputs[0]:
                    continue
                other = self.old.cells[candidate.cell]
                if other.outputs() != [output] or other.functions.get(output) != function \
                        or sorted(other.inputs()) != sorted(inputs):
                    continue
                if all(self.old.net(candidate, each) in signals[each] for each in inputs):
                    self.matched += 1
                    return ["old", [[candidate.name, output]]]
        return None

    def copy(self, instance):
        cell = self.new.cells[instance.cell]
        self.count += 1
        name = f"eco_sat_{self.count}"
        pins = {}
        for pin in cell.outputs():
            net = self.new.net(instance, pin)
            if net is not None:
                pins[pin] = ["new", net]
        entry = {"name": name, "master": instance.cell, "register": False, "pins": pins}
        self.cells.append(entry)
        for pin in cell.inputs():
            net = self.new.net(instance, pin)
            if net is None:
                raise netlist.NetlistError(f"{instance.name} pin {pin} is open")
            pins[pin] = self.resolve(net)

    def build(self):
        rewired = []
        for instance in self.targets:
            cell = self.new.cells[instance.cell]
            if instance.name in self.old_names:
                data = cell.data_pin or "D"
                rewired.append({"name": instance.name, "pin": data,
                                "ref": self.resolve(self.new.net(instance, data))})
                continue
            master = FLOP_TWINS.get(instance.cell)
            if master is None:
                raise netlist.NetlistError(f"new register {instance.name} ({instance.cell}) has no scan twin")
            pins = {}
            for pin in cell.outputs():
                net = self.new.net(instance, pin)
                if net is not None:
                    pins[pin] = ["new", net]
            clock, _ = self.new.clock_root(self.new.net(instance, cell.clock_pin or "CLK"))
            entry = {"name": instance.name, "master": master, "register": True, "pins": pins, "clock": clock or "-"}
            self.cells.append(entry)
            for pin in cell.inputs():
                pins[pin] = self.resolve(self.new.net(instance, pin))
        return rewired


def tcl_ref(ref):
    kind, value = ref
    if kind == "old":
        return "old {" + " ".join("{" + tcl_word(name) + " " + pin + "}" for name, pin in value) + "}"
    return f"{kind} {tcl_word(value)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="registers of both netlists whose next state changed, * allowed")
    parser.add_argument("--members", required=True, help="chain members of the routed netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(20000)
    try:
        cells = netlist.read_liberty(arguments.liberty)
        new = netlist.Graph(netlist.Netlist(arguments.new), cells)
        old = netlist.Graph(netlist.Netlist(arguments.old), cells)
        cones = Cones(new, old, arguments.changed)
        rewired = cones.build()
    except (netlist.NetlistError, ValueError) as error:
        print(f"eco_cones.py: {error}", file=sys.stderr)
        return 1

    chains = {}
    for line in Path(arguments.members).read_text().splitlines():
        chain, master, name, clock = line.split()
        chains.setdefault(int(chain), []).append((name, clock))

    with open(arguments.out, "w") as out:
        out.write(f"# Written by flow/eco_cones.py from {Path(arguments.new).name} and {Path(arguments.old).name}\n")
        out.write("set eco_cells {\n")
        for entry in cones.cells:
            pins = " ".join("{" + pin + " " + tcl_ref(ref) + "}" for pin, ref in sorted(entry["pins"].items()))
            out.write(f"    {{{tcl_word(entry['name'])} {entry['master']} {int(entry['register'])} {{{pins}}} "
                      f"{entry.get('clock', '-')}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for entry in rewired:
            out.write(f"    {{{tcl_word(entry['name'])} {entry['pin']} {{{tcl_ref(entry['ref'])}}}}}\n")
        out.write("}\n")
        out.write("set eco_chains {\n")
        for chain in sorted(chains):
            out.write(f"    {chain} {len(chains[chain])}\n")
        out.write("}\n")

    registers = sum(entry["register"] for entry in cones.cells)
    print(f"{len(cones.targets)} registers: {registers} new, {len(rewired)} changed; "
          f"{len(cones.cells) - registers} gates copied, {cones.matched} found in the routed netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())

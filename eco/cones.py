#!/usr/bin/env python3
"""Registers of a patched netlist that the old one lacks or whose fan-in cone they reach, and the patch that
rebuilds them.

Usage: cones.py OLD.v NEW.v PATCH.tcl LEF...

Registers are matched by name. A cone runs back from every input pin but the clock to register and macro
outputs, ports and tie cells. Resynthesis restructures shared logic such as the reset fan-out, so cones are not
compared gate by gate: a register counts as changed when a new register reaches its cone, which covers a change
that adds registers and reads them, and the equivalence proof of the patched layout covers the rest. The patch
lists the new and changed registers, every gate of their cones from the new netlist under new names, and for
each cone input the register, macro or port of the old design that drives it.
"""
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+ |\S+)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_PINS = {"CLK", "CLKN"}
PREFIX = "eco1"


def master_pins(lef_files):
    """Output pins of every master, from the LEF views."""
    outputs = defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def family(master):
    """NAND2xp5_ASAP7_75t_SL -> NAND2, so that sizing and flavour don't count as a change."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p\d+|\d+)(_.*)?$", "", base)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body_start = text.index(");", text.index("module ")) + 2
        self.inputs = set()
        for kind, width, names in PORT.findall(text):
            if kind == "input":
                for name in names.split(","):
                    self.inputs.add(name.strip())
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(text[body_start:]):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    # A bus pin joined to single nets, most significant bit first
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
                elif net:
                    connections[pin] = unescape(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs.get(master, ()) or re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if "assign " in text[body_start:]:
            sys.exit("cones: the netlist has assign statements, which this script does not follow")
        self.registers = {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)}
        self.memo = {}

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        name, _ = self.driver[net]
        master = self.cells[name][0]
        return name in self.registers or not family(master) or master.startswith(("fake", "TIE"))

    def leaf(self, net):
        """What drives a cone input: a register, macro or tie cell by name and pin, or a port."""
        if net not in self.driver:
            if net in self.inputs or re.sub(r"\[\d+\]$", "", net) in self.inputs:
                return ("port", net)
            return ("open", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if master.startswith("TIE"):
            return ("tie", family(master))
        return ("register" if name in self.registers else "macro", name, pin)

    def reached_from(self, sources):
        """Registers with a cone input that the given registers' outputs reach through gates."""
        reached = set()
        frontier = [net for name in sources for pin, net in self.cells[name][1].items()
                    if pin in OUTPUTS.get(self.cells[name][0], ())]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                master, connections = self.cells[name]
                if name in self.registers:
                    if pin not in CLOCK_PINS:
                        reached.add(name)
                elif not master.startswith("fake"):
                    frontier += [n for p, n in connections.items() if p in OUTPUTS.get(master, ())]
        return reached


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    old_path, new_path, patch_path = sys.argv[1:4]
    global OUTPUTS
    OUTPUTS = master_pins(sys.argv[4:])
    old = Netlist(old_path, OUTPUTS)
    new = Netlist(new_path, OUTPUTS)

    removed = sorted(old.registers - new.registers)
    if removed:
        sys.exit(f"cones: {len(removed)} registers of the old netlist are gone, such as {removed[:3]}")
    added = sorted(new.registers - old.registers)
    changed = sorted(new.reached_from(added) - set(added))

    # The cones, from the new netlist, down to their leaves
    gates = []
    seen = set()
    frontier = []
    for name in added + changed:
        master, connections = new.cells[name]
        frontier += [net for pin, net in connections.items()
                     if pin not in CLOCK_PINS and pin not in OUTPUTS.get(master, ())]
    leaves = {}
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.is_leaf(net):
            leaves[net] = new.leaf(net)
            continue
        gate, _ = new.driver[net]
        if gate in gates:
            continue
        gates.append(gate)
        master, connections = new.cells[gate]
        frontier += [n for p, n in connections.items() if p not in OUTPUTS.get(master, ())]

    # Nets of the patch get new names, except where a cone starts at a register, macro or port of the old design
    net_names = {}

    def reference(net):
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == "register" and leaf[1] in added:
                pass
            elif leaf[0] in ("register", "macro"):
                return {"instance": leaf[1], "pin": leaf[2]}
            elif leaf[0] == "port":
                return {"port": leaf[1]}
            elif leaf[0] == "open":
                sys.exit(f"cones: cone input {net} has no driver")
        if net not in net_names:
            net_names[net] = f"{PREFIX}_net_{len(net_names)}"
        return {"net": net_names[net]}

    cells = []
    for index, gate in enumerate(sorted(gates)):
        master, connections = new.cells[gate]
        cells.append({"name": f"{PREFIX}_cell_{index}", "source": gate, "master": master,
                      "pins": {pin: reference(net) for pin, net in sorted(connections.items())}})
    registers = []
    for name in added + changed:
        master, connections = new.cells[name]
        pins = {}
        for pin, net in sorted(connections.items()):
            if pin in CLOCK_PINS:
                continue
            if pin in OUTPUTS.get(master, ()):
                if name in added:
                    pins[pin] = reference(net)
            else:
                pins[pin] = reference(net)
        registers.append({"name": name, "master": master, "added": name in added, "pins": pins})
    # Tie cells are copied as gates of the cone
    for net, leaf in leaves.items():
        if leaf[0] == "tie":
            gate, _ = new.driver[net]
            master, connections = new.cells[gate]
            cells.append({"name": f"{PREFIX}_cell_{len(cells)}", "source": gate, "master": master,
                          "pins": {pin: reference(n) for pin, n in connections.items()}})

    # As Tcl lists for the layout tool: name master {pin {kind ...} ...}
    def tcl_reference(ref):
        if "net" in ref:
            return "{net " + ref["net"] + "}"
        if "port" in ref:
            return "{port {" + ref["port"] + "}}"
        return "{pin {" + ref["instance"] + "} " + ref["pin"] + "}"

    with open(patch_path, "w") as handle:
        handle.write(f"# Generated by eco/cones.py from {old_path} and {new_path}\n")
        for kind, entries in (("eco_registers", registers), ("eco_cells", cells)):
            handle.write(f"set {kind} {{\n")
            for entry in entries:
                pins = " ".join(pin + " " + tcl_reference(ref) for pin, ref in entry["pins"].items())
                extra = (" " + ("added" if entry["added"] else "changed")) if "added" in entry else ""
                handle.write(f"  {{{{{entry['name']}}} {entry['master']} {{{pins}}}{extra}}}\n")
            handle.write("}\n")
    sources = defaultdict(int)
    for leaf in leaves.values():
        sources[leaf[0]] += 1
    print(f"cones: {len(added)} registers added, {len(changed)} changed, {len(cells)} gates in their cones, "
          f"cone inputs {dict(sorted(sources.items()))}")
    for name in changed:
        print(f"cones: changed {name}")


if __name__ == "__main__":
    main()

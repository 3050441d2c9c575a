#!/usr/bin/env python3
"""Trace the 32 scan chains of a netlist from dft_scan_in[i] to dft_scan_out[i].

Usage: tests/scan/trace_chains.py NETLIST.v CHAINS.json

Fails when a chain forks, stops short, ends on another chain's output, or leaves a scan flop out. A flop named
spare_* whose every input is on a spare tie net and whose outputs are open is a tied spare, which no chain takes.
"""

import json
import os
import re
import sys

CHAINS = 32
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def fail(text):
    print("CHECK scan_trace not_run - FAIL")
    print(f"  {text}")
    sys.exit(1)


def name_of(token):
    """Escaped identifiers lose their backslash and the space that ends them."""
    token = token.strip()
    return token[1:].rstrip() if token.startswith("\\") else token


def pin_directions():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    directions = {}
    for lef in [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]:
        try:
            text = open(os.path.join(platform, lef)).read()
        except OSError as error:
            fail(f"cannot read {lef}: {error}")
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            for pin, direction in re.findall(r"^\s*PIN (\S+)\n(?:(?!^\s*END).)*?DIRECTION (\w+)", body, re.M | re.S):
                directions[(macro, pin)] = direction
    return directions


def read_netlist(path):
    """Instances with their pin connections, the nets that assignments join to ports, and the port names."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = re.findall(r"^module ", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]

    instances = {}
    assigns = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout)\b(?:\s*\[\d+:\d+\])?(.*)$", statement, re.S)
        if declaration:
            ports.update(name_of(port) for port in declaration.group(2).split(","))
            continue
        if not statement or re.match(r"^wire\b", statement):
            continue
        if statement.startswith("assign "):
            match = re.match(rf"^assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'b[01])\s*$", statement)
            if not match:
                fail(f"unparsed assignment: {statement[:120]}")
            assigns.setdefault(name_of(match.group(2)), []).append(name_of(match.group(1)))
            continue
        match = re.match(rf"^(\w+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:120]}")
        cell, instance, connections = match.group(1), name_of(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            pins[pin] = net
        instances[instance] = (cell, pins)
    return instances, assigns, ports


def tied_spare_flops(instances, assigns, ports, directions):
    """Flops named spare_* with every input on a spare tie net and every output open."""
    drivers = {}
    users = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            net = name_of(net)
            users[net] = users.get(net, 0) + 1
            if directions.get((cell, pin)) == "OUTPUT":
                drivers.setdefault(net, []).append(instance)
    joined = set(assigns) | {net for nets in assigns.values() for net in nets}

    def on_port(net):
        return net in joined or net in ports or net.split("[")[0] in ports

    def tie_net(net):
        found = drivers.get(net, [])
        return (len(found) == 1 and found[0].startswith("spare_") and TIE.match(instances[found[0]][0])
                and not on_port(net))

    tied = set()
    for instance, (cell, pins) in instances.items():
        if not instance.startswith("spare_") or not FLOP.match(cell):
            continue
        inputs = [pin for (master, pin), direction in directions.items() if master == cell and direction == "INPUT"]
        if not inputs:
            fail(f"no input pins known for {cell}")
        if not all(pins.get(pin) and tie_net(name_of(pins[pin])) for pin in inputs):
            continue
        outputs = [pin for pin, net in pins.items() if directions.get((cell, pin)) == "OUTPUT" and net]
        if all(users.get(name_of(pins[pin]), 0) == 1 and not on_port(name_of(pins[pin])) for pin in outputs):
            tied.add(instance)
    return tied


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, output = sys.argv[1], sys.argv[2]
    directions = pin_directions()
    instances, assigns, ports = read_netlist(netlist)
    tied_spares = tied_spare_flops(instances, assigns, ports, directions)

    # Loads of every net, for the pins that a chain can pass through
    loads = {}
    for instance, (cell, pins) in instances.items():
        if not (SCAN_FLOP.match(cell) or LOCKUP.match(cell) or REPEATER.match(cell)):
            continue
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            direction = directions.get((cell, pin))
            if direction is None:
                fail(f"no direction for pin {pin} of {cell}")
            if direction == "INPUT":
                loads.setdefault(name_of(net), []).append((instance, pin))

    def output_net(instance, pin):
        net = instances[instance][1].get(pin, "")
        return name_of(net) if net else None

    def next_elements(net):
        """Scan inputs, lockup latches and scan outputs reached from a net through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in [net] + assigns.get(net, []):
                match = re.match(r"^dft_scan_out\[(\d+)\]$", port)
                if match:
                    found.append(("port", int(match.group(1)), parity))
            for instance, pin in loads.get(net, []):
                cell = instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", instance, parity))
                elif REPEATER.match(cell) and pin == "A":
                    following = output_net(instance, "Y")
                    if following:
                        queue.append((following, parity ^ bool(INVERTING.match(cell))))
        return found

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)} - tied_spares
    chains = []
    problems = []
    on_chains = set()
    for index in range(CHAINS):
        net = f"dft_scan_in[{index}]"
        members = []
        lockups = 0
        parity = 0
        while True:
            found = next_elements(net)
            if len(found) != 1:
                where = f"after {len(members)} flops" + (f" ({members[-1]})" if members else "")
                problems.append(f"chain {index} {'forks' if found else 'stops'} at net {net} {where}")
                break
            kind, item, step = found[0]
            parity ^= step
            if kind == "port":
                if item != index:
                    problems.append(f"chain {index} ends on dft_scan_out[{item}]")
                else:
                    chains.append({"chain": index, "length": len(members), "inverting": bool(parity),
                                   "lockups": lockups, "first": members[0] if members else None,
                                   "last": members[-1] if members else None, "members": members})
                break
            if item in on_chains:
                problems.append(f"chain {index} runs into {item} a second time")
                break
            on_chains.add(item)
            if kind == "flop":
                members.append(item)
                parity ^= 1
                net = output_net(item, "QN")
            else:
                lockups += 1
                net = output_net(item, "Q")
            if not net:
                problems.append(f"chain {index} stops at {item}, whose output is open")
                break

    covered = sum(chain["length"] for chain in chains)
    with open(output, "w") as handle:
        json.dump({"netlist": netlist, "scan_flops": len(scan_flops), "tied_spare_flops": len(tied_spares),
                   "chains": chains, "problems": problems}, handle, indent=1)

    lengths = [chain["length"] for chain in chains]
    print(f"CHECK scan_chains_traced {len(chains)} {CHAINS} {'PASS' if len(chains) == CHAINS else 'FAIL'}")
    print(f"CHECK scan_flops_on_chains {covered} {len(scan_flops)} {'PASS' if covered == len(scan_flops) else 'FAIL'}")
    if lengths:
        print(f"  lengths {min(lengths)} to {max(lengths)}, {sum(c['lockups'] for c in chains)} lockup latches, "
              f"{sum(c['inverting'] for c in chains)} of {len(chains)} chains inverting, "
              f"{len(tied_spares)} tied spare flops left out")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(0 if len(chains) == CHAINS and covered == len(scan_flops) and not problems else 1)


if __name__ == "__main__":
    main()

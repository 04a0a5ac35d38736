#!/usr/bin/env python3
"""Fan-in cones of a functional change, for the ECO's database script.

usage: cones.py NEW.v BASE.v LIBERTY OUT.tcl

NEW.v is the patched RTL's netlist and BASE.v the released RTL's, both from
synthesis. A register of NEW.v that BASE.v lacks is new, and a register or
output port whose cone reads a new register, or that BASE.v lacks, is
changed. Synthesis restructures unchanged logic from run to run, so cones
are not compared gate by gate; the sign-off's equivalence check proves that
nothing else changed. The cone of each, walked back through combinational gates to registers, input
ports and macros, is written as Tcl lists that the database script reads:
the new registers, the gates to copy, the nets at the cone's edge with what
drives them, and the output ports that the cones drive.
"""

import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
new_file, base_file, liberty_file, out_file = sys.argv[1:]

# output pins of the library's cells
outputs = {}
cell = None
with open(liberty_file) as handle:
    text = handle.read()
for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', text):
    if match.group(1):
        cell = match.group(1)
        outputs.setdefault(cell, set())
    elif cell and re.search(r'direction\s*:\s*"?output', match.group(3)):
        outputs[cell].add(match.group(2))


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse(path):
    """Ports, instances (master, pins) and net drivers of a flat netlist."""
    with open(path) as handle:
        body = handle.read()
    body = re.sub(r"//[^\n]*", "", body)
    ports = {}
    for direction, rest in re.findall(r"\b(input|output)\s+([^;]*);", body):
        rest = re.sub(r"\[\d+:\d+\]", "", rest)
        for name in rest.split(","):
            ports[unescape(name)] = direction
    # bus ranges of ports
    for direction, high, low, name in re.findall(r"\b(input|output)\s+\[(\d+):(\d+)\]\s*([^;]*);", body):
        for port in name.split(","):
            port = unescape(port)
            ports.pop(port, None)
            for bit in range(int(low), int(high) + 1):
                ports[f"{port}[{bit}]"] = direction
    instances = {}
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_\w+|qra_tile)\s+(\\\S+|\S+)\s*\((.*?)\);",
                                         body, re.S | re.M):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    if re.search(r"\bassign\b", body):
        sys.exit(f"cones: {path} has assign statements, which this script does not read")
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs.get(master, ()) or (master not in outputs and pin.startswith(("Q", "out_", "A_DOUT"))):
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    return ports, instances, drivers


def is_register(master):
    return master.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dll", "sg13g2_dlh"))


def is_macro(master):
    return master not in outputs


def leaf_kind(instances, name):
    if name == "port":
        return "port"
    master = instances[name][0]
    if is_register(master):
        return "register"
    if is_macro(master):
        return "macro"
    return None


def reads_new(netlist, net, new_registers, memo):
    """Whether the cone behind a net reads the output of a new register."""
    ports, instances, drivers = netlist
    if net in memo:
        return memo[net]
    memo[net] = False
    if net not in drivers:
        return False
    name, pin = drivers[net]
    kind = leaf_kind(instances, name)
    if kind is not None:
        result = kind == "register" and name in new_registers
    else:
        master, connections = instances[name]
        result = any(reads_new(netlist, input_net, new_registers, memo)
                     for input_pin, input_net in connections.items() if input_pin not in outputs[master])
    memo[net] = result
    return result


new = parse(new_file)
base = parse(base_file)
new_ports, new_instances, new_drivers = new
base_ports, base_instances, _ = base

# targets: pins of new and changed registers, and changed output ports
new_registers = sorted(name for name, (master, _) in new_instances.items()
                       if is_register(master) and name not in base_instances)
targets = []
for name in new_registers:
    for pin, net in new_instances[name][1].items():
        if pin not in outputs[new_instances[name][0]] and pin != "CLK":
            targets.append(("register", name, pin, net))
memo = {}
changed_registers = []
for name, (master, connections) in sorted(new_instances.items()):
    if not is_register(master) or name in new_registers:
        continue
    for pin, net in connections.items():
        if pin not in outputs[master] and pin != "CLK" and reads_new(new, net, set(new_registers), memo):
            changed_registers.append(name)
            targets.append(("register", name, pin, net))
changed_ports = []
for port, direction in sorted(new_ports.items()):
    if direction == "output" and (port not in base_ports or reads_new(new, port, set(new_registers), memo)):
        changed_ports.append(port)
        targets.append(("port", port, None, port))

# walk the cones
gates = {}
leaves = {}
stack = [net for _, _, _, net in targets]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    if net not in new_drivers:
        sys.exit(f"cones: net {net} has no driver")
    name, pin = new_drivers[net]
    kind = leaf_kind(new_instances, name)
    if kind == "port":
        leaves[net] = ("port", pin, "")
    elif kind == "register" and name in new_registers:
        leaves[net] = ("new_register", name, pin)
    elif kind is not None:
        leaves[net] = (kind, name, pin)
    else:
        gates[name] = new_instances[name]
        master, connections = new_instances[name]
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)


def tcl(word):
    return "{" + word + "}"


with open(out_file, "w") as handle:
    handle.write("# written by eco/interrupt/cones.py from the patched RTL's netlist\n")
    handle.write("set cone_new_registers {\n")
    for name in new_registers:
        master, connections = new_instances[name]
        pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        handle.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
    handle.write("}\n")
    handle.write("set cone_changed_registers {" + " ".join(tcl(n) for n in sorted(set(changed_registers))) + "}\n")
    handle.write("set cone_changed_ports {" + " ".join(tcl(n) for n in changed_ports) + "}\n")
    handle.write("set cone_targets {\n")
    for kind, name, pin, net in targets:
        handle.write(f"  {{{kind} {tcl(name)} {tcl(pin or '')} {tcl(net)}}}\n")
    handle.write("}\n")
    handle.write("set cone_gates {\n")
    for name in sorted(gates):
        master, connections = gates[name]
        pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        handle.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
    handle.write("}\n")
    handle.write("set cone_leaves {\n")
    for net in sorted(leaves):
        kind, name, pin = leaves[net]
        handle.write(f"  {{{tcl(net)} {kind} {tcl(name)} {tcl(pin)}}}\n")
    handle.write("}\n")

print(f"cones: {len(new_registers)} new registers, {len(set(changed_registers))} changed registers, "
      f"{len(changed_ports)} changed output ports, {len(gates)} gates, {len(leaves)} nets at the edge")

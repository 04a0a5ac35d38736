#!/usr/bin/env python3
"""Finds the nets that the error interrupt joins, by their function.

usage: nets.py NETLIST LIBERTY OUT

The base top's gate-level netlist is simulated on random words at every
register output, tie and port, with the AHB slave's address-phase registers
biased towards the register addresses that the ECO needs, its sizes mostly
in range and its busy sources mostly idle. A net matches a
role when it takes the role's value on every pattern. Ports are left out, so
that a port's input buffer serves in place of the port. For each role OUT
gets one line: the role, then each matching net with its fanout. A role that
matches no net stops the script.
"""

import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', block):
            functions.setdefault(name, {})[pin] = function
    return functions


def netlist(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|qra_tile)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells.append((master, name.strip(), pins))
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", text, re.M):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name.strip()}[{bit}]")
        else:
            for name in body.split(","):
                ports.add(name.strip())
    return cells, ports


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return eval(expression, {"v": values}) & MASK


def main():
    netlist_path, liberty_path, out_path = sys.argv[1:4]
    functions = liberty_functions(liberty_path)
    cells, ports = netlist(netlist_path)
    rng = random.Random(1)

    # sources: registers, macros, ties and ports
    value = {}
    drivers = {}
    fanout = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (master, name, pins, pin)
            else:
                fanout[net] = fanout.get(net, 0) + 1
    for net in ports:
        value[net] = rng.getrandbits(PATTERNS)
    for net, (master, name, pins, pin) in drivers.items():
        function = functions.get(master, {}).get(pin)
        if function is None or "IQ" in function or "CLK" in function:
            value[net] = rng.getrandbits(PATTERNS)
        elif function in ("0", "1"):
            value[net] = MASK if function == "1" else 0

    # address phase of the slave, biased to the addresses in question
    def biased(probability_bits):
        word = MASK
        for _ in range(probability_bits):
            word &= rng.getrandbits(PATTERNS)
        return word

    index = [0] * 10
    choice = [rng.choice((0, 2, 8, 9, 1, 5, rng.getrandbits(10))) for _ in range(PATTERNS)]
    for bit in range(10):
        index[bit] = sum(((address >> bit) & 1) << k for k, address in enumerate(choice))
        value["\\u_ahb.data_index[%d]" % bit] = index[bit]
    value["\\u_ahb.data_phase"] = MASK & ~biased(2)
    value["\\u_ahb.data_write"] = rng.getrandbits(PATTERNS)

    # sizes mostly in range and the busy sources mostly idle, so that some
    # starts are accepted
    for low, top in ((0, 56), (8, 40), (16, 56)):
        draws = [rng.randrange(top) for _ in range(PATTERNS)]
        for bit in range(8):
            value["\\u_ahb.sizes[%d]" % (low + bit)] = sum(((d >> bit) & 1) << k for k, d in enumerate(draws))
    for name in ("pending", "busy_seen", "u_busy_sync.q"):
        value["\\u_ahb." + name] = biased(2)

    # combinational nets in order
    pending = [net for net in drivers if net not in value]
    settled = True
    while pending and settled:
        settled = False
        left = []
        for net in pending:
            master, name, pins, pin = drivers[net]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
            if all(n in value for n in inputs.values() if n):
                function = functions[master][pin]
                value[net] = evaluate(function, {p: value.get(n, 0) for p, n in inputs.items()})
                settled = True
            else:
                left.append(net)
        pending = left

    def net(name):
        return value["\\u_ahb." + name]

    def index_is(number):
        word = MASK
        for bit in range(10):
            word &= index[bit] if (number >> bit) & 1 else ~index[bit]
        return word & MASK

    phase, write = net("data_phase"), net("data_write")
    wr = phase & write
    busy = net("pending") | net("busy_seen") | net("u_busy_sync.q")
    toggle = net("start_toggle")
    toggle_d = next(value[p["D"]] for m, n, p in cells if n == "\\u_ahb.start_toggle$_DFFE_PN0P_")
    start_accept = toggle_d ^ toggle
    roles = {
        "read": phase & ~write & MASK,
        "index_irq_status": index_is(8),
        "index_irq_enable": index_is(9),
        "irq_status_write": wr & index_is(8),
        "irq_enable_write": wr & index_is(9),
        "start_write": wr & index_is(0) & value["ahb_hwdata[0]"],
        "sizes_write": wr & index_is(2),
        "status_busy": busy,
        "start_accept_n": ~start_accept & MASK,
        "hwdata3": value["ahb_hwdata[3]"],
    }
    lines = []
    for role, word in roles.items():
        if word in (0, MASK):
            sys.exit(f"nets: the patterns leave {role} constant")
        matches = sorted((n for n, v in value.items() if v == word and n not in ports and n in drivers),
                         key=lambda n: (fanout.get(n, 0), n))
        if not matches:
            sys.exit(f"nets: no net of the base netlist is {role}")
        lines.append(" ".join([role] + [f"{{{n}}} {fanout.get(n, 0)}" for n in matches]))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()

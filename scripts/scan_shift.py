#!/usr/bin/env python3
"""Scan shift simulation of each level's newest netlist through every chain.

Run from the project's root as: scripts/scan_shift.py [LEVEL ...]
The chains are traced in the netlist from scan_in to scan_out, each must hold
as many flops as the integration notes give, and the bench (tb/qra_scan_tb.sv)
checks that a pattern arrives unchanged after exactly as many cycles as a
chain has flops. The levels are the tile and TOP_LEVEL (qra_top by default).
BUILD_ROOT names another build folder and SIMULATE
another simulator command (tools/simulate by default).
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD_ROOT", PROJECT / "build")).resolve()
WORK = Path(os.environ.get("CHECKS_DIR", BUILD / "own_checks")).resolve() / "scan_shift"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STAGES = ["10_final", "9_1_eco", "9_route", "8_grt", "7_cts", "6_place", "5_stitch"]
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TOP_LEVEL = os.environ.get("TOP_LEVEL", "qra_top")
CHAINS = {"qra_tile": 4, "qra_top": 6}

# Chain lengths by level, from the integration notes (section Test). Spare
# flops are on no chain, and the wake set's flops are on chain 4.
LENGTHS = {
    "qra_tile": [620, 621, 620, 621],
    "qra_top": [3720, 3726, 3720, 3726, 1767, 138],
}


class CheckError(Exception):
    pass


# Liberty: pin directions and functions, flops with a scan input, latches
def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk).group(1)
        pins = {}
        for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk):
            head = chunk[match.end():match.end() + 400]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            pins[match.group(1)] = (direction.group(1) if direction else "",
                                    function.group(1).strip() if function else "")
        latch = re.search(r'\blatch\s*\([^)]*\)\s*\{[^}]*data_in\s*:\s*"(\w+)"', chunk)
        cells[name] = {
            "pins": pins,
            "latch_data": latch.group(1) if latch and "clock_gating_integrated_cell" not in chunk else None,
            "flop": re.search(r"\bff\s*\(", chunk) is not None,
        }
    return cells


def cell_role(cell):
    """buffer, inverter, scan flop, latch or None, with input and output pins"""
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items() if direction == "output"]
    if cell["flop"] and "SCD" in cell["pins"] and len(outputs) >= 1:
        return ("flop", "SCD", outputs[0][0])
    if cell["latch_data"] and len(outputs) >= 1:
        return ("latch", cell["latch_data"], outputs[0][0])
    if len(inputs) == 1 and len(outputs) == 1:
        pin, function = outputs[0]
        if function == inputs[0]:
            return ("buffer", inputs[0], pin)
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return ("inverter", inputs[0], pin)
    return None


# Structural Verilog: ports, wires, instances with named connections, assigns
TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, constant, name, number, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("constant", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("end", None)

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise CheckError(f"{path}: expected {expected!r}, found {token[1]!r}")
            position += 1
            return token

        def bits(module):
            kind, value = take()
            if value == "{":
                result = []
                while True:
                    result += bits(module)
                    if take()[1] == "}":
                        return result
            if kind == "constant":
                return [f"const:{value}"] * int(value.split("'")[0])
            if peek()[1] == "[":
                take("[")
                high = take()[1]
                if peek()[1] == ":":
                    take(":")
                    low = take()[1]
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{value}[{high}]"]
            if value in module.ranges:
                high, low = module.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return [value]

        while peek()[0] != "end":
            if take()[1] != "module":
                continue
            module = Module(take()[1])
            while peek()[1] != ";":
                take()
            take(";")
            while peek()[1] != "endmodule":
                keyword = take()[1]
                if keyword in ("input", "output", "inout", "wire"):
                    declared = None
                    if peek()[1] == "[":
                        take("[")
                        high = take()[1]
                        take(":")
                        low = take()[1]
                        take("]")
                        declared = (high, low)
                    while True:
                        name = take()[1]
                        if declared:
                            module.ranges[name] = declared
                        if keyword != "wire":
                            module.ports[name] = keyword
                        if take()[1] == ";":
                            break
                elif keyword == "assign":
                    left = bits(module)
                    take("=")
                    right = bits(module)
                    take(";")
                    module.assigns += list(zip(left, right))
                else:
                    instance = take()[1]
                    connections = {}
                    take("(")
                    while peek()[1] != ")":
                        take(".")
                        pin = take()[1]
                        take("(")
                        connections[pin] = bits(module) if peek()[1] != ")" else []
                        take(")")
                        if peek()[1] == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((keyword, instance, connections))
            take("endmodule")
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules, liberty):
        self.modules = modules
        self.liberty = liberty
        self.views = {}

    # Loads of each net, with the nets joined by assigns taken as one
    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[root(left)] = root(right)
        loads = {}
        outputs = {}
        for cell, instance, connections in module.instances:
            for pin, nets in connections.items():
                if cell in self.modules:
                    sub = self.modules[cell]
                    base = pin
                    high, low = sub.ranges.get(base, (0, 0))
                    step = -1 if high >= low else 1
                    names = [f"{base}[{index}]" for index in range(high, low + step, step)] if base in sub.ranges else [base]
                    for bit, net in zip(names, nets):
                        loads.setdefault(root(net), []).append((cell, instance, bit))
                        outputs[(instance, bit)] = root(net)
                elif len(nets) == 1:
                    loads.setdefault(root(nets[0]), []).append((cell, instance, pin))
                    outputs[(instance, pin)] = root(nets[0])
        self.views[name] = (root, loads, outputs)
        return self.views[name]

    # Flops from an input port to an output port of one module, through
    # buffers, inverters, lockup latches and instances of other modules
    def trace(self, name, start, end, context):
        root, loads, outputs = self.view(name)
        net = root(start)
        goal = root(end)
        flops = 0
        inversions = 0
        passed = []
        while net != goal:
            found = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                current, parity = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == goal:
                    found.append(("end", None, None, parity))
                    continue
                for cell, instance, pin in loads.get(current, []):
                    if cell in self.modules:
                        if re.fullmatch(r"scan_in\[\d+\]", pin):
                            found.append(("module", (cell, instance, pin), None, parity))
                        continue
                    role = cell_role(self.liberty[cell]) if cell in self.liberty else None
                    if role is None or pin != role[1]:
                        continue
                    output = outputs.get((instance, role[2]))
                    if role[0] in ("buffer", "inverter"):
                        if output is not None:
                            pending.append((output, parity + (role[0] == "inverter")))
                    else:
                        found.append((role[0], instance, output, parity))
            if len(found) != 1:
                where = f"{context} after {flops} flops"
                raise CheckError(f"{where}: {'no way on' if not found else f'{len(found)} ways on'} from net {net}")
            kind, item, output, parity = found[0]
            inversions += parity
            if kind == "end":
                break
            if kind == "module":
                cell, instance, pin = item
                index = re.search(r"\[(\d+)\]", pin).group(1)
                inner, inner_inversions, inner_passed = self.trace(cell, f"scan_in[{index}]", f"scan_out[{index}]",
                                                                   f"{context} in {instance}")
                flops += inner
                inversions += inner_inversions
                passed += [instance] + inner_passed
                output = outputs.get((instance, f"scan_out[{index}]"))
            elif kind == "flop":
                flops += 1
            if output is None:
                raise CheckError(f"{context}: {item} drives nothing")
            net = output
        return flops, inversions, passed


def newest(level):
    for stage in STAGES:
        path = BUILD / level / f"{stage}.v"
        if path.exists():
            return stage, path
    return None, None


def tile_netlist():
    export = BUILD / "signoff" / "qra_tile" / "layout" / "final.v"
    final_def = BUILD / "qra_tile" / "10_final.def"
    if export.exists() and (not final_def.exists() or export.stat().st_mtime >= final_def.stat().st_mtime):
        return "sign-off run", export
    stage, path = newest("qra_tile")
    if path is None:
        raise CheckError(f"qra_tile has no stitched netlist in {BUILD / 'qra_tile'}")
    return stage, path


def module_of(level):
    return "qra_top" if level == TOP_LEVEL else level


def check_level(level, liberty, bits, seed):
    module = module_of(level)
    origin, tile = tile_netlist()
    netlists = [tile]
    if module == "qra_top":
        origin, top = newest(level)
        if top is None:
            raise CheckError(f"{level} has no stitched netlist in {BUILD / level}")
        netlists.append(top)
    print(f"{level}: {netlists[-1]} ({origin})")

    modules = read_netlists(netlists)
    tiles = [instance for cell, instance, _ in modules[module].instances if cell == "qra_tile"]
    tracer = Tracer(modules, liberty)
    lengths = []
    for chain in range(CHAINS[module]):
        flops, inversions, passed = tracer.trace(module, f"scan_in[{chain}]", f"scan_out[{chain}]",
                                                 f"{level} chain {chain}")
        through = f" through {len(passed)} tiles" if passed else ""
        note = f", {inversions} inversions on the way" if inversions else ""
        print(f"  chain {chain}: {flops} flops{through}{note}")
        lengths.append(flops)

        # chains 0 to 3 of the top run through every tile, the others through none
        expected = sorted(tiles) if module == "qra_top" and chain < 4 else []
        if sorted(passed) != expected:
            raise CheckError(f"{level} chain {chain} passes {len(passed)} of {len(tiles)} tiles")
    if 0 in lengths:
        raise CheckError(f"{level} has a chain without flops")
    wrong = [f"chain {chain} has {length} flops, not {planned}"
             for chain, (length, planned) in enumerate(zip(lengths, LENGTHS[level])) if length != planned]
    if wrong:
        raise CheckError(f"{level} {', '.join(wrong)}")

    work = WORK / level
    work.mkdir(parents=True, exist_ok=True)
    sources = [f"-v {KIT / 'sg13g2_stdcell' / 'verilog' / 'sg13g2_stdcell.v'}",
               str(KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v")]
    if module == "qra_top":
        sources += [str(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                    str(KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v")]
    sources += [str(path) for path in netlists] + [str(PROJECT / "tb" / "qra_scan_tb.sv")]
    files = work / "files.f"
    files.write_text("\n".join(sources) + "\n")

    command = shlex.split(os.environ.get("SIMULATE", str(PROJECT / "tools" / "simulate")))
    command += [str(files), "qra_scan_tb", f"+bits={bits}", f"+seed={seed}"]
    command += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    if module == "qra_top":
        command.append("+define+SCAN_TOP")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT).returncode
    text = log.read_text()
    mismatches = 0
    for line in text.splitlines():
        if re.match(r"chain \d+: bit ", line):
            mismatches += 1
            if mismatches > 3:
                continue
        if line.startswith("chain ") or line.startswith("SCAN "):
            print(f"  {line}")
    passed = [int(number) for number in re.findall(r"^chain (\d+): \d+ bits arrived unchanged", text, re.M)]
    if status != 0 or "SCAN PASS" not in text or sorted(passed) != list(range(CHAINS[module])):
        raise CheckError(f"{level} shift simulation failed (exit {status}), see {log}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="*", default=["qra_tile", TOP_LEVEL])
    parser.add_argument("--bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = []
    summary = []
    try:
        liberty = read_liberty(KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
    except OSError as error:
        print(f"scan_shift: FAIL the kit's Liberty could not be read: {error}")
        return 1
    for level in arguments.levels:
        if level not in LENGTHS or module_of(level) not in CHAINS:
            failures.append(f"unknown level {level}")
            continue
        try:
            lengths = check_level(level, liberty, arguments.bits, arguments.seed)
            summary.append(f"{level} chains of {', '.join(str(length) for length in lengths)} flops")
        except (CheckError, OSError) as error:
            failures.append(str(error))
    if failures:
        print(f"scan_shift: FAIL {'; '.join(dict.fromkeys(failures))}")
        return 1
    print(f"scan_shift: PASS {'; '.join(summary)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

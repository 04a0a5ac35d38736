#!/usr/bin/env python3
"""Port arcs of a routed top's timing views against its port budgets, as a reStructuredText table."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

SLEW_NS = 0.1
LOAD_PF = 0.020

# Rows of the table: label, then the port or bus names of the group.
# ahb_hreadyout and ahb_hresp are tied off and have no arcs.
GROUPS = [
    ("``factor_valid``, ``factor_data``", ["factor_valid", "factor_data"]),
    ("``factor_ready``", ["factor_ready"]),
    ("``prior_ready``", ["prior_ready"]),
    ("``prior_valid``, ``prior_data``", ["prior_valid", "prior_data"]),
    ("AHB-Lite inputs, ``hresetn``", ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize",
                                      "ahb_hwdata", "ahb_hready", "hresetn"]),
    ("``ahb_hrdata``", ["ahb_hrdata"]),
    ("``irq``", ["irq"]),
]

SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")


class Failure(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){};:,])|([^\s(){};:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failure(f"cannot read Liberty near: {text[position:position + 60]!r}")
            return
        position = match.end()
        string, mark, word = match.groups()
        if string is not None:
            yield ("string", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


def read_liberty(path):
    if not path.is_file():
        raise Failure(f"no timing view {path}")
    stream = list(tokens(path.read_text()))
    root = Group("", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind == "mark" and value == ";":
            index += 1
            continue
        name = value
        kind, value = stream[index + 1]
        if value == ":":
            # simple attribute, up to the semicolon
            end = index + 2
            while stream[end] != ("mark", ";") and stream[end] != ("mark", "}"):
                end += 1
            stack[-1].attributes[name] = " ".join(item[1] for item in stream[index + 2:end])
            index = end
            continue
        if value != "(":
            raise Failure(f"{path}: unexpected {value!r} after {name!r}")
        end = index + 2
        arguments = []
        while stream[end] != ("mark", ")"):
            if stream[end][1] != ",":
                arguments.append(stream[end][1])
            end += 1
        end += 1
        if end < len(stream) and stream[end] == ("mark", "{"):
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            end += 1
        else:
            stack[-1].attributes[name] = arguments
        index = end
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: no library group")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]


class View:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise Failure(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.name()] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                pin.attributes.setdefault("direction", bus.attributes.get("direction"))
                self.pins[pin.name()] = pin

    def lookup(self, table):
        """The table's value at the reference slews and load."""
        template = self.templates.get(table.name())
        axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}")
                                                               if template else None)
            if variable is None:
                break
            if variable in ("related_pin_transition", "constrained_pin_transition", "input_net_transition"):
                point = SLEW_NS
            elif variable == "total_output_net_capacitance":
                point = LOAD_PF
            else:
                raise Failure(f"{self.path}: table variable {variable} not handled")
            axes.append((numbers(index[0]), point))
        rows = [numbers(row) for row in table.attributes["values"]]
        if len(axes) == 0:
            return rows[0][0]
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
        first, second = axes
        column = [interpolate(second[0], row, second[1]) for row in rows]
        return interpolate(first[0], column, first[1])

    def arcs(self, port, clock, types):
        """Values of the port's arcs of these types from the clock, none for a port without arcs."""
        pin = self.pins.get(port)
        if pin is None:
            raise Failure(f"{self.path}: no port {port}")
        if not pin.children("timing"):
            return []
        values = []
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") not in types:
                continue
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values.append(self.lookup(table))
        if not values:
            raise Failure(f"{self.path}: {port} has no {' or '.join(types)} arc from {clock}")
        return values


def interpolate(index, values, point):
    if len(index) != len(values):
        raise Failure("table and index differ in length")
    if len(index) == 1:
        return values[0]
    # linear, and beyond the ends along the outer segments
    upper = next((position for position in range(1, len(index)) if index[position] >= point), len(index) - 1)
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


# Constraints

def read_sdc(path):
    if not path.is_file():
        raise Failure(f"no constraints {path}")
    periods = {}
    delays = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            periods[name] = float(re.search(r"-period (\S+)", line).group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)\}?\]", line)
            ports = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not clock or not ports:
                raise Failure(f"{path}: cannot read {line}")
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            direction = "input" if words[0] == "set_input_delay" else "output"
            for port in ports.group(1).split():
                entry = delays.setdefault(port, {}).setdefault(clock.group(1), {"direction": direction})
                for bound in (("max", "min") if side == "both" else (side,)):
                    entry[bound] = float(words[1])
                entry["reference"] = reference.group(1) if reference else None
    return periods, delays


def members(names, ports):
    found = []
    for name in names:
        matches = [port for port in ports if port == name or re.fullmatch(re.escape(name) + r"\[\d+\]", port)]
        if not matches:
            raise Failure(f"no port {name} in the constraints")
        found += sorted(matches)
    return found


# Clock arrivals, timed on the routed level

def time_arrivals(timer, build, sdc, references):
    script = Path(__file__).resolve().parent / "port_arrivals.tcl"
    with tempfile.TemporaryDirectory(prefix="port_arcs.") as folder:
        pins_file = Path(folder) / "references"
        arrivals_file = Path(folder) / "arrivals"
        pins_file.write_text("".join(f"{clock} {{{pin}}}\n" for clock, pin in sorted(references.items())))
        environment = dict(os.environ, LEVEL="qra_top", BUILD=str(build),
                           THREADS=os.environ.get("THREADS", "4"),
                           SDC_FILE=str(sdc.resolve()), REFERENCE_PINS=str(pins_file), ARRIVALS=str(arrivals_file))
        for name in ("10_final.odb", "10_final_slow.spef", "10_final_fast.spef"):
            if not (build / name).is_file():
                raise Failure(f"no {build / name}")
        result = subprocess.run(shlex.split(timer) + [str(script)], env=environment, stdin=subprocess.DEVNULL,
                                capture_output=True, text=True)
        if result.returncode != 0 or not arrivals_file.is_file():
            log = (result.stdout + result.stderr).splitlines()
            raise Failure("the timing session failed:\n" + "\n".join(log[-20:]))
        arrivals = {}
        for line in arrivals_file.read_text().splitlines():
            clock, corner, what, time, count = line.split()
            arrivals[(clock, corner, "reference" if what != "flops" else "flops")] = (float(time), int(count))
    for clock in references:
        for corner in ("slow", "fast"):
            if (clock, corner, "reference") not in arrivals:
                raise Failure(f"no {clock} arrival at the {corner} corner")
    return arrivals


# Table

# Unused inputs have no arcs in the views, so a group needs only one port with arcs.
def worst(pick, view, ports, clock, types):
    values = [(value, port) for port in ports for value in view.arcs(port, clock, types)]
    if not values:
        raise Failure(f"{view.path}: no port of {', '.join(ports[:3])} has a {types[0]} arc")
    return pick(values)


def rows(groups, slow, fast, periods, delays, arrivals):
    lines = []
    for label, names in groups:
        ports = members(names, delays)
        clocks = {clock for port in ports for clock in delays[port]}
        if len(clocks) != 1:
            raise Failure(f"{label}: ports on {len(clocks)} clocks")
        clock = clocks.pop()
        entries = [delays[port][clock] for port in ports]
        budgets = {entry.get("max") for entry in entries}
        holds = {entry.get("min") for entry in entries}
        if len(budgets) != 1 or None in budgets or len(holds) != 1 or None in holds:
            raise Failure(f"{label}: ports with different or missing budgets")
        budget, hold_delay = budgets.pop(), holds.pop()
        direction = entries[0]["direction"]
        for port in ports:
            for view in (slow, fast):
                if view.pins.get(port) is None:
                    raise Failure(f"{view.path}: no port {port}")
                if view.pins[port].attributes.get("direction") != direction:
                    raise Failure(f"{view.path}: {port} is no {direction}")
        limit = periods[clock] - budget
        late = arrivals[(clock, "slow", "reference")][0]
        early = arrivals[(clock, "fast", "reference")][0]
        if direction == "input":
            arc, arc_port = worst(max, slow, ports, clock, SETUP_TYPES)
            margin = limit - (arc + late)
            hold, hold_port = worst(max, fast, ports, clock, HOLD_TYPES)
            hold_margin = hold_delay - (hold - early)
            kind = "s"
        else:
            arc, arc_port = worst(max, slow, ports, clock, ("rising_edge",))
            margin = limit - (arc - late)
            hold, hold_port = worst(min, fast, ports, clock, ("rising_edge",))
            hold_margin = hold - early + hold_delay
            kind = "o"
        lines.append((label, clock, budget, limit, arc, kind, margin, hold_margin, arc_port, hold_port))
    return lines


def table(lines):
    heading = [("ports", ""), ("clock", ""), ("budget", "(ns)"), ("limit", "(ns)"), ("arc", "(ns)"),
               ("margin", "(ns)"), ("hold", "margin (ns)")]
    cells = [[label, clock, f"{budget:.1f}", f"{limit:.1f}", f"{arc:.2f} {kind}", f"{margin:+.2f}",
              f"{hold_margin:+.2f}"]
             for label, clock, budget, limit, arc, kind, margin, hold_margin, _, _ in lines]
    widths = [max([len(top), len(bottom)] + [len(row[column]) for row in cells])
              for column, (top, bottom) in enumerate(heading)]

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    rule = line(["=" * width for width in widths])
    text = [rule, line([top for top, _ in heading]), line([bottom for _, bottom in heading]), rule]
    text += [line(row) for row in cells]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="the top's build folder, with views/ and 10_final")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script on the routed database")
    parser.add_argument("--omit", action="append", default=[], metavar="PORT",
                        help="leave out the row of a port that this top does not have")
    arguments = parser.parse_args()

    groups = [(label, names) for label, names in GROUPS if not set(names) & set(arguments.omit)]
    views = arguments.build / "views"
    try:
        slow = View(views / "qra_top_slow.lib")
        fast = View(views / "qra_top_fast.lib")
        sdc = views / "qra_top_func.sdc"
        periods, delays = read_sdc(sdc)
        references = {}
        for label, names in groups:
            for port in members(names, delays):
                for clock, entry in delays[port].items():
                    if entry["reference"] is None:
                        raise Failure(f"{port} has no reference pin in {sdc}")
                    if references.setdefault(clock, entry["reference"]) != entry["reference"]:
                        raise Failure(f"{clock} ports refer to more than one register in {sdc}")
        arrivals = time_arrivals(arguments.timer, arguments.build, sdc, references)
        lines = rows(groups, slow, fast, periods, delays, arrivals)
    except Failure as failure:
        print(f"port_arcs: {failure}", file=sys.stderr)
        return 1

    for clock in sorted(references):
        for corner in ("slow", "fast"):
            reference = arrivals[(clock, corner, "reference")][0]
            flops, count = arrivals.get((clock, corner, "flops"), (float("nan"), 0))
            print(f"{clock} at {corner}: {reference:.3f} ns at {references[clock]}, "
                  f"mean of {count} flops {flops:.3f} ns", file=sys.stderr)
    for line in lines:
        print(f"{line[0].replace('``', '')}: worst arc at {line[8]}, worst hold at {line[9]}", file=sys.stderr)
    sys.stderr.flush()
    print(table(lines))
    short = [line[0] for line in lines if line[6] < 0 or line[7] < 0]
    if short:
        print(f"port_arcs: budget missed by {', '.join(short)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

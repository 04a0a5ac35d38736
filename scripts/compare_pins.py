#!/usr/bin/env python3
"""Compares the pins of two abstracts of one block, layer and shapes.

usage: compare_pins.py OLD.lef NEW.lef

Every pin of OLD must stand in NEW on the same layers with the same
rectangles, and NEW may hold no pin that OLD lacks. The size of the macro
must agree too. Exits with 1 on any difference, or when a file holds no
macro or no pin.
"""

import re
import sys


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                if len(numbers) != 4:
                    sys.exit(f"compare_pins: unparsed line in {path}: {line.strip()}")
                pins[pin].add((layer, *numbers))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                sys.exit(f"compare_pins: {words[0]} in pin {pin} of {path} is not compared")
    if macro is None or not pins:
        sys.exit(f"compare_pins: no macro or no pin in {path}")
    return macro, size, pins


old_macro, old_size, old_pins = read_abstract(sys.argv[1])
new_macro, new_size, new_pins = read_abstract(sys.argv[2])
faults = []
if old_macro != new_macro:
    faults.append(f"macro {old_macro} became {new_macro}")
if old_size != new_size:
    faults.append(f"size {old_size} became {new_size}")
for name in sorted(old_pins):
    if name not in new_pins:
        faults.append(f"pin {name} is missing")
    elif old_pins[name] != new_pins[name]:
        gone = sorted(old_pins[name] - new_pins[name])[:2]
        added = sorted(new_pins[name] - old_pins[name])[:2]
        faults.append(f"pin {name} differs: {gone} became {added}")
for name in sorted(set(new_pins) - set(old_pins)):
    faults.append(f"pin {name} is new")
shapes = sum(len(shapes) for shapes in old_pins.values())
for fault in faults[:20]:
    print(f"FAIL {new_macro}: {fault}")
if faults:
    print(f"compare_pins: FAIL {new_macro}, {len(faults)} differences in {len(old_pins)} pins")
    sys.exit(1)
print(f"compare_pins: PASS {new_macro}, {len(old_pins)} pins and {shapes} shapes on the same layers and places, "
      f"size {new_size[0]} x {new_size[1]}")

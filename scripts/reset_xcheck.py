#!/usr/bin/env python3
"""Four-state check that no control output of the top or of a tile is unknown after reset.

Run from the project's root as: scripts/reset_xcheck.py
The top's bench (qra_reset_tb.sv) runs on the RTL of the design description
and on the synthesized netlists of the top and the tile, and the tile's bench
(qra_tile_reset_tb.sv) on the RTL and on the tile's netlist alone. TOP_LEVEL
names the top's build folder (qra_top by default) and TOP_DESIGN its design
description (design.json), whose bench folder holds both benches. --rtl takes the RTL files from another
folder, for example a copy with a reset taken out, and --netlists takes other
netlists. BUILD_ROOT names another build folder and SIMULATE another simulator
command.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD_ROOT", PROJECT / "build")).resolve()
WORK = Path(os.environ.get("CHECKS_DIR", BUILD / "own_checks")).resolve() / "reset_xcheck"
TOP_LEVEL = os.environ.get("TOP_LEVEL", "qra_top")
TOP_DESIGN = PROJECT / os.environ.get("TOP_DESIGN", "design.json")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MODELS = [f"-v {KIT / 'sg13g2_stdcell' / 'verilog' / 'sg13g2_stdcell.v'}",
          str(KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
          str(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
          str(KIT / "sg13g2_sram" / "verilog" / f"{SRAM}.v")]


def simulate(name, bench, sources, benches):
    missing = [source for source in sources if not source.startswith("-") and not Path(source).exists()]
    if missing:
        return f"{name}: missing {', '.join(missing)}"
    work = WORK / name.replace(" ", "_")
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("\n".join(sources + [str(benches / f"{bench}.sv")]) + "\n")
    command = shlex.split(os.environ.get("SIMULATE", str(PROJECT / "tools" / "simulate")))
    command += [str(files), bench]
    log = work / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT).returncode
    text = log.read_text()
    print(f"{name}:")
    for line in text.splitlines():
        if re.match(r"^(RESET |every output|\w+ (is|was) )", line):
            print(f"  {line}")
    if status != 0 or not re.search(r"^RESET PASS$", text, re.M):
        fault = re.search(r"^RESET FAIL.*$", text, re.M)
        return f"{name}: {fault.group(0)[len('RESET FAIL '):] if fault else f'no verdict (exit {status})'}, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, help="folder that stands in for rtl/")
    parser.add_argument("--netlists", type=Path, nargs=2, metavar=("TILE", "TOP"),
                        help="netlists that stand in for the synthesized ones")
    arguments = parser.parse_args()

    design = json.loads(TOP_DESIGN.read_text())
    benches = PROJECT / Path(design["bench"]["files"][0]).parent
    rtl = []
    for file in design["files"]:
        path = PROJECT / file
        if arguments.rtl is not None:
            path = arguments.rtl.resolve() / path.name
        rtl.append(str(path))

    # The tile is the synthesized tile in both netlists.
    netlists = [str(BUILD / "qra_tile" / "synth" / "qra_tile.v"), str(BUILD / TOP_LEVEL / "synth" / "qra_top.v")]
    if arguments.netlists:
        netlists = [str(path.resolve()) for path in arguments.netlists]

    # The tile runs alone as well, because no tile output reaches the top's
    # control outputs while the block is idle.
    runs = (("rtl", "qra_reset_tb", MODELS + rtl),
            ("netlist", "qra_reset_tb", MODELS + netlists),
            ("tile rtl", "qra_tile_reset_tb", MODELS + rtl),
            ("tile netlist", "qra_tile_reset_tb", MODELS + netlists[:1]))

    failures = []
    for name, bench, sources in runs:
        fault = simulate(name, bench, sources, benches)
        if fault:
            failures.append(fault)
    if failures:
        print(f"reset_xcheck: FAIL {'; '.join(failures)}")
        return 1
    print("reset_xcheck: PASS no control output of the top or the tile unknown in reset or after it, in the RTL and the netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Removes the northernmost placement rows of a DEF file, which shrinks its core area, in place."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: drop_rows.py DEF COUNT")
        return 2
    path = Path(sys.argv[1])
    count = int(sys.argv[2])
    lines = path.read_text().splitlines()
    rows = [(int(re.match(r"ROW \S+ \S+ -?\d+ (-?\d+)", line).group(1)), index)
            for index, line in enumerate(lines) if line.startswith("ROW ")]
    if len(rows) <= count:
        print(f"drop_rows: {path} has {len(rows)} rows")
        return 1
    dropped = {index for _, index in sorted(rows)[-count:]}
    path.write_text("\n".join(line for index, line in enumerate(lines) if index not in dropped) + "\n")
    print(f"{path}: {count} of {len(rows)} rows removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

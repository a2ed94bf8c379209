#!/usr/bin/env python3
"""Copy of an RTL folder with chosen signals kept as nets through synthesis.

usage: eco_keep.py SOURCE_DIR TARGET_DIR FILE:SIGNAL...

The functional ECO compares these signals between the old and the patched
RTL, so both copies mark the same declarations with a keep attribute.
"""

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

for item in sys.argv[3:]:
    name, signal = item.split(":")
    path = target / name
    text = path.read_text()
    pattern = re.compile(r"^(\s*)(logic\b[^;\n]*\b" + re.escape(signal) + r"\s*;)", re.M)
    text, count = pattern.subn(r"\1(* keep *) \2", text)
    if count != 1:
        sys.exit(f"eco_keep: FAIL, {count} declarations of {signal} in {name}")
    path.write_text(text)
    print(f"eco_keep: {signal} kept in {path}")

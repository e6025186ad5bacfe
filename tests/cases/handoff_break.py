#!/usr/bin/env python3
# ============================================================================
# handoff_break.py : partition views with one pin and one Liberty broken
# ============================================================================
# Run as: handoff_break.py SOURCE_FOLDER TARGET_FOLDER. The LEF loses pin
# core_rst_n and the TT Liberty is cut at half its length. Every other view
# is linked.

import os
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)

for name in sorted(os.listdir(source)):
    path = os.path.abspath(os.path.join(source, name))
    copy = os.path.join(target, name)
    if os.path.lexists(copy):
        os.remove(copy)
    if name == "vgb_part.lef":
        with open(path) as lef:
            lines = lef.readlines()
        start = lines.index("  PIN core_rst_n\n")
        end = lines.index("  END core_rst_n\n", start)
        with open(copy, "w") as broken:
            broken.writelines(lines[:start] + lines[end + 1:])
    elif name == "vgb_part_TT.lib":
        with open(path) as liberty:
            text = liberty.read()
        with open(copy, "w") as broken:
            broken.write(text[: len(text) // 2])
    elif os.path.isfile(path):
        os.symlink(path, copy)

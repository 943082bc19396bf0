#!/usr/bin/env python3
"""Whole-block obstructions in an abstract"""

import re
import sys

# Stretch every obstruction rectangle to the block's outline
# The abstract of the placed lane obstructs 1.057 to 57.533 um and that of the routed lane
# 0.949 to 58.064 um, so a top placed on the first would keep a master whose strips along
# the lane's north and south edges the router takes for free. With the whole outline on
# every obstructed layer, both abstracts are the same.
path = sys.argv[1]
text = open(path).read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
if not size or not obstructions:
    sys.exit(f"FAIL: {path} has no SIZE or no OBS section")
body = re.sub(r"RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;",
              f"RECT  0 0 {size.group(1)} {size.group(2)} ;", obstructions.group(1))
count = len(re.findall(r"RECT", body))
if not count:
    sys.exit(f"FAIL: {path} has no obstruction rectangle")
text = text[:obstructions.start(1)] + body + text[obstructions.end(1):]
open(path, "w").write(text)
print(f"{path}: {count} obstruction rectangles set to 0 0 {size.group(1)} {size.group(2)}")

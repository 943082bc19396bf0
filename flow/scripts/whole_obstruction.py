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
# With a reference abstract, obstructions on layers that it has none on are dropped: B0's
# lane holds SLVT cells, whose implant layers (SLVTN, SLVTP) the A0 abstract, from which
# the A1 top was laid out, does not obstruct. Implant layers carry no routing at the top.
reference = sys.argv[2] if len(sys.argv) > 2 else None
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
if not size or not obstructions:
    sys.exit(f"FAIL: {path} has no SIZE or no OBS section")
body = re.sub(r"RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;",
              f"RECT  0 0 {size.group(1)} {size.group(2)} ;", obstructions.group(1))
count = len(re.findall(r"RECT", body))
if not count:
    sys.exit(f"FAIL: {path} has no obstruction rectangle")
if reference:
    ref_text = open(reference).read()
    ref_obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", ref_text, re.MULTILINE | re.DOTALL)
    if not ref_obs:
        sys.exit(f"FAIL: {reference} has no OBS section")
    keep = set(re.findall(r"LAYER\s+(\S+)\s*;", ref_obs.group(1)))
    blocks = re.split(r"(?=^\s*LAYER\s)", body, flags=re.MULTILINE)
    kept = []
    for block in blocks:
        layer = re.match(r"\s*LAYER\s+(\S+)\s*;", block)
        if layer and layer.group(1) not in keep:
            print(f"{path}: obstruction on {layer.group(1)} dropped, none in {reference}")
            continue
        kept.append(block)
    body = "".join(kept)
    count = len(re.findall(r"RECT", body))
text = text[:obstructions.start(1)] + body + text[obstructions.end(1):]
open(path, "w").write(text)
print(f"{path}: {count} obstruction rectangles set to 0 0 {size.group(1)} {size.group(2)}")

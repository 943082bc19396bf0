#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level.

Run under OpenROAD's Python from the project root:

    openroad -python -exit -no_init flow/check_floorplan.py fgu_lane build/flow/fgu_lane
"""

import fnmatch
import re
import sys
from pathlib import Path

import odb

UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_MAX = 55.0
REPEATERS = ("BUF", "INV", "HB")
MACRO_HALO_UM = 1.0
LANE_CHANNEL_MAX_UM = 12.0

TARGETS = {
    "fgu_lane": {
        "utilization": 46.0,
        "outline_um": (117.428, 58.56),
        "max_routing_layer": "M5",
        "supply_pin_layers": {"M5"},
        "pin_sides": {
            "west": ["pick_*", "fill_*", "divide_*", "scan_in*", "clk", "rst_n", "scan_en"],
            "east": ["operand_*", "shuffle_*", "status_*", "scan_out*"],
        },
        "pin_layers": {"west": {"M4"}, "east": {"M4"}},
        "macro_orients": {"fakeregfile_64x64": ["MY", "R0", "MY", "R0"]},
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
    },
    "fgu": {
        "utilization": None,
        "outline_um": (170.532, 260.82),
        "max_routing_layer": "M7",
        "supply_pin_layers": {"M9"},
        "pin_sides": {
            "west": ["issue_*", "load_*", "axi_*"],
            "east": ["complete_*", "store_*"],
        },
        "pin_layers": {"west": {"M4", "M6"}, "east": {"M4", "M6"}},
        "macro_orients": {"fgu_lane": ["R0", "R0", "R0", "R0"]},
        "chains": {16: "clk", 17: "clk", 18: "clk", 19: "aclk"},
    },
}

failures = []


def check(condition, message):
    status = "ok  " if condition else "MISS"
    print(f"{status} {message}")
    if not condition:
        failures.append(message)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def area(instances, units):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / units**2


def is_physical(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or inst.getName().startswith(
        ("TAP_", "PHY_EDGE_")
    )


def source_of(net):
    """The net behind any repeaters that placement put on a scan connection."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(REPEATERS):
            return net
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return net


def index_of(name):
    numbers = re.findall(r"(?:bank|lane)[^0-9/]*([0-9]+)", name, re.IGNORECASE)
    return int(numbers[-1]) if numbers else -1


def main():
    design, work = sys.argv[1], Path(sys.argv[2])
    targets = TARGETS[design]
    results = work / "results" / "asap7" / design / "base"
    reports = work / "reports" / "asap7" / design / "base"
    settings = read_settings(Path("flow") / design / "config.mk")
    print(f"Checking {design} in {results}")

    placed = read_block(results / "3_place.odb")
    units = placed.getDbUnitsPerMicron()
    die = placed.getDieArea()
    core = placed.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    insts = list(placed.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Utilization against the synthesized netlist, and after placement
    if targets["utilization"] is not None:
        synthesized = read_block(results / "1_synth.odb")
        sizing = 100 * area(synthesized.getInsts(), units) / core_area
        target = targets["utilization"]
        check(
            abs(sizing - target) <= UTILIZATION_TOLERANCE,
            f"utilization of the synthesized netlist {sizing:.1f}% is {target}% +- {UTILIZATION_TOLERANCE}",
        )
        # Before the RTL freeze the core was sized by CORE_UTILIZATION; since then it is
        # fixed by CORE_AREA, and the synthesized netlist's utilization above carries the
        # target
        if "CORE_AREA" in settings:
            check("CORE_UTILIZATION" not in settings, "the core is fixed by CORE_AREA, with no CORE_UTILIZATION beside it")
        else:
            check(settings.get("CORE_UTILIZATION") == str(int(target)), f"CORE_UTILIZATION is {int(target)}")
        utilization = 100 * area(insts, units) / core_area
        check(utilization <= PLACED_UTILIZATION_MAX, f"placed utilization {utilization:.1f}% is at most {PLACED_UTILIZATION_MAX}%")
    print(f"     die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, core {core.dx() / units:.2f} x {core.dy() / units:.2f} um")

    # Hold the die to the outline fixed at RTL freeze
    width, height = targets["outline_um"]
    check(
        die.dx() / units <= width + 0.001 and die.dy() / units <= height + 0.001,
        f"die {die.dx() / units:.3f} x {die.dy() / units:.3f} um lies within the frozen outline {width} x {height} um",
    )

    # Macro orientation, order and legality
    for master, orients in targets["macro_orients"].items():
        found = sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda i: index_of(i.getName()))
        check(len(found) == len(orients), f"{len(orients)} instances of {master} (found {len(found)})")
        for inst, orient in zip(found, orients):
            box = inst.getBBox()
            check(
                inst.getOrient() == orient and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                f"{inst.getName()} is fixed in {orient} (is {inst.getOrient()}, {inst.getPlacementStatus()})",
            )
            check(
                core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                f"{inst.getName()} lies inside the core",
            )
        if design == "fgu_lane":
            tops = {inst.getBBox().yMax() for inst in found}
            check(len(tops) == 1 and core.yMax() - max(tops) < 0.3 * units, "banks stand in one row on the north edge")
            for west, east in zip(found[0::2], found[1::2]):
                channel = (east.getBBox().xMin() - west.getBBox().xMax()) / units
                check(channel > 2 * MACRO_HALO_UM, f"{west.getName()} faces {east.getName()} across {channel:.2f} um")
        if design == "fgu":
            lefts = {inst.getBBox().xMin() for inst in found}
            check(len(lefts) == 1, "lanes stand in one column")
            tops = [inst.getBBox().yMax() for inst in found]
            check(tops == sorted(tops, reverse=True), "lane 0 is at the north, lane 3 at the south")
            for upper, lower in zip(found, found[1:]):
                channel = (upper.getBBox().yMin() - lower.getBBox().yMax()) / units
                check(0 <= channel <= LANE_CHANNEL_MAX_UM, f"channel under {upper.getName()} is {channel:.2f} um")

    # Keep-outs: no row and no cell within the halo of a macro
    halo = int(MACRO_HALO_UM * units)
    rows = [row.getBBox() for row in placed.getRows()]
    for inst in macros:
        box = inst.getBBox()
        keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

        def inside(other):
            return other.xMin() < keepout[2] and keepout[0] < other.xMax() and other.yMin() < keepout[3] and keepout[1] < other.yMax()

        check(not any(inside(row) for row in rows), f"no row within {MACRO_HALO_UM} um of {inst.getName()}")
        intruders = [cell.getName() for cell in cells if inside(cell.getBBox())]
        check(not intruders, f"no cell within {MACRO_HALO_UM} um of {inst.getName()} {intruders[:3]}")
    if design == "fgu_lane":
        mouths = [blockage for blockage in placed.getBlockages() if blockage.isSoft()]
        check(len(mouths) == 2, f"two channel mouths are kept free (found {len(mouths)})")

    # Pin sides and layers by prefix
    for bterm in placed.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            if targets["supply_pin_layers"]:
                layers = {box.getTechLayer().getName() for box in boxes}
                check(boxes and layers <= targets["supply_pin_layers"], f"supply pins of {name} on {sorted(layers)}")
            continue
        for side, patterns in targets["pin_sides"].items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            edge = die.xMin() if side == "west" else die.xMax()
            on_edge = boxes and all(box.xMin() == edge or box.xMax() == edge for box in boxes)
            layers = {box.getTechLayer().getName() for box in boxes}
            if not on_edge or not layers <= targets["pin_layers"][side]:
                check(False, f"pin {name} on the {side} edge on {sorted(targets['pin_layers'][side])} (is on {sorted(layers)})")
    check(True, "pins checked by prefix")

    # Routing layers
    maximum = targets["max_routing_layer"]
    check(settings.get("MAX_ROUTING_LAYER") == maximum, f"MAX_ROUTING_LAYER is {maximum}")
    order = [layer.getName() for layer in placed.getTech().getLayers() if layer.getType() == "ROUTING"]
    for bterm in placed.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() not in ("POWER", "GROUND") and order.index(layer) > order.index(maximum):
                    check(False, f"pin {bterm.getName()} is on {layer}, above {maximum}")

    # Scan chains
    scan_enable = placed.findBTerm("scan_en").getNet()
    flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in cells if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop {plain[:3]}")
    check(all(source_of(inst.findITerm("SE").getNet()) == scan_enable for inst in flops), f"scan_en reaches all {len(flops)} SE pins")
    chain_file = reports / "scan_chains.txt"
    chains = {}
    clocks = {}
    if chain_file.exists():
        for line in chain_file.read_text().splitlines():
            if not line.startswith("#"):
                chain, _, name, _, clock = line.split()
                chains.setdefault(int(chain), []).append(name)
                clocks.setdefault(int(chain), set()).add(clock)
    check(sorted(chains) == sorted(targets["chains"]), f"chains {sorted(targets['chains'])} are stitched")
    listed = [name for members in chains.values() for name in members]
    own = {inst.getName() for inst in flops}
    check(len(listed) == len(set(listed)) and set(listed) == own, f"each of the {len(own)} scan flops is in one chain")
    for chain, members in sorted(chains.items()):
        previous = placed.findBTerm(f"scan_in[{chain}]").getNet()
        linked = True
        for name in members:
            inst = placed.findInst(name)
            linked = linked and inst is not None and source_of(inst.findITerm("SI").getNet()) == previous
            previous = inst.findITerm("QN").getNet() if inst else None
        linked = linked and source_of(placed.findBTerm(f"scan_out[{chain}]").getNet()) == previous
        check(linked, f"chain {chain}: scan_in[{chain}] through {len(members)} flops to scan_out[{chain}]")
        check(clocks[chain] == {targets["chains"][chain]}, f"chain {chain} holds {targets['chains'][chain]} flops alone")
        avoid = settings.get("SCAN_CHAIN_END_AVOID", "").split()
        check(not any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in avoid), f"chain {chain} ends on {members[-1]}")

    if failures:
        print(f"Floorplan check failed: {len(failures)} misses")
        sys.exit(1)
    print("Floorplan check passed")


main()

#!/usr/bin/env python3
"""Functional patch for a routed database"""

import argparse
import collections
import fnmatch
import gzip
import random
import re
import shutil
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CONSTANT_NETS, Netlist, read_lef_pins  # noqa: E402

FUNCTION = re.compile(r"^([A-Z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")

# Simulation patterns: blocks of random words, each source with its own weight in each
# block, so that wide AND and OR terms (an exponent field of zeros, say) are exercised
BLOCKS = 16
BLOCK_WIDTH = 1024
WIDTH = BLOCKS * BLOCK_WIDTH
MASK = (1 << WIDTH) - 1
BLOCK_MASK = (1 << BLOCK_WIDTH) - 1
WEIGHTS = (0, 0, 0, 0, 1, 2, 3, 5)


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else None


def register_name(cell):
    """A register's name without the cell type that Yosys appends, which follows the RTL's
    form of enable and reset and so can change with it ($_SDFF_PP0_ to $_SDFFE_PP0P_)"""
    return re.sub(r"\$_[A-Za-z0-9]+_[A-Za-z0-9]*_?$", "", cell)


def is_sequential(master):
    name = function(master)
    return name is None or name.startswith(SEQUENTIAL)


class Shapes:
    """Structural keys of nets, shared between two netlists

    A net's key is its driver's function and output pin with the keys of its inputs, down to
    ports, register and macro outputs and constants. Buffers pass their input's key on. Two
    nets with one key compute the same function of the same registers and ports.
    """

    def __init__(self):
        self.ids = {}

    def key_of(self, netlist, start):
        memo = netlist.__dict__.setdefault("keys", {})
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if net in CONSTANT_NETS:
                memo[net] = net
            elif driver is None:
                memo[net] = ("port:" if netlist.ports.get(net) == "input" else "undriven:") + net
            elif is_sequential(netlist.cells[driver[0]][0]):
                memo[net] = f"cell:{register_name(driver[0])}:{driver[1]}"
            elif function(netlist.cells[driver[0]][0]) in ("TIEHI", "TIELO"):
                memo[net] = "1'b1" if function(netlist.cells[driver[0]][0]) == "TIEHI" else "1'b0"
            else:
                inputs = sorted(netlist.inputs(driver[0]).items())
                waiting = [input_net for _, input_net in inputs if input_net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                name = function(netlist.cells[driver[0]][0])
                if name in BUFFERS:
                    memo[net] = memo[inputs[0][1]]
                else:
                    shape = (name, driver[1], tuple((pin, memo[input_net]) for pin, input_net in inputs))
                    memo[net] = self.ids.setdefault(shape, len(self.ids))
            stack.pop()
        return memo[start]


def read_liberty_functions(paths):
    """Output functions of combinational cells, as Python expressions over input pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def source_pattern(key):
    generator = random.Random(zlib.crc32(key.encode()))
    value = 0
    for block in range(BLOCKS):
        bits = generator.getrandbits(BLOCK_WIDTH)
        for _ in range(generator.choice(WEIGHTS)):
            bits &= generator.getrandbits(BLOCK_WIDTH)
        if generator.random() < 0.5:
            bits = ~bits & BLOCK_MASK
        value |= bits << (block * BLOCK_WIDTH)
    return value


def simulate(netlist, functions, overrides=None):
    """Patterns of every net, from ports, sequential outputs and constants; overrides hold
    chosen source nets at given patterns"""
    values = {"1'b0": 0, "1'b1": MASK}
    values.update(overrides or {})
    pending = list(netlist.members)
    while pending:
        net = pending[-1]
        if net in values:
            pending.pop()
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            key = ("port:" if netlist.ports.get(net) == "input" else "undriven:") + net
            values[net] = source_pattern(key)
            pending.pop()
            continue
        cell, pin = driver
        master = netlist.cells[cell][0]
        if is_sequential(master):
            values[net] = source_pattern(f"cell:{register_name(cell)}:{pin}")
            pending.pop()
            continue
        inputs = netlist.inputs(cell)
        waiting = [input_net for input_net in inputs.values() if input_net not in values]
        if waiting:
            pending.extend(waiting)
            continue
        expression = functions.get(master, {}).get(pin)
        if expression is None:
            sys.exit(f"eco_patch: no function for {master} pin {pin}")
        arguments = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
        values[net] = eval(expression, {}, arguments) & MASK
        pending.pop()
    return values


def endpoints(netlist, ignored_ports):
    """Sequential cells' data inputs, and output ports"""
    found = {}
    for cell, (master, _) in netlist.cells.items():
        if is_sequential(master):
            for pin, net in netlist.inputs(cell).items():
                if pin not in ("SI", "SE") or function(master) == "ICG":
                    found[(register_name(cell), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            found[("", port)] = netlist.net(port)
    return found


def live_cells(netlist, ignored_ports):
    """Cells that reach an output port or a macro; synthesis keeps registers that the
    database's own dead-logic removal later drops"""
    live = set()
    pending = [net for port, net in ((port, netlist.net(port)) for port, direction in netlist.ports.items()
                                     if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern)
                                                                         for pattern in ignored_ports))]
    for cell, (master, connections) in netlist.cells.items():
        if function(master) is None:
            live.add(cell)
            pending.extend(netlist.inputs(cell).values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in live:
            continue
        live.add(driver[0])
        pending.extend(netlist.inputs(driver[0]).values())
    return live


def truth_rows(expression, pins):
    """On-set rows of a cell output as BLIF cubes over its input pins"""
    rows = []
    for index in range(1 << len(pins)):
        values = {pin: (index >> position) & 1 for position, pin in enumerate(pins)}
        if eval(expression, {}, values) & 1:
            rows.append("".join(str(values[pin]) for pin in pins))
    return rows


def prove_pairs(patched, routed, functions, pairs, fixed, work):
    """Prove pairs of nets equal (or each other's inverse) by SAT sweeping in ABC

    A pair is (side, patched net, target, inverted): side "p" is the patched netlist as it
    is, "p0" and "p1" the patched netlist with the nets in fixed (the change's new sources)
    held at 0 or 1; the target is a routed net, or the constant "1'b0" or "1'b1". Both cones
    are written into one BLIF model down to the sources that the simulation shares between
    the netlists (ports, register outputs by register name, constants), with one miter
    output a pair: the XOR of its two sides, or XNOR for an inverse. ABC's fraig merges only
    the nodes that its SAT solver proves equal, so a miter output that ends as the constant
    0 is a proof; one that does not, within its conflict limit, is no reuse. The caller adds
    a control pair that differs on the simulation patterns, which must stay unproven.
    Returns the indices of the proven pairs.
    """
    abc = shutil.which("yosys-abc") or shutil.which("abc")
    if abc is None:
        sys.exit("eco_patch: no ABC (yosys-abc) for the proofs of functional reuse")
    names = {}
    lines = []
    inputs = []
    rows_cache = {}
    done = set()

    def source_name(key):
        if key not in names:
            names[key] = f"s{len(names)}"
            inputs.append(names[key])
        return names[key]

    def node(netlist, side, start):
        """BLIF name of a net of one side, its cone written on the way"""
        pending = [start]
        while pending:
            net = pending[-1]
            if (side, net) in done:
                pending.pop()
                continue
            driver = netlist.driver.get(net)
            name = None
            if net in CONSTANT_NETS:
                name = "c1" if net == "1'b1" else "c0"
            elif side in ("p0", "p1") and net in fixed:
                name = "c0" if side == "p0" else "c1"
            elif driver is None:
                name = source_name(("port:" if netlist.ports.get(net) == "input" else side + ":undriven:") + net)
            elif is_sequential(netlist.cells[driver[0]][0]):
                name = source_name(f"cell:{register_name(driver[0])}:{driver[1]}")
            elif function(netlist.cells[driver[0]][0]) in ("TIEHI", "TIELO"):
                name = "c1" if function(netlist.cells[driver[0]][0]) == "TIEHI" else "c0"
            if name is not None:
                names[(side, net)] = name
                done.add((side, net))
                pending.pop()
                continue
            cell, pin = driver
            master = netlist.cells[cell][0]
            cell_inputs = sorted(netlist.inputs(cell).items())
            waiting = [input_net for _, input_net in cell_inputs if (side, input_net) not in done]
            if waiting:
                pending.extend(waiting)
                continue
            expression = functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"eco_patch: no function for {master} pin {pin}")
            pins = tuple(input_pin for input_pin, _ in cell_inputs)
            if (master, pin) not in rows_cache:
                rows_cache[(master, pin)] = truth_rows(expression, pins)
            name = f"n{len(names)}"
            names[(side, net)] = name
            lines.append(".names " + " ".join(names[(side, input_net)] for _, input_net in cell_inputs) + f" {name}")
            lines.extend(f"{row} 1" for row in rows_cache[(master, pin)])
            done.add((side, net))
            pending.pop()
        return names[(side, start)]

    outputs = []
    for index, (side, patched_net, target, inverted) in enumerate(pairs):
        first = node(patched, side, patched_net)
        second = node(routed, "r", target)
        outputs.append(f"x{index}")
        lines.append(f".names {first} {second} x{index}")
        lines.extend(["00 1", "11 1"] if inverted else ["01 1", "10 1"])
    blif = Path(work) / "miter.blif"
    swept = Path(work) / "swept.blif"
    with open(blif, "w") as file:
        file.write(".model miter\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
        file.write(".names c0\n.names c1\n1\n")
        file.write("\n".join(lines) + "\n.end\n")
    result = subprocess.run([abc, "-c", f"read_blif {blif}; strash; fraig -C 20000; strash; fraig -C 20000; strash; write_blif {swept}"],
                            capture_output=True, text=True)
    if result.returncode or not swept.exists():
        sys.exit(f"eco_patch: ABC failed on the miter of functional reuse:\n{result.stdout}{result.stderr}")
    # A constant output is written as '.names xN' with the row ' 0' or none
    proven = set()
    text = swept.read_text().split("\n")
    for position, line in enumerate(text):
        fields = line.split()
        if len(fields) == 2 and fields[0] == ".names" and fields[1].startswith("x"):
            following = text[position + 1].strip() if position + 1 < len(text) else ""
            if following in ("0", "") or following.startswith("."):
                proven.add(int(fields[1][1:]))
    return proven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--patched", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--base", help="the base's synthesized netlist, from which the routed one was built")
    parser.add_argument("--routed", required=True, help="the routed base database's netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that scan rewired")
    parser.add_argument("--prefix", help="name stem of new cells and nets")
    parser.add_argument("--output", help="the patch to write")
    parser.add_argument("--structural-only", action="store_true",
                        help="reuse only nets of the base's structure, no functional reuse")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the database's endpoints already match the netlist")
    arguments = parser.parse_args()

    # Read and simulate both netlists
    lef_pins = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    patched = Netlist(arguments.patched, arguments.top, lef_pins)
    print(f"eco_patch: patched netlist {arguments.patched}: {len(patched.cells)} cells", flush=True)
    routed = Netlist(arguments.routed, arguments.top, lef_pins)
    print(f"eco_patch: routed netlist {arguments.routed}: {len(routed.cells)} cells", flush=True)
    patched_values = simulate(patched, functions)
    routed_values = simulate(routed, functions)
    print(f"eco_patch: {WIDTH} patterns simulated on {len(patched_values)} and {len(routed_values)} nets", flush=True)

    # Compare the endpoints
    live = live_cells(patched, arguments.ignore_ports)
    routed_name = {register_name(cell): cell for cell, (master, _) in routed.cells.items() if is_sequential(master)}
    patched_name = {register_name(cell): cell for cell, (master, _) in patched.cells.items() if is_sequential(master)}
    live_names = {register_name(cell) for cell in live}
    patched_ends = {end: net for end, net in endpoints(patched, arguments.ignore_ports).items()
                    if end[0] in live_names or not end[0]}
    routed_ends = endpoints(routed, arguments.ignore_ports)
    added_cells = sorted(cell for cell in live
                         if is_sequential(patched.cells[cell][0]) and register_name(cell) not in routed_name)
    dead = sorted(cell for cell in patched.cells
                  if is_sequential(patched.cells[cell][0]) and cell not in live and register_name(cell) not in routed_name)
    print(f"eco_patch: {len(dead)} registers of the patched netlist reach no output and are left out", flush=True)

    # Mark the nets that depend on a new register or on an input that the database leaves unread
    new_sources = set(added_cells)
    for port, direction in patched.ports.items():
        routed_port = routed.net(port) if port in routed.parent else None
        if direction == "input" and (routed_port is None or not routed.loads.get(routed_port)):
            new_sources.add(port)
    tainted = {}

    def is_tainted(start):
        pending = [start]
        while pending:
            net = pending[-1]
            if net in tainted:
                pending.pop()
                continue
            driver = patched.driver.get(net)
            if driver is None:
                tainted[net] = net in new_sources
            elif is_sequential(patched.cells[driver[0]][0]):
                tainted[net] = driver[0] in new_sources
            else:
                inputs = list(patched.inputs(driver[0]).values())
                waiting = [input_net for input_net in inputs if input_net not in tainted]
                if waiting:
                    pending.extend(waiting)
                    continue
                tainted[net] = any(tainted[input_net] for input_net in inputs)
            pending.pop()
        return tainted[start]

    # Stop on registers that the change removes, which the patch does not handle
    removed_cells = sorted(cell for cell, (master, _) in routed.cells.items()
                           if function(master) and function(master).startswith(("DFF", "SDF", "ICG"))
                           and register_name(cell) not in patched_name)
    if removed_cells:
        sys.exit(f"eco_patch: {len(removed_cells)} registers of the database are gone, first {removed_cells[0]}")

    # Find the endpoints with new next-state logic
    changed = []
    for end, net in sorted(patched_ends.items()):
        cell, pin = end
        if cell in patched_name and patched_name[cell] in added_cells:
            continue
        if end not in routed_ends:
            sys.exit(f"eco_patch: endpoint {cell}/{pin} is not in the routed database")
        if is_tainted(net) or patched_values[net] != routed_values[routed_ends[end]]:
            if not cell or pin == "CLK":
                sys.exit(f"eco_patch: {cell or 'port'} {pin} changed, which the patch does not handle")
            changed.append(end)
    print(f"eco_patch: {len(changed)} endpoints with new next-state logic, {len(added_cells)} new registers", flush=True)

    # Check a patched database
    if arguments.check:
        for cell, pin in changed[:20]:
            print(f"eco_patch: differs at {cell}/{pin}")
        for cell in added_cells[:20]:
            print(f"eco_patch: missing register {cell}")
        if changed or added_cells:
            print("FAIL")
            return 1
        print(f"eco_patch: every endpoint matches on {WIDTH} patterns\nPASS")
        return 0
    if not arguments.prefix or not arguments.output or not arguments.base:
        sys.exit("eco_patch: --base, --prefix and --output are needed to write a patch")

    # Map the base's structural keys to nets of the routed database by name
    # Equal patterns are no proof: a net that differs from an old one only where a wide AND
    # term is true (a fraction of zeros, say) matched it on every pattern, and sign-off's
    # equiv check failed on 23 registers of the trial b0-cts-1. Only a net with the key of a
    # base net, which has the same structure down to registers and ports, is reused.
    base = Netlist(arguments.base, arguments.top, lef_pins)
    print(f"eco_patch: base netlist {arguments.base}: {len(base.cells)} cells", flush=True)
    shapes = Shapes()
    routed_names = set(routed.parent)
    routed_by_key = {}
    for name in base.members:
        key = shapes.key_of(base, name)
        if key in routed_by_key or isinstance(key, str):
            continue
        for alias in base.members[name]:
            if alias in routed_names:
                routed_by_key[key] = routed.net(alias)
                break
    print(f"eco_patch: {len(routed_by_key)} structural keys of the base found in the routed database", flush=True)

    # Functional reuse
    # A net that the change leaves alone in function (no new register or input in its cone)
    # can be new in structure, since synthesis maps the changed RTL afresh: a routed net with
    # the same simulation patterns, or their inverse, is a candidate, and one that ABC proves
    # equal over the shared sources is reused, through an inverter for an inverse. A net that
    # one new source reaches is rebuilt from its two cofactors where each is a constant or a
    # routed net (or its inverse), proven so with the source held at 0 and at 1: a gate or
    # two then select between old nets by the new source, in place of a copy of its cone.
    functional = {}
    cofactors = {}
    if not arguments.structural_only:
        routed_by_value = {}
        for name, value in routed_values.items():
            if name in CONSTANT_NETS or value in (0, MASK) or name not in routed.parent:
                continue
            routed_by_value.setdefault(value, name)

        # The new sources that reach each net: new registers' outputs and newly read inputs
        fixed = {net for cell in added_cells for net in patched.outputs(cell).values()}
        fixed |= {patched.net(port) for port in new_sources if port in patched.ports}
        reach = {}

        def sources_of(start):
            pending = [start]
            while pending:
                net = pending[-1]
                if net in reach:
                    pending.pop()
                    continue
                driver = patched.driver.get(net)
                if net in fixed:
                    reach[net] = frozenset([net])
                elif driver is None or is_sequential(patched.cells[driver[0]][0]):
                    reach[net] = frozenset()
                else:
                    inputs = list(patched.inputs(driver[0]).values())
                    waiting = [input_net for input_net in inputs if input_net not in reach]
                    if waiting:
                        pending.extend(waiting)
                        continue
                    reach[net] = frozenset().union(*(reach[input_net] for input_net in inputs))
                pending.pop()
            return reach[start]

        held = []
        for level in (0, MASK):
            overrides = {net: level for net in fixed}
            held.append(simulate(patched, functions, overrides))

        def match(value):
            if value == 0:
                return ("1'b0", False)
            if value == MASK:
                return ("1'b1", False)
            if value in routed_by_value:
                return (routed_by_value[value], False)
            if (~value & MASK) in routed_by_value:
                return (routed_by_value[~value & MASK], True)
            return None

        candidates = []
        seen = set()
        pending = [patched_ends[end] for end in changed]
        while pending:
            net = pending.pop()
            if net in seen or net in CONSTANT_NETS:
                continue
            seen.add(net)
            driver = patched.driver.get(net)
            if driver is None or is_sequential(patched.cells[driver[0]][0]):
                continue
            if function(patched.cells[driver[0]][0]) in ("TIEHI", "TIELO"):
                continue
            if not is_tainted(net):
                if shapes.key_of(patched, net) in routed_by_key:
                    continue
                found = match(patched_values[net])
                if found and found[0] not in CONSTANT_NETS:
                    candidates.append(("p", net, *found))
            elif len(sources_of(net)) == 1:
                low, high = match(held[0][net]), match(held[1][net])
                if low and high:
                    candidates.append(("p0", net, *low))
                    candidates.append(("p1", net, *high))
            pending.extend(patched.inputs(driver[0]).values())
        if candidates:
            # The control: the first candidate against a routed net of other patterns
            control = next(pair for pair in candidates if pair[0] == "p")
            other = next(name for value, name in routed_by_value.items()
                         if value not in (patched_values[control[1]], ~patched_values[control[1]] & MASK))
            with tempfile.TemporaryDirectory() as work:
                proven = prove_pairs(patched, routed, functions, candidates + [("p", control[1], other, False)],
                                     fixed, work)
            if len(candidates) in proven:
                sys.exit("eco_patch: the proof's control pair was proven equal; the miter is wrong")
            halves = {}
            for index in proven:
                side, net, target, inverted = candidates[index]
                if side == "p":
                    functional[net] = (target, inverted)
                else:
                    halves.setdefault(net, {})[side] = (target, inverted)
            for net, sides in halves.items():
                if len(sides) == 2:
                    cofactors[net] = (next(iter(sources_of(net))), sides["p0"], sides["p1"])
        print(f"eco_patch: functional reuse: {len(candidates)} candidates by simulation "
              f"({sum(1 for pair in candidates if pair[0] != 'p') // 2} nets by cofactors), "
              f"{len(functional)} nets proven equal to a routed net ({sum(1 for _, inverted in functional.values() if inverted)} "
              f"as inverses), {len(cofactors)} nets with both cofactors proven; the control pair stayed unproven",
              flush=True)
    masters = collections.defaultdict(collections.Counter)
    for master, _ in patched.cells.values():
        masters[function(master)][master] += 1

    def master_of(name, fallback):
        return masters[name].most_common(1)[0][0] if masters[name] else fallback

    inverter = master_of("INV", "INVx1_ASAP7_75t_R")

    # Copy cones from the patched netlist until they meet a net of the routed database
    lines = []
    resolved = {}
    counter = collections.Counter()
    copied = collections.Counter()

    def new_name(origin, kind):
        counter[kind] += 1
        path = origin.rsplit("/", 1)[0] + "/" if "/" in origin else ""
        return f"{path}{arguments.prefix}_{kind}{counter[kind]}"

    def gate(kind, origin, pins):
        """A new gate of one function, its output net's reference"""
        master = master_of(kind, f"{kind}x1_ASAP7_75t_R" if kind == "INV" else f"{kind}x2_ASAP7_75t_R")
        name = new_name(origin, "cell")
        output = new_name(origin, "net")
        lines.append(["cell", name, master, origin])
        lines.append(["net", output])
        lines.append(["connect", name, "Y", "new", output])
        for pin, reference in pins:
            lines.append(["connect", name, pin] + reference)
        copied[f"{kind} (reuse)"] += 1
        return ["new", output]

    inverses = {}

    def target_reference(target, inverted, origin):
        """A routed net or constant, or its inverse through one shared inverter"""
        if target in CONSTANT_NETS:
            bit = (target == "1'b1") != inverted
            return ["constant", "1" if bit else "0"]
        if not inverted:
            return ["net", target]
        if target not in inverses:
            inverses[target] = gate("INV", origin, [("A", ["net", target])])
        return inverses[target]

    def select(net, origin, source, low, high):
        """A net rebuilt from its cofactors: low where the new source is 0, high where 1"""
        source_reference = resolve(source)

        def inverse_source():
            if ("source", source) not in inverses:
                inverses[("source", source)] = gate("INV", origin, [("A", source_reference)])
            return inverses[("source", source)]

        low_constant = low[0] in CONSTANT_NETS and ((low[0] == "1'b1") != low[1])
        high_constant = high[0] in CONSTANT_NETS and ((high[0] == "1'b1") != high[1])
        low_is = None if low[0] not in CONSTANT_NETS else int(low_constant)
        high_is = None if high[0] not in CONSTANT_NETS else int(high_constant)
        if low == high:
            return target_reference(*low, origin)
        if (low_is, high_is) == (0, 1):
            return source_reference
        if (low_is, high_is) == (1, 0):
            return inverse_source()
        if high_is == 0:
            return gate("AND2", origin, [("A", inverse_source()), ("B", target_reference(*low, origin))])
        if high_is == 1:
            return gate("OR2", origin, [("A", source_reference), ("B", target_reference(*low, origin))])
        if low_is == 0:
            return gate("AND2", origin, [("A", source_reference), ("B", target_reference(*high, origin))])
        if low_is == 1:
            return gate("OR2", origin, [("A", inverse_source()), ("B", target_reference(*high, origin))])
        return gate("AO22", origin, [("A1", source_reference), ("A2", target_reference(*high, origin)),
                                     ("B1", inverse_source()), ("B2", target_reference(*low, origin))])

    def resolve(net):
        if net in resolved:
            return resolved[net]
        value = patched_values[net]
        driver = patched.driver.get(net)
        tie = function(patched.cells[driver[0]][0]) if driver is not None else None
        if net in CONSTANT_NETS or tie in ("TIEHI", "TIELO"):
            reference = ["constant", "1" if value else "0"]
        elif not is_tainted(net) and shapes.key_of(patched, net) in routed_by_key:
            reference = ["net", routed_by_key[shapes.key_of(patched, net)]]
            counter["reused"] += 1
        elif net in functional:
            reference = target_reference(*functional[net], driver[0])
            counter["reused_inverse" if functional[net][1] else "reused_functional"] += 1
        elif net in cofactors:
            reference = select(net, driver[0], *cofactors[net])
            counter["cofactors"] += 1
        elif driver is None:
            if patched.ports.get(net) != "input":
                sys.exit(f"eco_patch: {net} has no driver")
            reference = ["port", net]
        elif is_sequential(patched.cells[driver[0]][0]):
            cell = driver[0]
            reference = ["pin", routed_name.get(register_name(cell), cell), driver[1]]
        elif function(patched.cells[driver[0]][0]) in BUFFERS:
            reference = resolve(patched.inputs(driver[0])["A"])
        else:
            cell, pin = driver
            master = patched.cells[cell][0]
            name = new_name(cell, "cell")
            output = new_name(cell, "net")
            lines.append(["cell", name, master, cell])
            lines.append(["net", output])
            lines.append(["connect", name, pin, "new", output])
            copied[function(master)] += 1
            reference = ["new", output]
            resolved[net] = reference
            for input_pin, input_net in sorted(patched.inputs(cell).items()):
                lines.append(["connect", name, input_pin] + resolve(input_net))
        resolved[net] = reference
        return reference

    # New registers first, so that cones can reach their outputs
    for cell in added_cells:
        lines.append(["flop", cell, patched.cells[cell][0], cell])
        for pin, net in sorted(patched.outputs(cell).items()):
            output = new_name(cell, "net")
            lines.append(["net", output])
            lines.append(["connect", cell, pin, "new", output])
            resolved[net] = ["new", output]
    for cell in added_cells:
        for pin, net in sorted(patched.inputs(cell).items()):
            if pin != "CLK":
                lines.append(["connect", cell, pin] + resolve(net))
                continue
            driver = patched.driver.get(net)
            if driver is None and net == "clk":
                lines.append(["clock", cell, pin, "root", "clk"])
            elif driver is not None and function(patched.cells[driver[0]][0]) == "ICG":
                lines.append(["clock", cell, pin, "gate", driver[0], driver[1]])
            else:
                sys.exit(f"eco_patch: clock of {cell} is neither the root nor a clock gate")
    for cell, pin in changed:
        lines.append(["reconnect", routed_name[cell], pin] + resolve(patched_ends[(cell, pin)]))

    with open(arguments.output, "w") as file:
        for line in lines:
            file.write("\t".join(str(field) for field in line) + "\n")

    # Report
    print(f"eco_patch: {len(changed)} endpoints reconnected:")
    by_register = collections.Counter(re.sub(r"\[\d+\]", "", cell) + "/" + pin for cell, pin in changed)
    for name, count in sorted(by_register.items()):
        print(f"eco_patch:   {name} ({count})")
    print(f"eco_patch: {len(added_cells)} new registers:")
    for cell in added_cells:
        print(f"eco_patch:   {cell} {patched.cells[cell][0]}")
    print(f"eco_patch: {sum(copied.values())} gates copied, {counter['reused']} nets of the routed database reused "
          f"by structure, {counter['reused_functional']} by proven function and {counter['reused_inverse']} "
          f"through an inverter, {counter['cofactors']} nets rebuilt from proven cofactors")
    for name, count in copied.most_common():
        print(f"eco_patch:   {name:10s} {count}")
    print(f"eco_patch: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Stand-alone hand-off constraints"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--liberty", required=True, nargs="+", type=Path)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--sdc", required=True, nargs="+", type=Path)
parser.add_argument("--session", type=Path, help="folder of the SDC that the writing sessions held")
args = parser.parse_args()

# Read each file in a bare sta session with the netlist, and list what went wrong
# Everything that sta says from read_sdc on counts, and check_setup must find every
# input delayed, every register clocked, no loop and no bad generated clock. An endpoint
# may go untimed in one mode, as scan inputs do in func, but not in every mode.
SESSION = """
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {{{netlist}}}
link_design {design}
puts "HANDOFF read_sdc"
if {{[catch {{ read_sdc {{{sdc}}} }} message]}} {{ puts "Error: read_sdc: $message" }}
write_sdc -no_timestamp {{{written}}}
puts "HANDOFF check_setup"
check_setup -verbose -no_input_delay -no_clock -loops -generated_clocks
puts "HANDOFF clocks [llength [all_clocks]]"
puts "HANDOFF endpoints"
check_setup -verbose -unconstrained_endpoints
puts "HANDOFF done"
"""


# Compare the constraints that sta holds with those of the writing session
# Both are as write_sdc gives them, one command a line. Comments, headers and repeats are
# left out, and so are escapes, which the two networks write differently.
def constraints_of(path):
    lines = set()
    for line in path.read_text().splitlines():
        line = line.replace("\\", "").strip()
        if line and not line.startswith(("#", "current_design")):
            lines.add(line)
    return lines


def differences(written, session):
    if not written.is_file():
        return ["sta wrote no constraints"]
    if not session.is_file():
        return [f"the writing session's constraints {session} do not exist"]
    held, meant = constraints_of(written), constraints_of(session)
    found = [f"missing against the writing session: {line}" for line in sorted(meant - held)]
    found += [f"not in the writing session: {line}" for line in sorted(held - meant)]
    print(f"  {len(held)} constraints read, {len(meant & held)} as the writing session held them")
    return found


def problems_of(sdc, untimed):
    found = []
    if not sdc.is_file():
        return [f"{sdc} does not exist"]
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line):
            found.append(f"line {number} sources a file: {line.strip()}")
        if "$" in line:
            found.append(f"line {number} holds a $: {line.strip()}")
    with tempfile.TemporaryDirectory() as folder:
        script, written = Path(folder) / "check.tcl", Path(folder) / "written.sdc"
        script.write_text(SESSION.format(libraries=" ".join(str(path) for path in args.liberty),
                                         netlist=args.netlist, design=args.design, sdc=sdc.resolve(),
                                         written=written))
        try:
            run = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True,
                                 text=True, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            return found + [f"sta did not run: {error}"]
        lines = (run.stdout + run.stderr).splitlines()
        if "HANDOFF done" not in lines:
            tail = "; ".join(lines[-5:])
            return found + [f"sta stopped before the end (exit {run.returncode}): {tail}"]
        start, middle = lines.index("HANDOFF read_sdc"), lines.index("HANDOFF endpoints")
        for line in lines[start + 1:middle]:
            if line.startswith("HANDOFF clocks"):
                if line.split()[-1] == "0":
                    found.append("no clock is defined")
            elif line.strip() and not line.startswith("HANDOFF"):
                found.append(f"sta: {line.strip()}")
        untimed.append({line.strip() for line in lines[middle + 1:lines.index("HANDOFF done")]
                        if line.strip() and not line.startswith("Warning")})
        print(f"  {len(untimed[-1])} endpoints untimed in this mode")
        if args.session:
            found += differences(written, args.session / sdc.name)
    return found


# Print one file's problems and its verdict
def show(found, name):
    for problem in found[:20]:
        print(f"  {problem}")
    if len(found) > 20:
        print(f"  and {len(found) - 20} more")
    print(f"{'FAIL' if found else 'PASS'} {name}", flush=True)
    return bool(found)


failed, untimed = 0, []
for sdc in args.sdc:
    print(f"handoff check: reading {sdc} with {args.netlist.name} in sta", flush=True)
    failed += show(problems_of(sdc, untimed), sdc)

# Judge the modes together
if len(untimed) == len(args.sdc):
    everywhere = set.intersection(*untimed)
    failed += show([f"untimed in every mode: {name}" for name in sorted(everywhere)], "endpoints of all modes")
sys.exit(1 if failed else 0)

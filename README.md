# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

![Routed top: four lanes (blue-grey) in one column, staging-queue macros (dark) in the west band](doc/pictures/fgu_routed.png)

The picture is the routed top of run top-route-1 (`runs/table.rst`), drawn by
`flow/scripts/layout_picture.py`: lanes as their abstracts, the west band with the staging
queue (blue), divider (yellow), pick and issue buffers (green), the east band with the shuffle
(red) and store buffer (violet). `doc/pictures/fgu_lane_routed.png` shows the routed lane of
lane-route-3.

## Status

The RTL is frozen at commit dc230bf, and `doc/plan.rst` records the outline that it fixes.
The lane `fgu_lane` is signed off: its whole `signoff` run on the routed lane gives
**SIGNOFF PASS** (run lane-signoff-4, recorded in `runs/signoff.csv`), and the project's own
scan shift and target checks pass on it. The top `fgu` has been routed on the frozen RTL with
no router or antenna violation (top-route-1), but the flow's final report misses setup by
14.0 ps and hold by 2.0 ps, and the top has no GDS merge and no sign-off run yet. The design as
a whole is **not signed off**. Every open item is in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, dc230bf |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, dc230bf |
| Store stream, `store_ready` high | one operation a cycle | 1000 per 1000 cycles | bench `test=store_stream`, dc230bf |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | mutants-2, ec5f8b1 |
| Coverage, lines and branches | 90% | 100%, 100% | mutants-2, ec5f8b1 |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff-4, dc230bf |
| Setup and hold at SS and FF, both modes, extracted, lane | no negative slack | +75.6 ps setup, +6.1 ps hold | lane-signoff-4, dc230bf |
| Static IR drop, lane | 1% share of 3% | 0.66% VDD, 0.64% VSS | lane-signoff-4, dc230bf |
| Lane power, workload, TT | | 36.4 mW | lane-signoff-4, dc230bf |
| Lane utilization | 46% | 46.1% at sizing, 51.2% routed | lane-route-3, dc230bf |
| Cells, lane | 21,000 planned | 16,201 synthesized, 17,619 routed | lane-route-3, dc230bf |
| Cells, top | 13,000 planned | 21,686 synthesized, 28,189 at global route | top-grt-4, dc230bf |
| Top channels | at most 12 um | 8.02 um | top-grt-4, dc230bf |
| SLVT share | at most 32% of cells | lane 0%, top 19.3% placed | lane-route-3, top-place-5 |
| Placed WNS, slow corner, `func`, top | at least -59 ps | +34.8 ps | top-place-5, dc230bf |
| Top at global route, flow's slow setup and fast hold | no negative slack | +0.02 ps, +8.6 ps, no overflow | top-grt-4, dc230bf |
| Static IR drop, top | 2% share of 3% | 1.27% VDD, 1.16% VSS, floorplan estimate | top-shake-1 |
| Routed top, flow's slow setup and fast hold | no negative slack | -14.0 ps (TNS -131.6 ps), -2.0 ps | top-route-1, dc230bf |
| Routed top, router and antenna violations | 0 | 0, 0 | top-route-1, dc230bf |
| Top sign-off, whole run | SIGNOFF PASS | not run yet | |

Figures that rest on the banks' typical-only Liberty are estimates, as are the top's figures
before routing, which rest on the lane's Liberty views. The cells figures count standard cells
without taps and fill. "Tree" in `runs/table.rst` means the run was made on the working tree
from which that commit was taken.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Running

The test command, which CI runs:

    make ci

It runs `signoff run signoff/fgu.toml --only lock,design,bench,coverage,mutants`, the
four-state simulation, the lane's flow through placement with its flow check and floorplan
check, `signoff run --early` on each level (the placed lane, and the top's synthesized netlist
on the placed lane's views), and the scan shift simulation of the placed lane. It took
22 minutes on a clean clone of 5207254, with a detailed routing run loading the machine.

The whole build, which is the project's sign-off:

    make signoff

It rebuilds the lane to GDS, writes its views from the final database one corner a session,
runs `signoff` on it, rebuilds the top to GDS and runs `signoff` on it, and then runs the
four-state simulation, the scan shift of both final netlists, the target checks and the flat
timing. It takes several hours, and it fails at the end if any step failed. The lane alone took
55 minutes to GDS on eight threads and 25 minutes to sign off.

Other targets:

| Target | Does |
|---|---|
| `make bench` | the testbench's twelve runs through `signoff` |
| `make signoff-lane`, `make signoff-top` | one level to GDS and its whole `signoff` run |
| `make vectors`, `make model-check` | regenerate the model's vectors, check the model |
| `make flow-lane-place`, `make flow-top-place` | a level through placement (any ORFS target works after `flow-lane-` or `flow-top-`) |
| `make flow-lane-views` | the lane's LEF and Liberty views for the top |
| `make flow-check-lane`, `make flow-check-top` | hold a placed level to the floorplan and scan targets |
| `make early` | `signoff run --early` on both placed levels |
| `make fourstate`, `make scan-lane`, `make scan-top` | the four-state simulation and the scan shift through every chain |
| `make targets-lane`, `make targets-top`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | the simulation model of the bank macro |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its vector generator |
| `tests/cases/` | vectors generated by `model/generate.py` |
| `tests/fourstate/`, `tests/scan/`, `tests/targets/` | the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's own hooks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the open items |
| `doc/` | the plan (specification), interface and design review |
| `runs/` | the run table and the records of runs that decided something |

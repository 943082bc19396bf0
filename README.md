# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

![Routed top: four lanes (blue-grey) in one column, staging-queue macros (dark) in the west band](doc/pictures/fgu_routed.png)

The picture is the routed top of run top-route-3 after its ECO stage (top-eco-18,
`runs/table.rst`), drawn by
`flow/scripts/layout_picture.py`: lanes as their abstracts, the west band with the staging
queue (blue), divider (yellow), pick and issue buffers (green), the east band with the shuffle
(red) and store buffer (violet). `doc/pictures/fgu_lane_routed.png` shows the routed lane of
lane-route-6.

## Status

The RTL was frozen at commit dc230bf, and `doc/plan.rst` records the outline that it fixes.
One change followed, with its reason from a failing check: the lane's three assertion blocks
wait until a reset has been seen (ced99e6), because the top's gate-level runs stopped on them
at the first clock edge (top-signoff-4; `runs/lane_guard.rst`). The lane's outline is now set
to the frozen die and core in its configuration.

The lane `fgu_lane` is signed off: its whole `signoff` run on the routed lane gives
**SIGNOFF PASS** (run lane-signoff-6 on lane-route-6, recorded in `runs/signoff.csv`).

The top `fgu` was placed and routed a third time, on lane-route-6's abstract and views
(`runs/top_third.rst`): its tree step now moves an upper clock driver whose leaf buffers
cluster far from it to that cluster, and moves port registers again after global routing on
the global routes' parasitics. Global route (top-grt-8) had no overflow; detailed routing
(top-route-3) ended with no router or antenna violation after seven passes, 3 hours 24 minutes
on ten threads; the ECO stage (top-eco-17) swapped four drivers for slew and none for timing.
Its whole `signoff` run with lane-route-6 on top-eco-17 (top-signoff-6) passed 28 checks and
failed electrical on one pin: `u_pick/_1861_/Y` drove 346.9 ps of slew at SS against 320. The
ECO stage had swapped that inverter one flavour faster and not measured it again; it now
repeats its slew swaps until no driver is over, and a second round took that inverter to SLVT
(top-eco-18). The whole `signoff` run on top-eco-18 (top-signoff-7, recorded) gives
**SIGNOFF PASS** with 29 checks, among them macros and lvs (open on the second routing,
top-signoff-5), electrical, clocks (port skew 31.7 ps against 58.8, clock slew 57.9 ps against
60), slack (setup +14.5 ps at SS, hold +8.7 ps at FF), gatesim (24 of 24), IR drop, DRC,
routing, equivalence and levels.

Flat timing of both levels on top-signoff-6 and lane-signoff-6 (flat-route-5, `make
flat-timing`) passes at SS in both modes (func setup +32.4 ps, hold +12.2 ps) and misses hold at FF by
3.6 ps in both modes on one endpoint, `scan_in[17]` into the SI pin of
`g_thread[0].u_issue_buffer.entry[23]`, a path inside the top from a scan port, where the top
timed alone with the lane views reads +8.7 ps at FF; paths into and out of the lanes keep
60.8 ps and 19.6 ps of hold at FF. On the second routing (flat-route-4) flat hold had missed by
11.1 ps at 81 endpoints. The miss stands in `signoff/pending` under `flat_timing`.

Both levels are signed off by `signoff` in both modes. The open items of the project's own
checks (flat timing at FF, the cell counts against the plan) stand in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, dc230bf |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, dc230bf |
| Store stream, `store_ready` high | one operation a cycle | 1000 per 1000 cycles | bench `test=store_stream`, dc230bf |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | mutants-3, ced99e6 |
| Coverage, lines and branches | 90% | 100%, 100% | mutants-3, ced99e6 |
| Lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lane-signoff-6, ced99e6 |
| Setup and hold at SS and FF, both modes, extracted, lane | no negative slack | +109.1 ps setup, +3.6 ps hold | lane-signoff-6, ced99e6 |
| Static IR drop, lane | 1% share of 3% | 0.66% VDD, 0.64% VSS | lane-signoff-6, ced99e6 |
| Lane power, workload, TT | | 36.5 mW | lane-signoff-6, ced99e6 |
| Lane utilization | 46% | 46.2% at sizing, 51.8% placed | lane-route-6, ced99e6 |
| Cells, lane | 21,000 planned | 16,238 synthesized, 18,103 placed | lane-route-6, ced99e6 |
| Cells, top | 13,000 planned | 21,686 synthesized, 28,050 routed | top-grt-4, top-route-3 (f459b79) |
| Top channels | at most 12 um | 8.02 um | top-grt-4, dc230bf |
| SLVT share | at most 32% of cells | lane 0%, top 15.7% | lane-route-6, top-eco-17 (`make targets-top`) |
| Placed WNS, slow corner, `func`, top | at least -59 ps | +34.8 ps | top-place-5, dc230bf |
| Top at global route, flow's slow setup and fast hold | no negative slack | +0.02 ps, +8.6 ps, no overflow | top-grt-4, dc230bf |
| Static IR drop, top | 2% share of 3% | 1.31% VDD, 1.24% VSS at 40 um bumps | top-signoff-6, f459b79 |
| Top at global route on the new clock tree, flow's slow setup and fast hold | no negative slack | +0.43 ps, +9.7 ps, no overflow | top-grt-7, 934e7cc |
| Top at global route on lane-route-6's abstract, flow's slow setup and fast hold | no negative slack | +0.29 ps, +14.94 ps, no overflow; farthest port register 28.8 ps from the mean (global-route parasitics) | top-grt-8, f459b79 |
| Routed top, extracted, before the ECO's swaps | no negative slack | +15.16 ps setup (SS), +8.68 ps hold (FF) | top-route-3, f459b79 |
| Top after the ECO stage, its own slow setup and fast hold on extracted parasitics | no negative slack | +15.16 ps, +8.68 ps (4 flavour swaps for slew, none for timing) | top-eco-17, f459b79 |
| Routed top, router and antenna violations | 0 | 0, 0 (3 h 24 min on ten threads) | top-route-3, f459b79 |
| Setup and hold at SS, TT and FF, both modes, extracted, top | no negative slack | +14.5 ps setup (SS), +8.7 ps hold (FF) | top-signoff-6, f459b79 |
| DRC, LVS, routing, top | clean | DRC pass (deck on 98 of 486 windows), LVS pass, routing pass | top-signoff-6, f459b79 |
| Lane abstract at the top | the LEF that the layout was made with | same (macros pass) | top-signoff-6, f459b79 |
| Top power, workload, TT | | 169.4 mW, lanes counted at 36.5 mW each | top-signoff-6, f459b79 |
| Clock slew at register pins, top, TT | at most 60 ps | 57.9 ps | top-signoff-6, f459b79 |
| Port register skew, top, `clk` | at most 58.8 ps from the mean | 31.7 ps (SS) | top-signoff-6, f459b79 |
| Gate-level simulation, top | every run passes | 24 of 24 | top-signoff-6, f459b79 |
| Flat timing, both levels, SS and FF, both modes | no negative slack | setup +32.4 ps (SS); hold +12.2 ps at SS, -3.6 ps at FF in both modes (one endpoint, `scan_in[17]` into an SI pin); top alone with the lane views +8.7 ps | flat-route-5, f459b79 |
| Scan shift, top, four chains | every chain shifts and compares | pass | `make scan-top`, top-eco-17 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (top-signoff-6 on top-eco-17: electrical failed on one pin, 346.9 ps of slew against 320 at SS) | top-signoff-7, 5363e45 |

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
22 minutes on a clean clone of f459b79, beside a detailed routing on ten threads (15 on e702684).

The whole build, which is the project's sign-off:

    make signoff

It rebuilds the lane to GDS, writes its views from the final database one corner a session,
runs `signoff` on it, rebuilds the top to GDS, closes it by the ECO stage (`make
flow-top-eco`) and runs `signoff` on that, and then runs the
four-state simulation, the scan shift of both final netlists, the target checks and the flat
timing. It takes several hours, and it fails at the end if any step failed. The lane alone took
55 minutes to GDS on eight threads (lane-route-3) and 17 minutes to sign off on five (lane-signoff-6). The top took about an hour
from synthesis to global routing, and 2 hours 35 minutes of detailed routing on ten threads
(top-route-2; 3 hours 28 minutes on eight for top-route-1), 15 minutes for the ECO stage with
its final report and GDS (top-eco-16), and 32 minutes to sign off on ten (top-signoff-5).

Other targets:

| Target | Does |
|---|---|
| `make bench` | the testbench's twelve runs through `signoff` |
| `make signoff-lane`, `make signoff-top` | one level to GDS and its whole `signoff` run |
| `make vectors`, `make model-check` | regenerate the model's vectors, check the model |
| `make flow-lane-place`, `make flow-top-place` | a level through placement (any ORFS target works after `flow-lane-` or `flow-top-`) |
| `make flow-lane-views` | the lane's LEF and Liberty views for the top |
| `make flow-top-eco` | the metal-neutral ECO stage on the routed top (variant `eco`), its final report and GDS |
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

# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

## Status

Figures come from clean-3: `REVISIONS=0 make signoff SIGNOFF_FLAGS=--record` from a clean
clone of 32309e2 with `build/` empty, whose top steps were resumed in the same build after
a session boundary stopped it once detailed routing had finished (`runs/clean_signoff.rst`).
It gave SIGNOFF PASS at `fgu_lane` (28 checks) and at `fgu` (29 checks), and the scan shift,
targets and flat timing of both levels passed. 32309e2 is the netlist freeze for both ECOs.
Because the run was resumed rather than one uninterrupted `make signoff`, it is recorded as such.

Open:

- Aims missed: the top's detailed routing took 3 h 48 min on twelve threads (aim about one
  hour on eight); top hold room +2.1 ps at FF (aim 5 ps).
- Revisions: ECO two on the lane now copies 574 gates (1,622 before) by proven functional
  reuse and routes clean (b0-route-9), but `signoff run signoff/fgu_lane_b0.toml` fails on
  slack (setup about -11 ps in copied FMA logic) and electrical (one data slew). The A1 and
  B0 tops are not routed. No revision is signed off, `--release` has not run, and release 1.0
  is not made (`runs/eco_layout.rst`).

Figures in the table below without a run name come from clean-2 (2b9f194). clean-3 top: setup
+14.4 ps, hold +2.1 ps, 169.9 mW; flat setup +7.2 ps, hold +2.1 ps at FF.

![Routed top of clean-3](doc/pictures/fgu_routed.png)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, clean-2, 2b9f194 |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, clean-2, 2b9f194 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (lane); 30 of 30, 17 of 20 (top) | clean-2, 2b9f194 |
| Coverage, lines and branches | 90% | 100%, 100% | clean-2, 2b9f194 |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +76.8 ps, +16.3 ps | clean-2, 2b9f194 |
| Setup and hold, SS and FF, both modes, top | no negative slack | +11.0 ps, +3.4 ps | clean-2, 2b9f194 |
| Static IR drop, lane and top | 1% and 2% shares of 3% | lane 0.66%; top 1.31% | clean-2, 2b9f194 |
| Clock slew at register pins, TT | at most 60 ps | lane 27.1 ps, top 50.7 ps | clean-2, 2b9f194 |
| Port register skew, top, `clk` | at most 58.8 ps from the mean | 47.0 ps | clean-2, 2b9f194 |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | the same | clean-2, 2b9f194 |
| Power, workload, TT | | lane 36.6 mW, top 169.9 mW with the lanes | clean-2, 2b9f194 |
| Cells placed | about 97,000 estimated, with 18 macros | 4 x 18,664 + 24,880 = 99,536 | clean-2, 2b9f194 |
| Flat timing, both levels, SS and FF | no negative slack | setup +2.7 ps, hold +3.4 ps at FF; SS and FF, both modes, pass | clean-2, 2b9f194 |
| Whole sign-off, each level | SIGNOFF PASS | lane SIGNOFF PASS (28 checks); top SIGNOFF FAIL (electrical; 28 checks passed) | clean-2, 2b9f194 |
| Top detailed routing | within about an hour on eight threads (aim) | 2 h 23 min on twelve threads (clean-1: unfinished after 4 h) | clean-2, 2b9f194 |
| Whole `make signoff` | within about four hours (aim) | 4 h 54 min for the base | clean-2, 2b9f194 |

Figures that rest on the banks' typical-only Liberty are estimates. Every run is listed in
`runs/table.rst`, with a record of each that decided something.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Building

The test command, which CI runs (23 minutes on a clean clone of 597b8a0, beside a routing run):

    make ci

It runs the bench, coverage and mutants through `signoff`, the four-state simulation, the lane
through placement with its floorplan check, `signoff run --early` on the placed lane and on the
top's synthesized netlist, and the scan shift of the placed lane.

The whole build, which is the project's sign-off:

    make signoff SIGNOFF_FLAGS=--record

It places the lane, places the top on the placed lane's abstract while the lane routes, builds
the top's clock tree on the routed lane's views, routes the top and closes it by its ECO stage,
runs `signoff` on each level, and then the four-state simulation, the scan shift through every
chain of both final netlists, the targets of both levels and flat timing. Each step's start and
end go to `build/signoff/times.txt`, and it fails at the end if any step failed. The lane's
half took 1 h 49 min in clean-2 and the top's detailed routing 2 h 23 min on twelve threads.
After the base, it runs the revisions: ECO two on the routed lane (B0), ECO one on the routed
top (A1), the B0 top, their sign-off runs, four-state simulations and scan shifts. That part
has not yet run end to end (`runs/eco_layout.rst`); `REVISIONS=0` leaves it out.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make mutants` | the bench, or the bench with coverage and mutants, through `signoff` |
| `make signoff-lane`, `make signoff-top` | one level to GDS and its whole `signoff` run |
| `make flow-lane-place`, `make flow-top-place` | a level through placement (any ORFS target works after `flow-lane-` or `flow-top-`) |
| `make flow-lane-views` | the lane's abstract, Liberty views and clock insertion for the top |
| `make flow-top-eco` | the metal-neutral ECO stage on the routed top, its final report and GDS |
| `make fourstate`, `make scan-lane`, `make scan-top` | the four-state simulation and the scan shift through every chain |
| `make targets-lane`, `make targets-top`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |
| `make eco-one-src`, `make eco-two-src`, `make eco-b0-src` | a copy of the sources with a revision's patches applied |
| `make vectors`, `make model-check`, `make eco-two-model-check` | the model's vectors and its self-check, for the base and for B0 |
| `make eco-two-layout`, `make eco-one-layout`, `make eco-b0-layout` | ECO two on the routed A0 lane, ECO one on the routed A0 top, and the B0 top on the B0 lane's views (`runs/eco_layout.rst`) |
| `make eco-fourstate-a1`, `make eco-fourstate-b0`, `make eco-scan-lane-b0`, `make eco-scan-a1` | the four-state simulation of each revision's RTL, and the scan shift of its final database |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at three corners and stand-alone SDCs of each level, for A0 and B0 (`doc/integration.rst`) |

| Folder | Holds |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/`, `tests/` | the RTL, the bank's model, the bench, the reference model and the project's own checks |
| `constraints/`, `flow/` | SDC by level and mode, ORFS configurations and hooks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the open items |
| `eco/` | the revisions' patches, vectors and ECO scripts |
| `doc/` | the plan, interface, revisions, design review and integration guide |
| `runs/` | the run table and the records of runs that decided something |

# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

![Routed top: four lanes (blue-grey) in one column, staging-queue macros (dark) in the west band](doc/pictures/fgu_routed.png)

The picture is the routed top of top-eco-18 (the third top placement after its ECO stage),
drawn by `flow/scripts/layout_picture.py`. `doc/pictures/fgu_lane_routed.png` shows the routed
lane of lane-route-6.

## Status

Closed:

- Both levels have given SIGNOFF PASS in whole `signoff` runs, each stage built in turn in a
  build cache: the lane in lane-signoff-6 (commit ced99e6) and the top in top-signoff-7 (on
  top-eco-18, commit 5363e45), both recorded in `runs/signoff.csv`.
- The specification of revisions A1 (ECO one, the top) and B0 (ECO two, the lane) is in
  `doc/revisions.rst`, checked against concrete cases in `doc/design_review.rst` (R13 to R20).
  Their RTL, model and vector changes are patches in `eco/one/` and `eco/two/`.

Open:

- The clean run. `make signoff` from a clean checkout has not been run on this commit, so
  there is no netlist freeze yet. The flow has changed since the signed-off runs (scan order
  by clock leaf, spread lane pins, the bands' straps, the tree balanced to the lanes' mean
  insertion; `runs/top_fourth.rst`). The lane rebuilt with it (lane-route-7) passes every
  sign-off check but record, whose figures a recorded run renews (lane-signoff-7).
- Top routing time. Detailed routing of the top took 3 h 24 min on ten threads
  (top-route-3). On the fourth placement (top-grt-9, 1,316 hold cells after the tree against
  4,648) the first two passes took 46 and 65 minutes on eight threads and left 13,650 and
  1,384 violations (12,982 and 2,238 on top-route-3), a third of them in the staging queue's
  tag registers, which stay at 82% to 90% of their bins after the tree (top-route-4,
  `runs/top_fourth.rst`). Routing within about an hour is not reached.
- Flat timing at FF missed hold by 3.6 ps on `scan_in[17]` (flat-route-5), listed in
  `signoff/pending`. The cause is traced (the top's tree was balanced to the lane view's
  latest register, not its mean), and the fix is in the flow, but no routed top on it has been
  timed flat yet.
- Revisions A1 and B0 are not built physically, and their bench changes are not in.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, CI on a452aaa |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, CI on a452aaa |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | mutants-tb, de9d7fd |
| Coverage, lines and branches | 90% | 100%, 100% | mutants-tb, de9d7fd |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +109.1 ps, +3.6 ps | lane-signoff-6, ced99e6 |
| Setup and hold, SS and FF, both modes, top | no negative slack | +14.5 ps, +8.7 ps | top-signoff-7, 5363e45 |
| Static IR drop, lane and top | 1% and 2% shares of 3% | 0.66%; 1.31% VDD, 1.24% VSS | lane-signoff-6; top-signoff-7 |
| Clock slew at register pins, TT | at most 60 ps | lane 28.8 ps, top 57.9 ps | lane-signoff-6; top-signoff-7 |
| Port register skew, top, `clk` | at most 58.8 ps from the mean | 31.7 ps | top-signoff-7, 5363e45 |
| SLVT share | at most 32% of cells | lane 0%, top 15.7% | lane-route-6; top-eco-17 |
| Top channels | at most 12 um | 8.02 um | top-grt-8, f459b79 |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | the same | lane-signoff-6; top-signoff-7 |
| Power, workload, TT | | lane 36.5 mW, top 169.4 mW with the lanes | lane-signoff-6; top-signoff-7 |
| Cells placed | about 97,000 estimated, with 18 macros | 4 x 18,103 + 28,050 = 100,462 | lane-route-6; top-route-3 |
| Flat timing, both levels, SS and FF | no negative slack | setup +32.4 ps; hold -3.6 ps at FF | flat-route-5, f459b79 |
| Whole sign-off, each level | SIGNOFF PASS | SIGNOFF PASS (lane 27 checks, top 29) | lane-signoff-6; top-signoff-7 |

Figures that rest on the banks' typical-only Liberty are estimates. Every run is listed in
`runs/table.rst`, with a record of each that decided something.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Building

The test command, which CI runs (25 minutes on a clean clone of a452aaa):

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
end go to `build/signoff/times.txt`, and it fails at the end if any step failed.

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

| Folder | Holds |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/`, `tests/` | the RTL, the bank's model, the bench, the reference model and the project's own checks |
| `constraints/`, `flow/` | SDC by level and mode, ORFS configurations and hooks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the open items |
| `eco/` | the revisions' patches and vectors |
| `doc/` | the plan, interface, revisions and design review |
| `runs/` | the run table and the records of runs that decided something |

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
lane of the clean run clean-1.

## Status

Figures below come from the clean run clean-1 (`make signoff` on 24395af, `runs/clean_signoff.rst`)
where it reached them, and otherwise from the runs named.

Closed:

- The lane: `make signoff` from a clean clone of 24395af, with `build/` empty, gave SIGNOFF
  PASS at `fgu_lane` in both modes with every check run, and its scan shift and targets
  passed (clean-1, recorded in `runs/signoff.csv`).
- The revisions' behaviour and benches: the specification of A1 (ECO one, the top) and B0
  (ECO two, the lane) is in `doc/revisions.rst`, checked against concrete cases in
  `doc/design_review.rst` (R13 to R20). The patched benches pass every base test and the new
  directed tests, with coverage and mutants at the base's bars (`runs/eco_bench.rst`).
- Hand-off views of the A0 lane (`make handoff`, `doc/integration.rst`), built from clean-1's
  routed lane.

Open:

- The top in the clean run. clean-1 had not finished the top's detailed routing four hours
  after it began (four passes took 45, 70, 51 and 40 minutes on twelve threads, leaving 60
  violations), so the
  top has no clean sign-off, flat timing was not run, and there is no netlist freeze. The
  top's last SIGNOFF PASS is top-signoff-7 (5363e45), on an older flow.
- Top routing time. The cause is traced to one corner of the west band, where the 64 tag
  clock gates' subtrees (three BUFx24 each) are all placed at one spot and fill bins to 98%
  after the tree (`runs/top_tag_tree.rst`). A lower placement density did not move them, and
  cutting each subtree to one buffer raised the tag registers' clock slew to 103 ps at SS.
  Spreading the 192 buffers over the tag array after the tree left no bin over 80%, with
  46.3 ps of tag clock slew and no overflow at global route (top-tagspread-1). It is in the
  flow as an option (`FGU_SPREAD_GATES`, unset), not yet judged by detailed routing.
- Flat timing at FF missed hold by 3.6 ps on `scan_in[17]` (flat-route-5), listed in
  `signoff/pending`. The cause is traced and the fix is in the flow, but no routed top on it
  has been timed flat.
- The ECO layouts. ECO two's patch, placed on clean-1's routed lane, passes equiv and rtl,
  but its detailed routing did not converge; ECO one has been placed on the top's placed and
  clock-tree databases only (`runs/eco_layout.rst`). Neither revision is signed off, and
  release 1.0 is not made.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, clean-1, 24395af |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, clean-1, 24395af |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (lane); 30 of 30, 17 of 20 (top) | clean-1; mutants-tb, de9d7fd |
| Coverage, lines and branches | 90% | 100%, 100% | clean-1, 24395af |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +76.8 ps, +16.3 ps | clean-1, 24395af |
| Setup and hold, SS and FF, both modes, top | no negative slack | +14.5 ps, +8.7 ps | top-signoff-7, 5363e45 |
| Static IR drop, lane and top | 1% and 2% shares of 3% | 0.66%; 1.31% VDD, 1.24% VSS | clean-1; top-signoff-7 |
| Clock slew at register pins, TT | at most 60 ps | lane 27.1 ps, top 57.9 ps | clean-1; top-signoff-7 |
| Port register skew, top, `clk` | at most 58.8 ps from the mean | 31.7 ps | top-signoff-7, 5363e45 |
| SLVT share | at most 32% of cells | lane 0%, top 15.7% | lane-route-6; top-eco-17 |
| Top channels | at most 12 um | 8.02 um | top-grt-8, f459b79 |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | the same | clean-1; top-signoff-7 |
| Power, workload, TT | | lane 36.6 mW, top 169.4 mW with the lanes | clean-1; top-signoff-7 |
| Cells placed | about 97,000 estimated, with 18 macros | 4 x 18,103 + 28,050 = 100,462 (clean-1's lane: 18,664) | lane-route-6; top-route-3; clean-1 |
| Flat timing, both levels, SS and FF | no negative slack | setup +32.4 ps; hold -3.6 ps at FF | flat-route-5, f459b79 |
| Whole sign-off, each level | SIGNOFF PASS | lane SIGNOFF PASS (28 checks); top SIGNOFF PASS (29) | clean-1; top-signoff-7 |

Figures that rest on the banks' typical-only Liberty are estimates. Every run is listed in
`runs/table.rst`, with a record of each that decided something.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Building

The test command, which CI runs (23 minutes on a clean clone of ed846dc):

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
half took 1 h 48 min in clean-1; the top's detailed routing alone took over three hours there,
so the whole run does not yet fit in four hours.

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
| `make eco-two-layout`, `make eco-one-layout` | ECO two on the routed A0 lane and ECO one on the routed A0 top (routing does not converge yet, `runs/eco_layout.rst`) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at three corners and stand-alone SDCs of each level, for A0 and B0 (`doc/integration.rst`) |

| Folder | Holds |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/`, `tests/` | the RTL, the bank's model, the bench, the reference model and the project's own checks |
| `constraints/`, `flow/` | SDC by level and mode, ORFS configurations and hooks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the open items |
| `eco/` | the revisions' patches, vectors and ECO scripts |
| `doc/` | the plan, interface, revisions, design review and integration guide |
| `runs/` | the run table and the records of runs that decided something |

# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

![Routed top of clean-2: four lanes (blue-grey) in one column, staging-queue macros (dark) in the west band](doc/pictures/fgu_routed.png)

The routed top of the clean run clean-2, drawn by `flow/scripts/layout_picture.py`.

## Status

Figures come from the clean run clean-2: `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of 2b9f194 with `build/` empty (`runs/clean_signoff.rst`), unless a row names another run.
That run gave SIGNOFF PASS at `fgu_lane` and SIGNOFF FAIL at `fgu`, on one check
(electrical: four data pins at 323 to 329 ps of slew at SS against 320), so the design is not
signed off and there is no netlist freeze yet. No revision is signed off and release 1.0 is not
made. The next clean run, clean-3 (32309e2, with drivers into more than one lane sized to x4
at global route), gave SIGNOFF PASS at `fgu_lane` again, and its top was still in its eighth detailed-routing pass (13 violations in one
spot among the tag gates' clocks after the sixth and seventh) 3 h 47 min after its routing
began, when this was written, so it has no
verdict at the top yet (`runs/clean_signoff.rst`).

Closed:

- The lane: SIGNOFF PASS in both modes with every check run, scan shift and targets passed,
  recorded in `runs/signoff.csv` (clean-3 and clean-2, as in clean-1, on the same netlist).
- The top's routing time: spreading the staging-queue tag gates' subtree buffers after the
  tree (`FGU_SPREAD_GATES`, `runs/top_tag_tree.rst`) let the top route clean in 2 h 23 min on
  twelve threads, where clean-1 had not finished after four hours.
- The top's clock slew: 50.7 ps at TT against 60 (57.9 ps before), and every other check of
  the top but electrical passed in clean-2 (28 checks), with its scan shift and targets.
- Flat timing of both levels at SS and FF in both modes (clean-2: setup +2.7 ps, hold
  +3.4 ps), so the pending list is empty. Flat hold had missed by 3.6 ps on `scan_in[17]`
  (flat-route-5) before the top's tree was balanced to the lanes' mean.
- The revisions' behaviour and benches (`doc/revisions.rst`, `doc/design_review.rst` R13 to
  R20, `runs/eco_bench.rst`), and the four-state simulation of A1's and B0's RTL.
- Hand-off views of the A0 lane (`make handoff`, `doc/integration.rst`).

Open:

- Top electrical: four BUFx2 repair buffers drove lane inputs along the column's west face
  over 220 um and reached 323.2 to 329.2 ps at SS after routing (clean-2). The flow now sizes
  every driver into more than one lane to x4 at global route (`FGU_BROADCAST_DRIVE`); in
  clean-3 all 90 such drivers were resized.
  Whether that clears the electrical check awaits clean-3's sign-off of the top.
- Room for the ECOs: top hold is +3.4 ps at FF (aim 5 ps); setup +11.0 ps.
- The routing time aims (top within about an hour on eight threads, the whole run within
  about four hours) are missed: 2 h 23 min on twelve threads, and 4 h 54 min for the base
  (clean-2); clean-3's top took longer, its serial last passes slowed with ECO trials beside
  it.
- The ECO layouts (`runs/eco_layout.rst`): ECO two's routing on the lane still stalls in one
  FMA square of copied alignment logic (b0-route-7: 21 violations after 32 passes;
  b0-route-8, a wider spread, no better), and the cure is a patch that reuses the base's nets
  where they are equal in function. ECO one's patch stage ran on clean-2's routed top (hold
  +3.4 ps, setup +0.2 ps after repair), and routing only its changed nets among the kept
  wires ran slower than routing the whole top (a1-route-1, stopped). No revision is routed
  or signed off.
- Hand-off views of the A0 top from a signed-off top (they were written from clean-2's top,
  handoff-2) and of B0, and release 1.0.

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

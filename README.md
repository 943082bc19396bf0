# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

## Status

Base figures come from clean-4: `REVISIONS=0 make signoff SIGNOFF_FLAGS=--record` from a clean
clone of 4282120 with `build/` empty, one uninterrupted run of 2 h 41 min in which every step
passed (`runs/clean_signoff.rst`). Its base flow and sources are those of 32309e2, the
netlist freeze for both ECOs. clean-5 and clean-6, `make signoff` with the revisions from clean
clones of 06878c4 and 6fc78de, gave the same base databases byte for byte and the same base
sign-off figures. The revisions' figures come from the runs named in the table, made one by
one on the main build at c69ce77 from clean-4's databases (`runs/eco_layout.rst`). Release
1.0 is not made.

- Signed off: `fgu_lane` SIGNOFF PASS (28 checks) and `fgu` SIGNOFF PASS (29 checks) in
  clean-4, with the four-state simulation, the scan shift through every chain of both
  levels, the targets of both levels and flat timing passing. Revision B0's lane,
  `fgu_lane_b0`: SIGNOFF PASS (29 checks, b0-signoff-11), 0 old cells moved, scan shift and
  targets passing.
- Revision A1's top, `fgu_a1`: SIGNOFF PASS (30 checks, a1-signoff-4 at c69ce77; setup
  +6.2 ps at SS, hold +10.8 ps at FF; 1,189 cells added, 842 removed, 52 resized, 5 moved,
  0.02%; equivalence proved on 4,831 of 4,831 registers and 220 of 220 outputs). Scan shift,
  targets and flat timing (flat-a1-3, +6.2 ps and +10.8 ps) pass. The metal fix that closes it
  took three attempts (a1-fix-2 missed flat timing on a clock-gate enable, a1-fix-3 missed
  sign-off on one scan input's slew by 0.3 ps). These runs were made one by one on the main
  build, so A1 counts as signed off only once a whole `make signoff` repeats them.
- Open: B0's top, `fgu_b0`, gives SIGNOFF OPEN (b0-top-signoff-3): 28 checks pass, and its
  frozen check and the moved-instance goal that comes from it stay in `signoff/pending` with
  a `tool:` reason. B0's top database is A1's byte for byte (B0 changes only the lanes), and
  `signoff` refuses a frozen start equal to the final layout; it refused again under signoff
  1.6d. The project's own count (`eco/scripts/moved_instances.py`) stands in: 0 of 29,527
  instances moved against A1. Scan shift, targets and flat timing (flat-b0-2, +6.2 ps and
  +10.8 ps) pass. So B0's top is not signed off, and these two rows are all that
  `signoff/pending` holds.
- Open: `make signoff` has not yet run end to end with the revisions. clean-6, from a clean
  clone of 6fc78de, ran the base (`fgu_lane` and `fgu` SIGNOFF PASS again, flat timing
  passing) and was stopped at ECO one, because the fix stage's new defaults (c69ce77) change
  every revision step's key. It went on with `RESUME=1`, which skips the base, and its
  revisions' part was still running at the landing, so it ends with the session
  (`runs/clean_signoff.rst`).
- Release bars: release-1 (`signoff run --release` on every configuration at 11dc4bc,
  `runs/release.rst`) gave SIGNOFF PASS for `fgu_lane` (29 checks), `fgu` (30) and
  `fgu_lane_b0` (30), and SIGNOFF FAIL for `fgu_b0` on the two tool rows alone, since
  `--release` allows nothing open. release-2 ran `--release` on the new A1 and B0 tops at
  1f27aa0: SIGNOFF PASS for `fgu_a1` (31 checks), and SIGNOFF FAIL for `fgu_b0` on the two
  tool rows alone (29 checks passed).
- Aims missed: the top's detailed routing took 1 h 32 min on twelve threads in clean-4 (aim:
  about an hour on eight); the A0 top's hold room is +2.1 ps at FF (aim: 5 ps).

![Routed top of clean-4](doc/pictures/fgu_routed.png)
![Routed A1 top of a1-fix-4](doc/pictures/fgu_a1_routed.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload` in clean-4 |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload` in clean-4 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 of 30, 17 of 20; top 30 of 30, 17 of 20 | clean-4 |
| Coverage, lines and branches | 90% | 100%, 100% | clean-4 |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +76.8 ps, +16.3 ps | clean-4 |
| Setup and hold, SS and FF, both modes, top | no negative slack | +14.4 ps, +2.1 ps | clean-4 |
| Static IR drop, lane and top | 1% and 2% shares of 3% | lane 0.66%, top 1.31% | clean-4 |
| Clock slew at register pins, TT | at most 60 ps | lane 27.1 ps, top 49.1 ps | clean-4 |
| Port register skew, `clk` | at most 58.8 ps from the mean | lane 12.3 ps, top 51.3 ps | clean-4 |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | the same | clean-4 |
| Power, workload, TT | | lane 36.6 mW, top 169.9 mW with the lanes | clean-4 |
| Cells placed | about 97,000 estimated, with 18 macros | 4 x 18,664 + 24,882 = 99,538 | clean-4 |
| Flat timing, both levels, SS and FF | no negative slack | setup +7.2 ps at SS, hold +2.1 ps at FF, both modes | clean-4 |
| Whole sign-off, each level | SIGNOFF PASS | lane and top SIGNOFF PASS | clean-4 |
| Revision B0, lane | SIGNOFF PASS, at most 2% of instances moved | SIGNOFF PASS, setup +5.7 ps, hold +13.6 ps, 0 moved | b0-route-10, b0-signoff-11 |
| Revision A1, top | SIGNOFF PASS, at most 2% of instances moved | SIGNOFF PASS, setup +6.2 ps, hold +10.8 ps, 5 moved (0.02%) | a1-fix-4, a1-signoff-4 |
| Flat timing, A1 and B0 | no negative slack | setup +6.2 ps at SS, hold +10.8 ps at FF, both revisions | flat-a1-3, flat-b0-2 |
| Revision B0, top | SIGNOFF PASS, at most 2% of instances moved | SIGNOFF OPEN: 28 checks pass, frozen and its goal open (tool); setup +6.2 ps, hold +10.8 ps; 0 moved by the project's count | b0-top-3, b0-top-signoff-3 |
| Top detailed routing | about an hour on eight threads (aim) | 1 h 32 min on twelve threads, missed | clean-4 |
| Whole `make signoff` of the base | about four hours (aim) | 2 h 41 min | clean-4 |

All figures are at the commit of the run (4282120 for clean-4, 5dded08 for the B0 lane,
c69ce77 for A1 and the B0 top).
Figures that rest on the banks' typical-only Liberty are estimates. Every run is listed in
`runs/table.rst`, with a record of each that decided something.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Building

The test command, which CI runs (10 min 44 s on a clean clone of 5e46d95, beside a routing run):

    make ci

It runs the bench, coverage and mutants through `signoff`, the four-state simulation, the lane
through placement with its floorplan check, `signoff run --early` on the placed lane and on the
top's synthesized netlist, and the scan shift of the placed lane.

The whole build, which is the project's sign-off:

    make signoff SIGNOFF_FLAGS=--record

It places the lane, places the top on the placed lane's abstract while the lane routes,
builds the top's clock tree on the routed lane's views, routes the top and closes it by its
ECO stage, runs `signoff` on each level, and then the four-state simulation, the scan shift
through every chain of both final netlists, the targets of both levels and flat timing. After
the base it runs the revisions: ECO two and the lane's ECO stage on the routed lane (B0),
beside the top's routing at a lower priority; ECO one, the top's ECO stage, the metal fix with
every net routed again and the ECO stage once more on the routed top (A1), beside the base
top's checks; then A1's checks beside the B0 top; and each revision's sign-off run, four-state
simulation, scan shift, targets and flat timing. `REVISIONS=0` leaves the revisions out. Each
step's start and end go to `build/signoff/times.txt`, and it fails at the end if any step
failed. In clean-4 the base took 2 h 41 min, the top's detailed routing 1 h 32 min on twelve
threads, and each of ECO one's two routings takes about an hour on twelve threads, so the
whole run takes five to six hours.

A stopped run goes on with

    make signoff SIGNOFF_FLAGS=--record RESUME=1

which skips each step that passed before on the same sources. A step's key is a hash of the
tracked files that it can read (the base's steps leave out `eco/` and the revisions'
configurations, and no step reads the documents) and of its command line, so a change of
content, not of date, runs a step again. The thread counts are part of each command, and
they are fixed, because the detailed router's result depends on them. Two weaknesses are known.
The base's checks are meant to read `signoff/pending` as well, but the key leaves it out,
because git's exclusion of that path wins over naming it again, so a change of the pending list
alone does not run the base's sign-off again (the list holds no row of the base today).
`flow/signoff.sh` is itself part of every key, so any change to it runs every step again.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make mutants` | the bench, or the bench with coverage and mutants, through `signoff` |
| `make signoff-lane`, `make signoff-top` | one level to GDS and its whole `signoff` run |
| `make flow-lane-place`, `make flow-top-place` | a level through placement (any ORFS target works after `flow-lane-` or `flow-top-`) |
| `make flow-lane-views` | the lane's abstract, Liberty views and clock insertion for the top |
| `make flow-top-eco`, `make flow-lane-eco` | the metal-neutral ECO stage (threshold voltage only) on the routed top, or on a routed lane variant, then its final report and GDS |
| `make fourstate`, `make scan-lane`, `make scan-top` | the four-state simulation and the scan shift through every chain |
| `make targets-lane`, `make targets-top`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |
| `make eco-one-src`, `make eco-two-src`, `make eco-b0-src` | a copy of the sources with a revision's patches applied |
| `make vectors`, `make model-check`, `make eco-two-model-check` | the model's vectors and its self-check, for the base and for B0 |
| `make eco-two-layout`, `make eco-one-layout`, `make eco-b0-layout` | ECO two on the routed A0 lane; ECO one on the routed A0 top (`make eco-one-route`), its ECO stage (`make eco-one-stage`) and its metal fix (`make eco-one-fix`: hold cell and buffers, every net routed again, the ECO stage again); and the B0 top on the B0 lane's views (`runs/eco_layout.rst`) |
| `make eco-fourstate-a1`, `make eco-fourstate-b0`, `make eco-scan-lane-b0`, `make eco-scan-a1`, `make eco-scan-b0` | the four-state simulation of each revision's RTL, and the scan shift of its final database |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at three corners and stand-alone SDCs of each level, for A0 and B0; `HANDOFF_REVISIONS=A0` names one (`doc/integration.rst`) |

| Folder | Holds |
|---|---|
| `rtl/`, `sim/`, `tb/`, `model/`, `tests/` | the RTL, the bank's model, the bench, the reference model and the project's own checks |
| `constraints/`, `flow/` | SDC by level and mode, ORFS configurations and hooks |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and the open items |
| `eco/` | the revisions' patches, vectors and ECO scripts |
| `doc/` | the plan, interface, revisions, design review and integration guide |
| `runs/` | the run table and the records of runs that decided something |

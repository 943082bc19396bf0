# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

## Status

The RTL of 704d867 repairs four faults of the top, in the base and in ECO one's patch, so in
every revision: ties among saturated heads now alternate, a head held at the pick keeps its
write slot from fills of later loads, a thread takes nothing new while its divide or square
root is in flight, and the error counters ignore the status of an operation that `rst_n`
discarded (`runs/rtl_repair.rst`). Every layout made before it (clean-4's base, A1's
a1-signoff-4, B0's b0-top-signoff-3, release-1 and release-2) is of the earlier RTL and no
longer signs off the design. Those runs stay in `runs/` as records. Release 1.0 is not made.

- RTL checks at 704d867 (CI): the bench passes 16 of 16 items in A0, A1 and B0, with 1000
  issues per 1000 cycles and 13 cycles to completion. Mutants 30 of 30 caught, 17 of 20 in
  control, and coverage 100% of lines and branches. Each of the four new tests failed on the
  RTL before 704d867. The four-state simulation passes for A0, A1 and B0.
- clean-7 is `make signoff SIGNOFF_FLAGS=--record` from a clean clone
  (`runs/clean_signoff.rst`). Its first part, at 704d867, gave `fgu_lane` SIGNOFF PASS (28
  checks, figures equal to clean-4's) and `fgu` SIGNOFF FAIL. The die had grown past its limit
  (44,732 against 44,478 um2), because the outline script sized the west band from the larger
  top. Ten clock pins read 62.2 ps of slew at TT (limit 60), one port register sat 59.2 ps from
  the mean (limit 58.8), and flat timing missed setup by 8.2 ps on an input-port path.
  e7f46bf holds the west band at its frozen 31 um and gives the top's ECO stage 20 ps of setup
  margin. The second part, at e7f46bf, started at 20:37 UTC in the same build.
- The second part gave `fgu_lane` SIGNOFF PASS again (28 checks), the die back at 170.532 by
  260.82 um, and B0's lane SIGNOFF PASS (29 checks, setup +20.8 ps, hold +13.6 ps, 0 cells
  moved). Its top failed sign-off on port skew alone among the checks that had ended when
  this page was written: six staging-queue tag registers 59.96 ps from the mean (limit 58.82), with setup
  +20.4 ps at SS, hold +10.0 ps at FF and the clock slew passing. Its mutants, DRC and flat
  timing had not ended, so the repaired design is not signed off at any top level.
- Revisions: ECO one and ECO two run after the base in the same `make signoff`.
  A1's and B0's tops are not yet laid out on the repaired RTL, so neither is signed off.
- `signoff/pending` still holds `fgu_b0`'s frozen check and its moved-instance goal with a
  `tool:` reason, from b0-top-signoff-3 on the earlier RTL. `signoff` 1.6d refused a frozen
  start equal to the final layout there, and B0's top database is A1's byte for byte. These
  rows are not yet tried on the new layout.
- Aims: the top's detailed routing took 58 min 47 s on twelve threads in clean-7's first part
  (aim: about an hour on eight threads). The top's hold room was +8.2 ps there and +10.0 ps in
  the second part (aim: 5 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, CI on 704d867 |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, CI on 704d867 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 17 of 20 | CI on 704d867 |
| Coverage, lines and branches | 90% | 100%, 100% | CI on 704d867 |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +76.8 ps, +16.3 ps | clean-7 |
| Setup and hold, SS and FF, both modes, top | no negative slack | +20.4 ps, +10.0 ps | clean-7, second part |
| Static IR drop, lane and top | 1% and 2% shares of 3% | top 1.31% | clean-7, first part |
| Clock slew at register pins, TT | at most 60 ps | top 62.2 ps, missed, then passing | clean-7, both parts |
| Port register skew, `clk` | at most 58.8 ps from the mean | top 59.2 ps, then 60.0 ps, missed | clean-7, both parts |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | top 171.504 by 260.82 um in the first part, 170.532 by 260.82 um in the second | clean-7 |
| Power, workload, TT | | lane 36.5 mW, top 169.8 mW with the lanes | clean-7, first part |
| Flat timing, both levels, SS and FF | no negative slack | setup -8.2 ps at SS, missed | clean-7, first part |
| Whole sign-off, each level | SIGNOFF PASS | lane SIGNOFF PASS, top SIGNOFF FAIL | clean-7, first part |
| Revision B0, lane | SIGNOFF PASS, at most 2% of instances moved | SIGNOFF PASS, setup +20.8 ps, hold +13.6 ps, 0 moved | clean-7, second part |
| Revisions A1 and B0, top | SIGNOFF PASS, at most 2% of instances moved | not laid out on 704d867 | |
| Top detailed routing | about an hour on eight threads (aim) | 58 min 47 s on twelve threads | clean-7, first part |

All figures are at the commit of the run (704d867 for clean-7's first part, e7f46bf for its
second part). Figures that rest
on the banks' typical-only Liberty are estimates. Every run is listed in `runs/table.rst`, with
a record of each that decided something.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Building

The test command, which CI runs (12 min 33 s on a clean clone of 704d867, beside a routing run):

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

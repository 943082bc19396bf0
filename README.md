# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

## Status

The RTL of 704d867 repairs four faults of the top, and 605d137 a fifth, in the base and in ECO
one's patch, so in every revision: ties among saturated heads alternate, parked heads are
released round-robin from a pointer of their own, a head held at the pick keeps its write slot
from fills of later loads, a thread takes nothing new while its divide or square root is in
flight, and the error counters ignore the status of an operation that `rst_n` discarded
(`runs/rtl_repair.rst`). Every layout made before 704d867 (clean-4's base, A1's a1-signoff-4,
B0's b0-top-signoff-3, release-1 and release-2) is of the earlier RTL and no longer signs off
the design. Those runs stay in `runs/` as records. Release 1.0 is not made.

What is closed:

- RTL checks at 080deef and 669c0d4 (CI): the bench passes 16 of 16 items in A0, A1 and B0, with 1000
  issues per 1000 cycles and 13 cycles to completion. Mutants 30 of 30 caught, 17 of 20 in
  control, and coverage 100% of lines and branches. Each of the five directed tests
  (`tie_order`, `release_order`, `pick_hazard`, `divide_order`, `reset_status`) failed on the
  RTL before its repair. The four-state simulation passes for A0, A1 and B0.
- The lane, `fgu_lane`: SIGNOFF PASS in clean-8 at 080deef (28 checks, setup +76.8 ps, hold
  +16.3 ps), with its scan shift and targets.
- B0's lane, `fgu_lane` with ECO two: SIGNOFF PASS in clean-8 (29 checks, setup +20.8 ps, hold
  +13.6 ps, 0 cells moved).

What is open:

- The top, `fgu`, is not signed off on the repaired RTL. clean-8 (`runs/clean_signoff.rst`)
  mended clean-7's port skew miss with the staging-queue tag gates at ICGx2 (080deef: 39.8 ps,
  limit 58.8). Its top then failed sign-off on one data pin 7.1 ps over its slew limit, whose
  driver had no faster flavour. The metal fix of 669c0d4 (`make flow-top-fix`) mended that pin,
  but its routing of every net put one store-buffer clock leaf on thinner metal, and sign-off
  failed on twelve clock pins at 69.3 ps of slew at TT (limit 60), with setup +23.1 ps at SS,
  hold +8.1 ps at FF and every other check passing. The next step is a smaller leaf or a clock
  layer range from M5 for the store buffer's gates, judged at global route.
- A1's and B0's tops are not laid out on the repaired RTL. ECO one's routing in clean-8 was
  stopped for memory beside the base's fix routing, and 669c0d4 now runs it after the fix.
- The integration guide's `clk` to `aclk` figures come from clean-8's failing top, so they are
  not yet from a handed-off layout.
- `signoff/pending` still holds `fgu_b0`'s frozen check and its moved-instance goal with a
  `tool:` reason, from b0-top-signoff-3 on the earlier RTL. `signoff` 1.6d refused a frozen
  start equal to the final layout there, and B0's top database is A1's byte for byte. These
  rows are not yet tried on a new layout.
- Aims: the top's detailed routing took 1 h 2 min on twelve threads in clean-8 (aim: about an
  hour on eight threads). The top's hold room was +8.1 ps (aim: 5 ps).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, CI on 080deef |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, CI on 080deef |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 17 of 20 | CI on 080deef |
| Coverage, lines and branches | 90% | 100%, 100% | CI on 080deef |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +76.8 ps, +16.3 ps | clean-8 |
| Setup and hold, SS and FF, both modes, top | no negative slack | +23.1 ps, +8.1 ps | clean-8, fixed top |
| Static IR drop, lane and top | 1% and 2% shares of 3% | lane 0.66%, top 1.47% | clean-8 |
| Clock slew at register pins, TT | at most 60 ps | lane 27.1 ps, top 53.2 ps, then 69.3 ps after the fix, missed | clean-8 |
| Port register skew, `clk` | at most 58.8 ps from the mean | lane 12.3 ps, top 39.8 ps, then 43.1 ps | clean-8 |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | as specified | clean-8 |
| Power, workload, TT | | lane 36.5 mW, top 169.9 mW with the lanes | clean-8 |
| Flat timing, both levels, SS and FF | no negative slack | setup +8.8 ps, hold +8.6 ps, before the fix | clean-8 |
| Whole sign-off, each level | SIGNOFF PASS | lane SIGNOFF PASS, top SIGNOFF FAIL | clean-8 |
| Revision B0, lane | SIGNOFF PASS, at most 2% of instances moved | SIGNOFF PASS, setup +20.8 ps, hold +13.6 ps, 0 moved | clean-8 |
| Revisions A1 and B0, top | SIGNOFF PASS, at most 2% of instances moved | not laid out on the repaired RTL | |
| Top detailed routing | about an hour on eight threads (aim) | 1 h 2 min on twelve threads | clean-8 |

clean-8 started at ae6568c and was carried on by hand at 080deef (the layout of both levels)
and 669c0d4 (the top's metal fix and its sign-off), as its record gives. All figures are from
those commits. Figures that rest on the banks' typical-only Liberty are estimates. Every run is
listed in `runs/table.rst`, with a record of each that decided something.

## What you need

- `signoff`, the project's sign-off command, on the PATH. Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog, and Python 3.11 or newer.

## Building

The test command, which CI runs (15 min 25 s on a clean clone of 669c0d4, beside the top's sign-off):

    make ci

It runs the bench, coverage and mutants through `signoff`, the four-state simulation, the lane
through placement with its floorplan check, `signoff run --early` on the placed lane and on the
top's synthesized netlist, and the scan shift of the placed lane.

The whole build, which is the project's sign-off:

    make signoff SIGNOFF_FLAGS=--record

It places the lane, places the top on the placed lane's abstract while the lane routes, builds
the top's clock tree on the routed lane's views, routes the top and closes it by its ECO stage
and a metal fix (`make flow-top-fix`: buffers where no flavour reaches, every net routed again,
the ECO stage again), runs `signoff` on each level, and then the four-state simulation, the scan
shift through every chain of both final netlists, the targets of both levels and flat timing.
After the base it runs the revisions: ECO two and the lane's ECO stage on the routed lane (B0),
beside the top's routing at a lower priority; ECO one, the top's ECO stage, the metal fix with
every net routed again and the ECO stage once more on the routed top (A1), after the base's
metal fix and beside the base top's checks; then A1's checks beside the B0 top; and each
revision's sign-off run, four-state simulation, scan shift, targets and flat timing.
`REVISIONS=0` leaves the revisions out. Each step's start and end go to
`build/signoff/times.txt`, and it fails at the end if any step failed. In clean-8 the base took
about 2 h 20 min to the ECO stage, the top's detailed routing 1 h 2 min on twelve threads, and
the metal fix's routing, like each of ECO one's two, takes about an hour and a quarter, so the
whole run takes six to seven hours.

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
| `make flow-top-fix` | the base top's metal fix after its ECO stage: a buffer after each driver that no flavour brings within its slew limit or setup margin, every net routed again, the ECO stage again, as the variant `final` that sign-off reads |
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

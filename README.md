# Presanella-FGU

Presanella-FGU is the interleaved multithreaded floating-point and graphics unit of one core of a
64-core server processor, on ASAP7 at 850 MHz. It takes one decoded 128-bit vector operation a
cycle from eight threads, reads its sources from four lanes of SEC-DED protected register banks,
computes FP32 fused multiply-add, packed pixel operations, a byte shuffle, divide and square root,
and completes in order within 14 cycles when it meets no bank conflict. The design has two
levels: the lane partition `fgu_lane`, hardened once and placed four times, and the top `fgu`,
with 18 SRAM macros in all.

## Status

The RTL of b08352c holds six repairs of the top, in the base and in ECO one's patch: ties among
saturated heads alternate, parked heads are released round-robin from a pointer of their own,
and a release at the edge that picks the previously released head starts past that head's
thread; a head held at the pick keeps its write slot from fills of later loads, a thread takes
nothing new while its divide or square root is in flight, and the error counters ignore the
status of an operation that `rst_n` discarded (`runs/rtl_repair.rst`). Release 1.0 is not made.

What is closed:

- RTL checks (bench on b08352c with the tests of 5ddb307; CI last passed on 01b210a): the bench
  passes 16 of 16 items in A0, A1 and B0, with 1000 issues per 1000 cycles and 13 cycles to
  completion. Each of the six directed tests (`tie_order`, `release_order`, `release_restart`,
  `pick_hazard`, `divide_order`, `reset_status`) failed on the RTL before its repair.
- A0, both levels, in clean-9 and again in clean-10 with the same figures
  (`runs/clean_signoff.rst`, figures of a143482 and 784348f): the lane
  `fgu_lane` SIGNOFF PASS (setup +76.8 ps, hold +16.3 ps) and the top `fgu` SIGNOFF PASS
  (34 checks, setup +22.0 ps, hold +8.8 ps), with scan shift, targets, flat timing (setup
  +13.8 ps, hold +8.8 ps) and the A0 hand-off views.
- B0's lane, `fgu_lane` with ECO two: SIGNOFF PASS in clean-9 and clean-10 (setup +20.8 ps,
  hold +13.6 ps, 0 cells moved).
- A1's top, in clean-10 at bc2f606: SIGNOFF PASS (34 checks, setup +20.4 ps, hold +7.2 ps,
  clock slew 56.1 ps, 0.07% of instances moved), with scan shift, targets and flat timing
  (setup +12.6 ps, hold +7.4 ps).
- B0's top and its hand-off views, in clean-10 at bc2f606: every check passes but the two rows
  of `signoff/pending` below, with the same slacks as A1's top; scan shift, targets and flat
  timing pass.

What is open:

- B0's top gives SIGNOFF OPEN, not PASS: `signoff/pending` holds its frozen check and
  moved-instance goal with a `tool:` reason. clean-10's B0 sign-off tried them again on the
  repaired RTL, and frozen refused the start again ("frozen.start is the final layout itself");
  `eco/scripts/moved_instances.py` counts 0 of 30,090 instances moved from A1's top.
- Aims: the top's routing step took 1 h 27 min on twelve threads in clean-10 (aim: about an
  hour on eight threads).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Issue rate, conflict-free | 1000 per 1000 cycles | 1000 | bench `test=workload`, clean-9 |
| Issue to completion, no bank conflict | at most 14 cycles | 13 | bench `test=workload`, clean-9 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass | clean-9 top sign-off |
| Setup and hold, SS and FF, both modes, lane | no negative slack | +76.8 ps, +16.3 ps | clean-9 |
| Setup and hold, SS and FF, both modes, top | no negative slack | +22.0 ps, +8.8 ps | clean-9 |
| Static IR drop, lane and top | 1% and 2% shares of 3% | lane 0.66%, top 1.31% | clean-9 |
| Clock slew at register pins, TT | at most 60 ps | lane 27.1 ps, top 53.5 ps | clean-9 |
| Port register skew, `clk` | at most 58.8 ps from the mean | lane 12.3 ps, top 40.5 ps | clean-9 |
| Outline | lane 117.428 by 58.56 um, top 170.532 by 260.82 um | as specified | clean-9 |
| Power, workload, TT | | lane 36.5 mW, top 169.8 mW with the lanes | clean-9 |
| Flat timing, both levels, SS and FF | no negative slack | setup +13.8 ps, hold +8.8 ps | clean-9 |
| Whole sign-off, each level, A0 | SIGNOFF PASS | lane and top SIGNOFF PASS | clean-9 |
| Revision B0, lane | SIGNOFF PASS, at most 2% of instances moved | SIGNOFF PASS, 0 moved | clean-9 |
| Revisions A1 and B0, top | SIGNOFF PASS, at most 2% of instances moved | A1 SIGNOFF PASS (setup +20.4 ps, hold +7.2 ps, 0.07% moved); B0 open on two `tool:` rows, 0 moved | clean-10, bc2f606 |
| Top routing | about an hour on eight threads (aim) | 1 h 27 min on twelve threads | clean-10 |

clean-9 started at ba3f449 and was carried on by hand at 0528e5a and a143482, as its record
gives. Its layout figures are those of a143482. clean-10 ran from 784348f and repeated them, and
its A1 and B0 tops, and the `fgu_a1` and `fgu_b0` rows of `runs/signoff.csv`, are of bc2f606. Figures that rest on the banks' typical-only
Liberty are estimates. Every run is listed in `runs/table.rst`.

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

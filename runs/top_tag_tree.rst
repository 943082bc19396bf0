The tag gates' clock subtrees
=============================

The top's detailed routing still spends most of its passes in one corner of the west band
(x 10 to 20 um, y 180 to 220 um), where the staging queue keeps its 64 tag entries. This
record traces what fills that corner after the tree on the placement of the clean run
(``make signoff`` on 24395af, top-cts of that run), and two trials made from that placement in
a separate work folder. No trial is in the flow.

Cause
-----

Cell area in the 10 um by 25 um window at x 10 to 20 um, y 185 to 210 um, from the placed and
the clock-tree databases of the clean run (own scripts, not committed):

.. list-table::
   :header-rows: 1

   * - Cells in the window
     - Placed
     - After the tree
   * - tag registers and queue logic
     - 459, 113.4 um2
     - 522, 129.9 um2
   * - clock buffers of the tag gates (BUFx24)
     - none
     - 154, 67.4 um2
   * - other clock cells, hold cells and repair buffers
     - 22, 5.6 um2
     - 128, 21.6 um2
   * - total, share of the window
     - 119.1 um2, 48%
     - 218.8 um2, 88%

Each of the 64 tag entries has its own clock gate with 20 registers. An entry's registers lie
along the whole tag array (11 um by 29 um), because placement keeps each bit of all entries
together for the read multiplexer. The tree builder stops an H-tree at 15 sinks a leaf, so
each gate got a root buffer and two branch buffers, all BUFx24, 192 in all (245 with
balancing and dummy loads). Every subtree covers the same region, so all the roots and all
the branch buffers are placed at the same two or three spots. Hold cells are not the cause
on this placement: the scan order by clock leaf left 61 in the window.

The router spends its passes there. After the second pass of the clean run's detailed
routing, 404 of the 1,310 violations lay in x 10 to 20 um, y 180 to 210 um (own count of
``5_route_drc.rpt-1.rpt``), and during the third pass the machine's load average fell to about 5
with twelve routing threads, as the last tiles were routed again.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Highest 5 um bin after the tree
     - Bins over 80%
     - Setup, hold after the tree (ps)
     - Global route
   * - clean run (PLACE_DENSITY 0.45)
     - 97.7%
     - 9
     - -3.98, +8.23
     - no overflow, setup -0.41, hold +15.00, 370,829 um
   * - top-dens-1: PLACE_DENSITY 0.38
     - 99.2%
     - 3
     - +0.38, -3.35
     - no overflow, setup +0.15, hold +14.84, 393,872 um
   * - top-tagtree-1: each tag subtree cut to its root, as BUFx8
     - 77.1%
     - 0
     - +2.10, +0.78
     - no overflow, setup +1.08, hold +15.00, 361,966 um
   * - top-tagtree-2: each tag subtree cut to its root, kept at BUFx24
     - 96.8%
     - 2
     - +2.10, +1.60
     - no overflow, setup +0.06, hold +15.01, 362,319 um
   * - top-tagspread-1: the 192 subtree buffers spread over the tag array
     - 76.6% (east band), 74.7% in the corner
     - 0
     - -1.72, +11.26
     - no overflow, setup +0.51, hold +15.01, 363,963 um

A lower placement density spread the band (placed bins at most 48.5% against 57.1%) but did not
move the subtrees, which still met at one spot, and it added 6% of wire. It is not kept.

Cutting each tag subtree to its first buffer, after the tree and before balancing (181
buffers and dummy loads removed), took the window to 157.5 um2 (63%) with BUFx8 roots and
removed every bin over 80%. M2 and M3 use fell from 31.5% and 43.9% to 30.4% and 41.6%. It
does not stand, for two reasons:

- The tag registers' clock pins reached 103.4 ps of slew at SS on the global-route estimate,
  against 40.2 ps on the clean run. With the roots kept at BUFx24 (top-tagtree-2) it was
  103.2 ps, so the wire of one net across the 29 um of an entry, not the driver, sets it.
  The limit is 60 ps at TT.
- The 64 roots still meet at one spot. At BUFx24 they filled two bins to 94% and 97%.

So each entry keeps its two branch buffers, and what has to change is where they stand.
The tree builder places a buffer at the centroid of its sinks, which is the same for every
entry.

top-tagspread-1 kept every buffer and moved them apart right after the tree, before
balancing: the 64 roots on a grid over the whole tag array (27.1 um by 56.7 um), the 64
branch buffers of the lower halves on a grid over the lower half and those of the upper
halves over the upper half, then legalized. The window then held 31 tag buffers against 154,
and 163.7 um2 (65%) against 218.8 um2. No bin was over 80%, and the tag registers' clock pins
reached 46.3 ps of slew at SS on the global-route estimate, against 40.2 ps on the clean run.
Port registers moved by the skew step fell to four, the farthest at +57.7 ps against +65.7 ps.
The hold cells that repair added in the window (53) are about as many as before.

This is the candidate for the next clean run. The step is
``flow/scripts/spread_gate_buffers.tcl``, which ``post_cts.tcl`` runs when
``FGU_SPREAD_GATES`` names the gates. The flow leaves it unset, so a build of this commit is
the flow that clean-1 ran until a run on the change is judged, by the first detailed pass and
the sign-off's clock checks. To repeat the trial from clean-1's placement (copied into the
variant's results folder)::

    make flow-top-do-cts FLOW_VARIANT=tagspread \
      FGU_SPREAD_GATES='u_staging_queue/g_tags*u_gate.u_cell'

Run so from this commit's scripts, the tree step wrote the same database as the trial
(``4_1_cts.odb``, sha1 50b3a5a704cd...).

The first detailed pass of top-tagspread-1 (``do-5_2_route`` on the trial's global route,
eight threads, run top-tagspread-drt-1) took 58 min 29 s and ended with 10,913 violations,
against 44 min 37 s and 10,255 on twelve threads for clean-1. The machine carried 17 to 19
threads of load through that pass (the clean run's lane routing and an ECO trial beside
it), so its time is no measure of the change. The counts after the first pass are alike;
clean-1's time went into the later passes, which the trial did not reach: it was stopped
after the first pass to leave memory for the next clean run's top routing, which takes
the change (``FGU_SPREAD_GATES`` set in ``flow/fgu/config.mk``, commit 2b9f194).

Sign-off's clock checks were not run on the trials.

Clean sign-off runs
===================

Clean sign-off run clean-10
---------------------------

clean-10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 784348f with an empty
``build/`` on a newly laid machine, started at 23:46 UTC on 2026-12-25, and carried on by hand
with the commands of ``flow/signoff.sh`` at bc2f606 from ECO one's routing. The RTL is that of
b08352c in every step. Its base repeats clean-9's figures exactly: the lane, B0's lane and the
A0 top gave the same slacks, cells, power and drop, the top's first detailed pass the same
12,224 violations, and ``runs/scripts/clock_pairs.tcl`` the same ``clk`` and ``aclk`` slacks.
The A0 hand-off views were written from it (``make handoff HANDOFF_REVISIONS=A0``).

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - lane-place, lane-route, top-place
     - 23:46
     - 3 min 34 s, 23 min 33 s, 7 min 1 s
     - pass
   * - lane-signoff, scan-lane, targets-lane
     - 00:15
     - 10 min 25 s, 7 s, 2 s
     - SIGNOFF PASS (setup +76.8 ps, hold +16.3 ps); pass; pass
   * - eco-two-layout, eco-two-views, lane-b0-signoff, scan-lane-b0
     - 00:25
     - 51 min 48 s, 1 min 36 s, 16 min 56 s, 9 s
     - pass; pass; SIGNOFF PASS (setup +20.8 ps, hold +13.6 ps, 0 cells moved); pass
   * - top-cts, top-route, top-fill, top-eco, top-fix
     - 00:15
     - 6 min 30 s, 1 h 27 min 31 s, 14 s, 5 min 59 s, 7 min 27 s
     - 12,224, 1,498, 1,127 and then 0 violations; nothing to fix, routed database kept
   * - top-signoff, scan-top, targets-top, flat-timing
     - 02:03
     - 26 min 22 s, 47 s, 2 s, 9 min 50 s
     - SIGNOFF PASS, 34 checks (setup +22.0 ps, hold +8.8 ps); pass; pass; pass
   * - eco-one-route, eco-one-stage, eco-one-fix at 784348f
     - 02:03
     - 1 h 39 min 26 s, 7 min 44 s, 7 min 29 s
     - 1,360 cells added, 1,057 removed, 17 moved; 13,057 violations after the first
       detailed pass, then 0; nothing to fix, routed database kept
   * - a1-signoff, eco-b0-layout, b0-signoff at 784348f
     - 03:57
     - 19 min 27 s, 5 min 52 s, 20 min 57 s
     - SIGNOFF FAIL, both on ``port_buffers``; 0 of 30,090 instances moved from A1 to B0
   * - eco-one-route, eco-one-stage, eco-one-fix at bc2f606
     - 04:25
     - 1 h 37 min 44 s, 8 min 29 s, 8 min 26 s
     - 0 violations after the last pass; nothing to fix, routed database kept
   * - a1-signoff, scan-a1, targets-a1 at bc2f606
     - 06:20
     - 26 min 43 s, 1 min 35 s, 4 s
     - SIGNOFF PASS, 34 checks (setup +20.4 ps, hold +7.2 ps); pass; pass
   * - eco-b0-layout, b0-signoff, B0 hand-off at bc2f606
     - 06:20
     - 6 min 4 s, 29 min 17 s, 8 min 56 s
     - 0 of 30,090 instances moved; SIGNOFF OPEN: every check passes but the two ``tool:``
       rows of ``signoff/pending``; views written

A1's and B0's tops of 784348f failed sign-off on one item alone: ``port_buffers`` found
``issue_valid``, ``issue_thread[0]`` and ``issue_thread[1]`` meeting logic with no buffer
between. ECO one's patch names those ports' nets by the ports' names, and ``eco_apply.tcl``
connected two new gates (``eco_a1_cell350`` and ``eco_a1_cell351``) to them ahead of the port
buffers, which the records that name a port took. Every other check passed on A1: setup
+14.1 ps at SS, hold +9.2 ps at FF, clock slew 52.5 ps at TT, drop 1.31%, 25,792 placed cells,
169.9 mW, 0.07% of instances moved. B0 had the same slacks, 170.5 mW, and its two ``tool:``
rows (frozen, with "frozen.start is the final layout itself" again, and the moved-instance goal
that frozen's figure feeds) open. bc2f606 connects such records behind the port's buffer; its
patched database has only the port buffers on the three nets.

On bc2f606, A1's top gave SIGNOFF PASS with 34 checks: setup +20.4 ps at SS, hold +7.2 ps at
FF, clock slew 56.1 ps at TT (limit 60), drop 1.31%, 25,794 placed cells, 170.0 mW, and 18
instances moved (0.07% against 2%). B0's top, A1's database with B0's lanes, gave the same
slacks, 170.5 mW and drop 1.32%, and SIGNOFF OPEN: frozen refused the start again ("frozen.start
is the final layout itself", signoff 1.6d), so the moved-instance goal has no figure, and both
stay in ``signoff/pending``; ``eco/scripts/moved_instances.py`` counts 0 moved. Every other
check passed. ``runs/scripts/clock_pairs.tcl`` on B0's sign-off gives setup +288.3 ps and hold
+32.0 ps from ``clk`` to ``aclk``, and +261.6 ps and +19.5 ps from ``aclk`` to ``clk``.
After them, on bc2f606: flat-timing-a1 (06:48, 11 min 37 s) passed with setup +12.6 ps at SS and
hold +7.4 ps at FF; scan-b0, targets-b0 and flat-timing-b0 (06:55, 12 min 33 s in all) passed,
B0's flat timing with setup +10.3 ps at SS and hold +8.1 ps at FF.

Clean sign-off run clean-9
--------------------------

clean-9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ba3f449 with an empty
``build/``, started at 05:32 UTC on 2026-12-24, and carried on by hand with the commands of
``flow/signoff.sh`` at 0528e5a (from the top's routing) and a143482 (from the top's metal fix).
The checkout was moved to 5ddb307 before the first sign-off step, so every sign-off run read the
testbench with ``release_restart``. The RTL is that of b08352c in every step. Later commits change
neither the lane's flow nor the top's placement, so the figures below are those of a143482.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - lane-place, lane-route, top-place
     - 05:32
     - 6 min 3 s, 36 min 58 s, 11 min 56 s
     - pass
   * - lane-signoff, scan-lane, targets-lane
     - 06:17
     - 14 min 14 s, 10 s, 2 s
     - SIGNOFF PASS (setup +76.8 ps, hold +16.3 ps, as clean-8); pass; pass
   * - eco-two-layout, eco-two-views, lane-b0-signoff, scan-lane-b0
     - 06:32
     - 56 min 12 s, 1 min 58 s, 18 min 32 s, 8 s
     - pass; SIGNOFF PASS (setup +20.8 ps, hold +13.6 ps, 0 cells moved); pass
   * - top-cts, top-route at ba3f449 (double width on 166 clock nets)
     - 06:18
     - 9 min 28 s, stopped at 08:15
     - global route took 32 min (incremental repair on the wide nets); 23,570 and 8,803
       violations after the first two detailed passes, 6,788 of them on clock nets, most
       rectangle-only and spacing on M4 and M5 in the tag array; stopped
   * - top-route at 0528e5a (double spacing on 40 store-buffer clock nets), top-fill, top-eco
     - 08:15
     - 1 h 42 min 46 s, 17 s, 7 min 1 s
     - no overflow, setup +0.3 ps and hold +15.0 ps at global route; 12,224, 1,498, 1,127 and
       then 0 violations
   * - top-fix at 0528e5a
     - 10:05
     - stopped at 10:30
     - three clock-gate enables at +22.2 to +28.2 ps inside the setup margin started a full
       reroute of a database that missed nothing; stopped
   * - top-fix at a143482, top-signoff, scan-top, targets-top, flat-timing, handoff A0
     - 10:31
     - 7 min 5 s, 15 min 34 s, 1 min 1 s, 5 s, 9 min 16 s, 7 min 54 s
     - nothing to fix, routed database kept; SIGNOFF PASS; pass; pass; pass; views written

ECO one's routing, and so A1's and B0's tops, were not run: the stopped detailed routing and
metal fix above left too little of the session for them.

Top, A0
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-8 (669c0d4, fixed)
     - clean-9
   * - Verdict
     - SIGNOFF FAIL (clock slew)
     - SIGNOFF PASS, 34 checks
   * - Setup at SS, hold at FF
     - +23.1 ps, +8.1 ps
     - +22.0 ps, +8.8 ps
   * - Clock slew at TT
     - 69.3 ps, store buffer
     - 53.5 ps, ``g_thread[5].u_issue_buffer`` (limit 60)
   * - Port register skew, ``clk``
     - 43.1 ps
     - 40.5 ps at FF, 35.5 ps at SS (limit 58.8)
   * - Worst data slew at SS
     - 308.5 ps
     - 292.2 ps (limit 320)
   * - Static IR drop
     - 1.47%
     - 1.31%
   * - Placed cells, power at TT
     - 25,706, 169.9 mW
     - 25,378, 169.8 mW

Flat timing passes with setup +13.8 ps at SS (``store_ready`` into the clock gate of store
buffer entry 6) and hold +8.8 ps at FF. ``runs/scripts/clock_pairs.tcl`` on this sign-off gives
the ``clk`` and ``aclk`` slacks of the integration guide. ``doc/pictures/fgu_routed.png`` shows
this top (``flow/scripts/layout_picture.py``).

Clean sign-off run clean-8
--------------------------

clean-8 is ``make signoff SIGNOFF_FLAGS=--record REVISIONS=0`` from a clean clone of ae6568c with
an empty ``build/`` on a newly laid machine, started at 23:28 UTC on 2026-12-23, and then carried
on by hand with the commands of ``flow/signoff.sh``, as below. The RTL of 605d137 (the release
pointer, :doc:`rtl_repair`) was copied into its working tree before the top's synthesis, and the
flow of 080deef before the top's last clock tree. The checkout was moved to 080deef once those
commits were made, so the lane's and the top's layout are those of 080deef. Only the lane's
synthesis read ae6568c's ``fgu_pick.sv``, which no lane module instantiates.

Steps
^^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - lane-place, lane-route, top-place
     - 23:28
     - 3 min 50 s, 26 min 32 s, 7 min 11 s
     - pass
   * - top-cts (first)
     - 00:00
     - 3 min 35 s
     - FAIL: a trial form of the port-skew step that moved clock gates stopped on a clock
       arrival read before the timing was updated; not kept
   * - top-cts by hand on eight threads, with the port-skew trial (ICGx1), then with 080deef's
       flow (ICGx2); top global route by hand on eight threads
     - 00:11, 00:21, 00:25
     - about 4 min each, 7 min 50 s
     - pass, top-taggate-1 below
   * - lane-signoff, scan-lane, targets-lane at 080deef
     - 00:42
     - 10 min 48 s, 7 s, 2 s
     - SIGNOFF PASS, 28 checks (setup +76.8 ps, hold +16.3 ps, as clean-4); pass; pass
   * - top-route (detailed routing on twelve threads from the global route above), top-fill,
       top-eco
     - 00:42
     - 1 h 2 min, 14 s, 4 min 56 s
     - pass; 11,415, 1,332, 934, 13, 3, 3 and 0 violations after passes 1 to 7
   * - eco-two-layout, eco-two-views, lane-b0-signoff, scan-lane-b0
     - 00:53
     - 51 min 8 s, 1 min 17 s, 30 min 49 s, 8 s
     - pass, SIGNOFF PASS 29 checks (setup +20.8 ps, hold +13.6 ps, 0 moved), pass
   * - top-signoff on the ECO stage's database (``eco``), scan-top, targets-top, flat-timing
     - 01:49
     - 26 min 42 s, 44 s, 3 s, 12 min 20 s
     - SIGNOFF FAIL on electrical alone (below); scan shift and targets pass; flat timing passes
       (setup +8.8 ps at SS, hold +8.6 ps at FF)
   * - eco-one-route (ECO one's routing of the top)
     - 01:49
     - stopped at 03:11
     - see below
   * - top-fix at 669c0d4: the metal fix, every net routed again on twelve threads, the ECO
       stage again
     - 02:18
     - 1 h 49 min with 11 min held
     - pass; 10,525, 1,316, 825, 12, 4, 4 and 0 violations after passes 1 to 7

Tag gates and the port skew
^^^^^^^^^^^^^^^^^^^^^^^^^^^

clean-7's top failed on port skew alone: six staging-queue tag registers 60.0 ps after the
registers' mean clock arrival (limit 58.8). clean-8's first tree showed the cause. The tree
builder sizes each of the 64 tag gates ICGx1 and balances its subtree, and the spread step then
moves the gate's root and branch buffers over the tag array, up to 40 um from the gate. Five
gates read took 52 to 73 ps from their clock pin to their gated clock at SS, and some hang
behind the tree builder's delay buffers. On the placement estimate the tag registers lay from
20.1 ps before to 50.3 ps after the mean.

Two mends were tried on that tree (top-taggate-1, own probe scripts on ``4_cts.odb``, not
committed):

.. list-table::
   :header-rows: 1

   * - Tag gates
     - Mean (ps)
     - Tag registers from the mean (ps)
     - Farthest port register (ps)
   * - ICGx1 (as built)
     - 402.8
     - -20.1 to +50.3
     - +50.3, ``g_tags[63].stored[8]``
   * - ICGx2, R
     - 396.8
     - -26.8 to +26.6
     - +29.8, ``complete_late_thread[2]``
   * - ICGx3, R
     - 395.4
     - -27.2 to +20.5
     - +31.3
   * - ICGx2, L
     - 393.9
     - -32.3 to +16.4
     - +32.7
   * - ICGx3, SL
     - 391.1
     - -35.8 to +7.4
     - -35.8

A form of the port-skew step that moved a late gate's clock pin to a net higher in the tree was
also tried and not kept: the added loads slowed the shared nets, and ``g_tags[63]`` came out
later than before (+57.2 ps against +50.3). 080deef swaps the 64 tag gates to ICGx2 (R) in the
spread step. With it the tree put the farthest port register at +30.0 ps, and global routing had
no overflow, setup +3.4 ps and hold +15.0 ps, with the farthest register behind a gate 40.6 ps
before the mean.

Sign-off of the ECO stage's database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's sign-off at 080deef passed every check but electrical. Port skew read 39.8 ps (limit
58.8) and clock slew 53.2 ps at TT (limit 60), with setup +18.8 ps at SS and hold +7.4 ps at FF,
25,701 placed cells and the die at its frozen 170.532 by 260.82 um. One pin was over its slew
limit at SS in both modes:

.. code-block:: text

   u_store_buffer/place2976/A              0.320000    0.327079   -0.007079 (VIOLATED)

Its driver, ``u_store_buffer/_2190_``, is a NAND2x1 at SL already, with seven loads beside it and
the repair buffer ``place2976`` 75 um away, so the ECO stage had no faster flavour for it
(``ECO: driver u_store_buffer/_2190_ has no faster flavour``). 669c0d4 runs the metal fix that
A1 uses on the base as well (``make flow-top-fix``): it added five BUFx4f (SL), after
``_2190_``, after ``g_entry[0].stored[84]`` and on three clock-gate enables with under 30 ps of
setup and over 60 ps of slew, placed them with every old cell held, routed every signal net
again and ran the ECO stage once more (setup +21.3 ps at SS, hold +8.1 ps at FF on the stage's
extraction).

Memory
^^^^^^

ECO one's routing of the top started beside the top's sign-off at 01:49, as ``flow/signoff.sh``
runs it, and the base's fix routing beside it at about 02:29. Each detailed router grew to about
22 GB, and the machine has 47. The base's fix router was held (``SIGSTOP``) from 02:42 to 02:53,
then ECO one's router from 02:53, and ECO one's router was stopped at 03:11 in its fourth pass,
with 4 GB left. So A1 and B0 have no top on this RTL. 669c0d4 runs ECO one's routing after the
base's fix.

Sign-off of the fixed top
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/fgu.toml --record`` at 669c0d4 on the variant ``final`` (04:08 to 04:23)
passed 28 checks, electrical among them, and failed clocks on clock slew at TT:

.. code-block:: text

   fail slew/func/TT  69.315 ps (at most 60), u_store_buffer/g_entry[0].stored[77]$_DFF_P_/CLK;
        12 of 4965 pins over

Setup was +23.1 ps at SS and hold +8.1 ps at FF, port skew 43.1 ps, static IR drop 1.47%,
25,706 placed cells. The scan shift through every chain and the top's targets passed. So no
top of this RTL is signed off.

The twelve pins are the registers of store-buffer entry 0 on one leaf, driven by
``clkbuf_4_6_0_u_store_buffer/g_entry[0].u_gate.gated_clk``, a BUFx24 that the first ECO
stage had already swapped to SL. The fix's routing of every net gave that leaf almost the same
length as the base's routing but put it on thinner metal (own odb count of the leaf's wire):

.. list-table::
   :header-rows: 1

   * - Database
     - M2
     - M3
     - M4
     - M5
     - Total
   * - ECO stage (``eco``), clock slew 53.2 ps
     - 0.2 um
     - 14.2 um
     - 25.9 um
     - 39.1 um
     - 79.5 um
   * - after the fix (``final``), 69.3 ps
     - 2.3 um
     - 44.8 um
     - 23.9 um
     - 9.9 um
     - 80.9 um

The store buffer's leaves are the slowest on the top at TT in every run (62.2 ps on entry 2 in
clean-7's first part), so a routing that moves one of them off M5 breaks the limit, and the ECO
stage has no faster flavour left for its driver. Not yet tried: a smaller leaf for the store
buffer's gates, or a clock layer range from M5 (``MIN_CLK_ROUTING_LAYER``) in both the base's
and the fix's routing, judged at global route on the leaf's estimated slew.

The hand-off views of A0 were written from these databases (``make handoff
HANDOFF_REVISIONS=A0 HANDOFF_CORES=2``, 04:08 to 04:16, own SDC check ``PASS endpoints of all
modes``), but they are not a hand-off, since the top is not signed off.
``runs/scripts/clock_pairs.tcl`` on the sign-off run read setup +299.5 ps (``clk`` to ``aclk``) and
+308.8 ps (``aclk`` to ``clk``) at SS, and hold +25.1 ps and +32.3 ps at FF.
``doc/pictures/fgu_routed.png`` shows this top (``flow/scripts/layout_picture.py``).

Clean sign-off run clean-7
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 704d867, the repaired top RTL
(:doc:`rtl_repair`), with an empty ``build/`` on a newly laid machine, started at 17:55 UTC on
2026-12-23.

First part, at 704d867
^^^^^^^^^^^^^^^^^^^^^^

The lane's RTL did not change, and its layout and sign-off figures equal clean-4's (setup
+76.8 ps, hold +16.3 ps, 16,238 synthesized cells). The top's detailed routing took 58 min 47 s
on twelve threads (10,104, 1,276, 858, 38, 1, 1 and 0 violations), against 1 h 32 min in clean-4.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - lane-place, lane-route (beside top-place, 8 min 44 s)
     - 17:55
     - 4 min 44 s, 26 min 55 s
     - pass
   * - lane-signoff
     - 18:28
     - 9 min 58 s
     - SIGNOFF PASS, 28 checks
   * - top-cts, top-route
     - 18:28
     - 11 min 56 s, 1 h 4 min 6 s
     - pass
   * - eco-two-layout, lane-b0-signoff (beside the top's routing)
     - 18:38
     - 46 min 6 s, 14 min 44 s
     - pass, SIGNOFF PASS 29 checks (setup +5.7 ps, hold +13.6 ps, 0 moved)
   * - top-fill, top-eco
     - 19:44
     - 6 min 24 s
     - pass
   * - top-signoff, beside eco-one-route
     - 19:51
     - 23 min 36 s
     - SIGNOFF FAIL, 27 passed, clocks and goals failed
   * - flat-timing
     - 20:15
     - 9 min 41 s
     - FAIL, setup -8.2 ps at SS

The top's sign-off failed on three items:

.. code-block:: text

   fail port_skew/func/SS/clk  0.059244 ns (at most 0.05882), u_divide/root[6]$_SDFFCE_PN0P_/CLK
        at 0.4203, mean 0.3611; 1 of 1643 port registers over
   fail slew/func/TT  62.208 ps (at most 60), u_store_buffer/g_entry[2].stored[72]$_DFF_P_/CLK;
        10 of 4962 pins over
   fail die_area_um2  44732 (at most 44478)

and flat timing on one path:

.. code-block:: text

   Timing func-slow-flat
     setup  WNS      -8.2 ps  TNS       -33.9 ps  failing endpoints     6  MISS
            worst setup path top -> top (load_valid to u_staging_queue/g_tags[27].u_gate.u_cell/ENA)
   Timing func-slow-top
     setup  WNS       5.5 ps  TNS         0.0 ps  failing endpoints     0  ok

Setup was +8.5 ps at SS and hold +8.2 ps at FF (clean-4: +14.4 ps and +2.1 ps), with 24,605
placed cells.

The die had grown. The outline script sizes the west band from its synthesized cells at 35%,
and the repaired pick and order counts bring them from 1,810 to 1,881 um2, which rounds the band
up from 31 to 32 um (``Top die 171.504 x 260.820 um``). The outline has been a limit since the
RTL freeze, so e7f46bf fixes the west band at its frozen 31 um (``FGU_WEST_WIDTH``), 35.2%
utilized by the outline script's count (the configuration's comment, written before the run, says
about 36%). The flat miss is on an input-port path, whose budget counts from the registers' mean
clock arrival. Timed flat the lanes' registers move that mean, and the path read 13.7 ps worse
than the top alone, so e7f46bf also raises the top ECO stage's setup margin from 5 to 20 ps. The
clock slew and port skew misses were left to the layout of the restored outline, which puts the
east band and the store buffer back where clean-4 had them. The revisions' steps that had
started (ECO one's routing, A1's sign-off, B0's top) were stopped at 20:31.

Second part, at e7f46bf
^^^^^^^^^^^^^^^^^^^^^^^

The checkout moved to e7f46bf, the top's flow folder was removed and ``make signoff
SIGNOFF_FLAGS=--record`` started again at 20:37 in the same build. make found the lane's
databases up to date, since no input of the lane changed, so its placement and routing steps
passed in seconds, and its views and sign-off ran again.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - lane-place, lane-route (make found them up to date), top-place
     - 20:37
     - seconds, seconds, 6 min 47 s
     - pass. ``Top west band fixed at 31.0 um, 35.2% utilized``, ``Top die 170.532 x 260.820 um``
   * - lane-signoff
     - 20:46
     - 11 min 13 s
     - SIGNOFF PASS, 28 checks
   * - top-cts, then top-route
     - 20:47
     - 4 min 13 s, then over 1 h 20 min at the landing
     - global route: setup +0.88 ps, hold +15.01 ps. Detailed routing: 10,417, 1,259, 932, 36,
       9, 6 and 6 violations after passes 1 to 7
   * - eco-two-layout, eco-two-views, lane-b0-signoff, scan-lane-b0 (beside the top's routing)
     - 20:58
     - 47 min 56 s, 1 min 33 s, 13 min, 8 s
     - pass, SIGNOFF PASS 29 checks (setup +20.8 ps with the ECO stage's 20 ps margin, hold
       +13.6 ps, 0 moved), scan shift passes

The top's detailed routing ended with 0 violations after the eighth pass (1 h 14 min 48 s for
the whole routing step on twelve threads). The ECO stage reached setup +20.2 ps at SS and hold
+10.0 ps at FF. The top's sign-off started at 22:20. At the landing 26 checks had passed, among
them slack (setup +20.4 ps at SS, hold +10.0 ps at FF), electrical, equiv, lvs and ir, and the
clock slew and die area passed, but clocks failed on the port skew, so the top is SIGNOFF FAIL:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.059955 ns (at most 0.05882),
        u_staging_queue/g_tags[39].stored[7]$_DFF_P_/CLK at 0.4143, mean 0.3543; 6 of 1644
        port registers over

Its mutants and DRC, flat timing and the revisions' top steps had not ended at the landing.
The staging queue's tag registers are clocked about 60 ps after the registers' mean, which the
clean-4 layout kept to 51.3 ps. The cause in the tree was not traced.

The slack between ``clk`` and ``aclk`` (``runs/scripts/clock_pairs.tcl``) was taken on the first
part's top sign-off run: setup +290.7 ps (``clk`` to ``aclk``) and +243.1 ps (``aclk`` to
``clk``) at SS, hold +38.2 ps and +22.8 ps at FF. On the second part's it read +320.2 ps and
+275.2 ps at SS, +17.3 ps and +26.1 ps at FF. Run on the lane's sign-off run, which has no
``aclk``, the script stopped with ``STA-0511`` and exit code 1.

Clean sign-off run clean-6
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` started from a clean clone of 6fc78de, with an empty
``build/``, at 03:00 UTC on 2026-12-23. 6fc78de is the first commit whose ``flow/signoff.sh``
runs ECO one in three steps, the base top's checks beside ECO one, A1's checks beside the B0
top and ECO two niced, and which keys each step to its sources so that ``RESUME=1`` can go on
with a stopped run. Its fix stage had a1-fix-3's margins (20 ps, 100 ps).

The base ran as in clean-4 and clean-5. The lane's and the top's final databases are
clean-5's byte for byte (the lane's ``base/6_final.odb`` and the top's ``eco/6_final.odb``),
and the top's detailed routing took the same passes (11,083, 1,267, 824, 53, 15, 13, 13 and 0
violations, 1 h 46 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - lane-place
     - 03:00
     - 3 min 26 s
     - pass
   * - lane-route, beside top-place (7 min 7 s)
     - 03:04
     - 32 min 46 s, about 8 min of it held stopped by a mistaken serializer pattern
     - pass
   * - lane-signoff
     - 03:38
     - 11 min 26 s
     - SIGNOFF PASS, 28 checks
   * - top-cts
     - 03:38
     - 3 min 28 s
     - pass
   * - top-route, beside a1-fix-3's routing and ECO two's layout
     - 03:41
     - 1 h 53 min, 5 min of it held stopped until a1-fix-3's detailed routing ended
     - pass
   * - top-fill and top-eco
     - 05:34
     - 5 min 50 s
     - pass
   * - top-signoff (second resumed part)
     - 05:44
     - 16 min 11 s
     - SIGNOFF PASS, 29 checks
   * - flat-timing (second resumed part)
     - 06:00
     - 8 min 49 s
     - pass

At 05:40, when ECO one's routing started, the run was stopped on purpose, because a1-fix-4's
fix-stage defaults (c69ce77) change every revision step's key. It went on at c69ce77 with
``make signoff SIGNOFF_FLAGS=--record RESUME=1``. 6fc78de and c69ce77 differ only in ``eco/``
and documents, so every base step was skipped as passed on the same sources. The first
resumed part (05:41) was stopped after a minute, because the first part's top sign-off was
still running and the resumed one was refused (``SIGNOFF ERROR: another run is using
.../fgu.full``). The second (05:43) ran the base top's sign-off and flat timing beside ECO one,
and ECO two's layout (1 h 5 min, niced) and views passed. ECO one's routing was held stopped
until a1-fix-4's detailed routing ended at 06:46, because two top detailed routings do not fit
in memory together. At about 07:20 the run was stopped again, because the A1 and B0 checks on
the main build had passed and the new ``signoff/pending`` changes the revisions' keys.

It went on a third time at 5e46d95 (07:48), with every base step skipped and the revisions'
steps started again. The landed commit differs from 5e46d95 only in documents. The session
ends before ECO one's two routings can end, so the revisions' part of clean-6 is still to run,
with ``RESUME=1`` at the landed commit.

Clean sign-off run clean-5
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 06878c4 at 21:10 UTC on
2026-12-22, the first with the revisions. It repeated the base and the B0 lane exactly:
SIGNOFF PASS for ``fgu_lane``, ``fgu_lane_b0`` and ``fgu``, every figure equal to the records,
and scan shift, targets and flat timing passing. ECO one's routing and ECO stage
(``eco_a1``, ``a1_eco``) gave the main build's databases byte for byte. The run was stopped at
01:46 during the fix stage's routing, because it could not end inside that session, so A1's and
B0's top steps did not run in it. The top's routing took 2 h 18 min beside ECO two's layout
and the B0 lane's sign-off (1 h 40 min in clean-4 without them), which is why clean-6 runs
ECO two at a lower priority.

Clean sign-off run clean-4
--------------------------

``REVISIONS=0 make signoff SIGNOFF_FLAGS=--record`` started from a clean clone of commit
4282120, with an empty ``build/``, at 15:58 UTC on 2026-12-22, on a newly laid machine with an
empty build cache (every database of earlier runs was gone). 4282120 differs from the freeze,
32309e2, only in documents, run records and the ECO scripts, which ``REVISIONS=0`` does not
run. Thread counts as in clean-2 and clean-3 (lane six, top eight, the top's detailed routing
twelve). ECO two on the lane and the lanes' hand-off views ran beside it in a build of their
own, reading clean-4's routed lane (:doc:`eco_layout`).

It ran uninterrupted to the end, and every step passed (``signoff.sh: every step passed``):

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - fourstate
     - 15:58
     - 4 s
     - pass
   * - lane-place
     - 15:58
     - 4 min 40 s
     - pass
   * - lane-views-placed
     - 16:03
     - 43 s
     - pass
   * - lane-route (tree, global and detailed routing, fill, final report)
     - 16:04
     - 28 min 6 s
     - pass
   * - top-place, beside lane-route
     - 16:04
     - 8 min 14 s
     - pass
   * - lane-views
     - 16:32
     - 1 min 9 s
     - pass
   * - lane-signoff (``signoff run signoff/fgu_lane.toml -j 4 --record``)
     - 16:33
     - 10 min 13 s
     - SIGNOFF PASS, 28 checks passed
   * - scan-lane, targets-lane
     - 16:43
     - 13 s
     - pass
   * - top-cts
     - 16:33
     - 2 min 52 s
     - pass
   * - top-route (global and detailed routing)
     - 16:36
     - 1 h 39 min 49 s, of it detailed routing 1 h 32 min 4 s
     - pass, 0 violations after the eighth pass
   * - top-fill
     - 18:16
     - 15 s
     - pass
   * - top-eco
     - 18:16
     - 4 min 35 s
     - pass
   * - top-signoff (``signoff run signoff/fgu.toml -j 10 --record``)
     - 18:21
     - 11 min 16 s
     - SIGNOFF PASS, 29 checks passed
   * - scan-top, targets-top
     - 18:32
     - 23 s
     - pass
   * - flat-timing
     - 18:33
     - 6 min 35 s
     - PASS in all eight sessions

The whole run took 2 h 41 min (``real 160m52s``), from 15:58:46 to 18:39:38.

Both levels' netlists, databases and figures came out as clean-3's: the lane's synthesized
netlist byte for byte, the top's detailed router with the same violations after each pass,
``runs/signoff.csv`` unchanged by the run's ``--record``, and the layout picture of the routed
top byte for byte clean-3's. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - fgu_lane
     - fgu
   * - setup, SS, func
     - +76.8 ps
     - +14.4 ps
   * - hold, FF, func and shift
     - +16.3 ps
     - +2.1 ps
   * - clock slew, TT (limit 60 ps)
     - 27.1 ps
     - 49.1 ps
   * - port register skew (limit 58.8 ps)
     - 12.3 ps
     - 51.3 ps
   * - static IR drop (shares 1% and 2%)
     - 0.66%
     - 1.31%
   * - power on the workload, TT
     - 36.6 mW
     - 169.9 mW with the lanes
   * - placed cells, wire
     - 18,664, 97,426 um
     - 24,882, 311,685 um
   * - mutants caught, control mutants
     - 28 of 30, 17 of 20
     - 30 of 30, 17 of 20

Flat timing (``build/checks/flat_timing/comparison.txt``): setup +7.2 ps at SS and hold
+2.1 ps at FF, both on paths inside the top, the same in both modes; paths out of the lanes
keep 13.4 ps of hold at FF and paths into them 46.0 ps.

The top's detailed routing, on twelve threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - clean-4: violations after it, duration
     - clean-3: violations after it, duration
   * - first
     - 11,083, 13 min 31 s
     - 11,083, 31 min 29 s
   * - second
     - 1,267, 16 min 24 s
     - 1,267, 37 min 24 s
   * - third
     - 824, 11 min 55 s
     - 824, 27 min 16 s
   * - fourth
     - 53, 8 min 1 s
     - 53, 22 min 5 s
   * - fifth
     - 15, 18 min 50 s
     - 15, 47 min 52 s
   * - sixth
     - 13, 8 min 0 s
     - 13, 21 min 31 s
   * - seventh
     - 13, 7 min 50 s
     - 13, 23 min 3 s
   * - eighth
     - 0, 7 min 29 s
     - 0, not timed (stopped before the database was written)

The router's work is the same pass for pass; the time is 40% of clean-3's, which ran on the
earlier machine with ECO trials beside it, so the difference lies in the machine and its
load and not in the design. The aim of about an hour on eight threads is still missed: the
first three passes, which route the whole top, took 42 minutes, and the fourth to eighth
passes 50 minutes for the last 53 violations, which gather in the corner of the staging
queue's tag gates (clean-3, below). That serial tail is the part left to cut. The whole
``make signoff`` of the base, at 2 h 41 min, is inside the four hours aimed at. Top hold at FF
keeps +2.1 ps, under the 5 ps aimed at for the ECOs; clock slew keeps 10.9 ps under its limit
at the top and 32.9 ps at the lane, and lane hold +16.3 ps.

Clean sign-off run clean-3
--------------------------

``REVISIONS=0 make signoff SIGNOFF_FLAGS=--record`` started from a clean clone of commit
32309e2, with an empty ``build/``, on this machine's 15 cores, with the thread counts of
clean-2 (lane six, top eight, the top's detailed routing twelve). It started at 00:41 UTC on
2026-12-22. ``REVISIONS=0`` left the revisions out, since ECO two's routing on the lane had
not converged (b0-route-6) and ECO one's routing of the top takes as long as the base's. The
changes from clean-2 (2b9f194) are in the top's flow: drivers of nets into more than one
lane are sized to x4 after repair at global route (``FGU_BROADCAST_DRIVE = 4``), the cure for
clean-2's electrical failure, and in the ECO scripts, which the base does not run. The
lane's inputs are the same, and its netlist came out byte for byte as clean-1's and
clean-2's.

Beside it ran ECO trials at the lowest priority (b0-route-7, b0-route-8 and a1-route-1 in
:doc:`eco_layout`, and handoff-2 below), stopped or paused while the top's last passes ran
in one thread at a time.

From ``build/signoff/times.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - fourstate
     - 00:41
     - 5 s
     - pass
   * - lane-place
     - 00:41
     - 6 min 16 s
     - pass
   * - lane-views-placed
     - 00:47
     - 1 min 23 s
     - pass
   * - lane-route (tree, global and detailed routing, fill, final report)
     - 00:48
     - 55 min 51 s
     - pass
   * - top-place, beside lane-route
     - 00:48
     - 17 min 3 s
     - pass
   * - lane-views
     - 01:44
     - 2 min 1 s
     - pass
   * - lane-signoff (``signoff run signoff/fgu_lane.toml -j 4 --record``)
     - 01:46
     - 20 min 17 s
     - SIGNOFF PASS, 28 checks passed
   * - scan-lane, targets-lane
     - 02:07
     - 25 s
     - pass
   * - top-cts
     - 01:46
     - 6 min 21 s
     - pass
   * - top-route (global and detailed routing)
     - 01:53
     - still in its eighth detailed pass at 05:40, when this record was written
     - no verdict yet

The lane gave SIGNOFF PASS with the figures of clean-1 and clean-2 (setup +76.8 ps, hold
+16.3 ps, clock slew 27.1 ps), recorded again in ``runs/signoff.csv``, which did not change.

The top's routing
^^^^^^^^^^^^^^^^^

Global routing resized the drivers of all 90 nets into more than one lane to BUFx4f (the
four of clean-2's failure among them) and gave, as in clean-2 and top-bcast-1, setup
-5.96 ps and hold +15.00 ps on the estimate. Detailed routing on twelve threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - clean-3: violations after it, duration
     - clean-2: violations after it, duration
   * - first
     - 11,083, 31 min 29 s
     - 11,166, 32 min 45 s
   * - second
     - 1,267, 37 min 24 s
     - 1,314, 38 min 2 s
   * - third
     - 824, 27 min 16 s
     - 826, 28 min 44 s
   * - fourth
     - 53, 22 min 5 s
     - 36, 17 min 52 s
   * - fifth
     - 15, 47 min 52 s
     - 1
   * - sixth
     - 13, 21 min 31 s
     - 1
   * - seventh
     - 13, 23 min 3 s
     - 0, in 25 min 39 s for the fifth to seventh together
   * - eighth
     - running at 05:40
     -

The first three passes took 96 minutes, as in clean-2 (99), and the tail did not: the fourth
pass left 53 violations against 36, and the fifth took 47 min 52 s in what was in effect
one worker at a time, while the ECO trials ran beside it at the lowest priority on the
threads that the top's twelve left free (they were paused at 04:53 and stopped at 05:12).
That the trials slowed the top's serial tail is likely but not measured. After the sixth
pass all 13 violations (five shorts, five spacing, three end-of-line, on M3 and M4) lay in
one 1 um spot at (13.5, 191.6) um, where the gated clocks of the staging-queue tag gates
32, 34, 54 and 56 (``clknet_0_u_staging_queue/g_tags[32].u_gate.gated_clk`` and its
neighbours, which carry the tree's double-spacing rule) meet ``head_tags[10]`` and a hold
delay net, ``delaynet_11_clk``. It is the tag gates' corner that ``FGU_SPREAD_GATES`` spread
in clean-2, seen again at a smaller scale.

So clean-3 has no verdict at the top when this is written, and the design is still not
signed off: the run goes on after this record, and its top's routing, ECO stage, sign-off,
scan shift, targets and flat timing will be in its build (``build/signoff/times.txt``,
``build/signoff/fgu.full``).

handoff-2
^^^^^^^^^

``make handoff-A0-fgu HANDOFF_CORES=2 REVISIONS=A0`` ran on clean-2's routed lane and top, in
a build of their own, beside clean-3 (2026-12-22, about ten minutes to 01:40 UTC): it wrote the A0 lane's
and top's GDS, LEF, netlist, SPEF at each corner, both modes' stand-alone SDCs and Liberty at
the slow, typical and fast corners, each in a session of its own, and the own SDC check
passed on both levels' SDCs (``PASS endpoints of all modes``). clean-2's top failed sign-off
on electrical, so these views are a trial of the target, not a hand-off.

Clean sign-off run clean-2
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 2b9f194, with an
empty ``build/``, on this machine's 15 cores: the lane on six threads, the top on eight, and
the top's detailed routing on twelve. It started at 18:43 UTC. The one change from clean-1
(24395af) is the spread of the staging-queue tag gates' subtree buffers after the top's tree
(``FGU_SPREAD_GATES`` set, :doc:`top_tag_tree`); the lane's inputs are the same, and its
netlist and DEF came out byte for byte as clean-1's.

From ``build/signoff/times.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - fourstate
     - 18:43
     - 8 s
     - pass
   * - lane-place
     - 18:43
     - 10 min 41 s
     - pass
   * - lane-views-placed
     - 18:54
     - 1 min 45 s
     - pass
   * - lane-route (tree, global and detailed routing, fill, final report)
     - 18:55
     - 70 min 44 s
     - pass
   * - top-place, beside lane-route
     - 18:55
     - 21 min 38 s
     - pass
   * - lane-views
     - 20:06
     - 2 min 38 s
     - pass
   * - lane-signoff (``signoff run signoff/fgu_lane.toml -j 4 --record``)
     - 20:09
     - 23 min 11 s
     - SIGNOFF PASS, 28 checks passed
   * - scan-lane, targets-lane
     - 20:32
     - 21 s
     - pass
   * - top-cts
     - 20:09
     - 7 min 27 s
     - pass
   * - top-route (global and detailed routing)
     - 20:16
     - 2 h 38 min 55 s
     - pass, no violation after the seventh pass
   * - top-fill
     - 22:55
     - 18 s
     - pass
   * - top-eco
     - 22:56
     - 7 min 12 s
     - pass
   * - top-signoff (``signoff run signoff/fgu.toml -j 10 --record``)
     - 23:03
     - 22 min 29 s
     - SIGNOFF FAIL: electrical failed, 28 checks passed
   * - scan-top, targets-top, flat-timing
     - 23:25
     - 1 min 4 s, then flat timing 10 min 19 s
     - pass; flat timing PASS in all 8 sessions

The machine also ran other work beside it: the first detailed pass of top-tagspread-1 (eight
threads, until 19:48) and the ECO two trials b0-route-4 to b0-route-6 (four threads), so
load stood at 15 to 19 threads for most of the lane's routing and the top's first passes.

The lane gave SIGNOFF PASS with the figures of clean-1 (below), again recorded in
``runs/signoff.csv``.

The top's routing
^^^^^^^^^^^^^^^^^

The tree took setup to -3.35 ps and hold to +11.26 ps on the placement estimate, and global
routing (no overflow, 363,397 um) to -5.96 ps and +15.00 ps. Detailed routing took
2 h 23 min 7 s on twelve threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - clean-2: violations after it, duration
     - clean-1: violations after it, duration
   * - first
     - 11,166, 32 min 45 s
     - 10,255, 44 min 40 s
   * - second
     - 1,314, 38 min 2 s
     - 1,310, 69 min 59 s
   * - third
     - 826, 28 min 44 s
     - 908, 50 min 51 s
   * - fourth
     - 36, 17 min 52 s
     - 60, 40 min 1 s
   * - fifth to seventh
     - 1, 1, 0, 25 min 39 s together
     - still in the fifth after 25 min when stopped

The second to fourth passes took 54%, 57% and 45% of clean-1's time, and the top routed
clean in 2 h 23 min where clean-1 had not finished after four hours, so spreading the tag
gates' buffers removed most of the serial tail. It is still over twice the hour on eight
threads that was aimed at: the first two passes, which route the whole top, take 70
minutes on twelve threads by themselves.

The top's sign-off
^^^^^^^^^^^^^^^^^^

``signoff run signoff/fgu.toml -j 10 --record`` on the ECO stage's database gave::

    FAIL  electrical   11 of 13 items passed, 134 s
            fail slew/func/SS: 4 pins over; worst place3173/Y 0.3292 ns (at most 0.32), place3172/Y 0.3263 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst place3173/Y 0.3292 ns (at most 0.32), place3172/Y 0.3263 ns (at most 0.32)
    SIGNOFF FAIL fgu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The four pins are ``place3173/Y`` (329.2 ps), ``place3172/Y`` (326.3 ps), ``place3294/Y``
(324.4 ps) and ``place3074/Y`` (323.2 ps) at SS in both modes. Each is a BUFx2 that repair
put in at placement to drive a lane input along the column's west face: ``place3172`` sits
at (29.9, 220.1) um and its net reaches the four lanes' pins from y = 1.4 um to 220.1 um.
The global-route estimate kept them under the limit; after detailed routing the ECO stage's
clock step found 30 data drivers over it, swapped each to a faster flavour in three rounds,
and left these four, already SLVT, since it changes no wiring. The cause is a driver too
small for a 220 um broadcast; the fix belongs in the flow (a larger driver or a split net
at repair, or an upsizing step with its routing in the ECO stage) and needs another clean
run. A read-only timing session on the routed top with the flow's own extraction
(``6_final.spef``, SS Liberty) gave the same four slews (329.2, 326.3, 324.4 and 323.2 ps);
with ``replace_cell`` to BUFx4f_ASAP7_75t_SL on the same wires, ``report_check_types
-max_slew -violators`` listed none. BUFx4f is wider than BUFx2, so that change needs room in
the row and the driver's nets routed again.

The fix is now in the flow, before detailed routing: after repair at global route,
``post_global_route.tcl`` sizes every buffer or inverter that drives pins of more than one
lane to at least x4 (``FGU_BROADCAST_DRIVE = 4``, BUFx4f or INVx4 in the cell's own
threshold voltage), and the incremental global route that follows routes them again.
Trial top-bcast-1 ran the top's global-route step with it on clean-2's tree database
(``do-5_1_grt``, eight threads, 9 min): 90 drivers of the 90 nets into more than one lane
were resized, the four above among them, legalization moved cells 0.6 um at most, and
setup (-5.96 ps), hold (+15.00 ps) and wire (363,397 um) on the estimate came out as in
clean-2. Detailed routing and sign-off of it have not run; the next clean run judges it.

Every other check passed, and the figures were recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - top-signoff-7 (5363e45)
   * - setup, SS, func
     - +11.0 ps
     - +14.5 ps
   * - hold, FF, func and shift
     - +3.4 ps
     - +8.7 ps
   * - clock slew, TT
     - 50.7 ps (limit 60)
     - 57.9 ps
   * - port register skew, SS
     - 47.0 ps (limit 58.8)
     - 31.7 ps
   * - static IR drop
     - 1.31% (share 2%)
     - 1.31% VDD, 1.24% VSS
   * - power on the workload, TT, with the lanes
     - 169.9 mW
     - 169.4 mW
   * - placed cells, wire length
     - 24,880, 311,921 um
     - not recorded here, 289,533 um

The tag registers' clock slew no longer sets the top's worst (50.7 ps against 57.9 ps), so
the clock slew has 9.3 ps of room. Hold has 3.4 ps, under the 5 ps aimed at for the ECOs.
The scan shift through every chain of the top's final netlist and the top's targets passed.

Flat timing (``make flat-timing``, eight sessions: each mode at SS and FF, flat and with the
lanes by their Liberty views) passed in every session: setup +2.7 ps at SS (``store_ready``
into a store-buffer gate's enable, inside the top) and hold +3.4 ps at FF (the top's own
worst path), with 11.9 ps of hold left on paths out of the lanes and 46.4 ps into them at
FF. flat-route-5's miss of 3.6 ps on ``scan_in[17]`` is gone, and ``flat_timing`` leaves
``signoff/pending``, which is now empty.

The whole run took 4 h 54 min, from 18:43 to 23:37, against about four hours aimed at.

The ECO stage (``make flow-top-eco``) read the routed top at setup -0.14 ps at SS and hold
-8.31 ps at FF (``u_shuffle/source[115]`` to ``u_shuffle/result[85]``), and after three
threshold-voltage swaps left setup +11.98 ps and hold +3.42 ps on its own extraction. Its
hold margin (8 ps) was not reached on that path.

Clean sign-off run clean-1
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 24395af, with an empty
``build/``, on this machine's 15 cores: the lane on six threads, the top on eight, and the
top's detailed routing on twelve. It started at 12:10 UTC.

Stages
^^^^^^

From ``build/signoff/times.txt`` of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Duration
     - Result
   * - fourstate
     - 12:10
     - 7 s
     - pass
   * - lane-place
     - 12:10
     - 9 min 21 s
     - pass
   * - lane-views-placed
     - 12:20
     - 1 min 43 s
     - pass
   * - lane-route (tree, global and detailed routing, fill, final report)
     - 12:21
     - 68 min 37 s
     - pass
   * - top-place, beside lane-route
     - 12:21
     - 15 min 37 s
     - pass
   * - lane-views
     - 13:30
     - 2 min 37 s
     - pass
   * - lane-signoff (``signoff run signoff/fgu_lane.toml -j 4 --record``)
     - 13:33
     - 24 min 50 s
     - SIGNOFF PASS, 28 checks passed
   * - scan-lane, targets-lane
     - 13:58
     - 25 s
     - pass
   * - top-cts
     - 13:33
     - 6 min 55 s
     - pass
   * - top-route
     - 13:40
     - see below
     - see below

The lane
^^^^^^^^

The lane gave SIGNOFF PASS in both modes with every check run, and its figures were
recorded in ``runs/signoff.csv``. They equal those of lane-signoff-7, which was built
from the same flow stage by stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, func
     - +76.8 ps
   * - hold, FF, func and shift
     - +16.3 ps
   * - clock slew, TT
     - 27.1 ps (limit 60)
   * - port register skew, SS
     - 11.5 ps (limit 58.8)
   * - static IR drop
     - 0.66% VDD, 0.64% VSS (share 1%)
   * - power on the workload, TT
     - 36.6 mW
   * - placed cells, wire length
     - 18,664, 97,426 um
   * - detailed routing
     - 53 min 28 s on six threads, 5,823 violations after the first pass, 0 after the ninth

The top's detailed routing
^^^^^^^^^^^^^^^^^^^^^^^^^^

Global routing took 15 min 52 s, with no overflow, setup -0.41 ps and hold +15.00 ps on its
estimate. Detailed routing started at 13:59 on twelve threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Duration
   * - first
     - 10,255
     - 44 min 40 s
   * - second
     - 1,310
     - 69 min 59 s
   * - third
     - 908
     - 50 min 51 s
   * - fourth
     - 60
     - 40 min 1 s
   * - fifth
     - still running at 17:55
     - over 25 min

Against top-route-4 (eight threads, 13,650 and 1,384 violations after the first two passes,
in 46 and 65 minutes), twelve threads did not shorten the passes, because the late part of
each pass routes one corner of the west band again and again (:doc:`top_tag_tree`). About a
third of the violations after the second pass lie there, and the machine's load average fell to
about 5 in the third pass and under 3 in the fourth, with twelve routing threads.

What was not reached
^^^^^^^^^^^^^^^^^^^^

The run had not finished the top's routing when this record was written, at 17:55, about
six hours after it started and four hours into the top's detailed routing. The top's ECO
stage, its sign-off, its scan shift and targets, and flat timing did not run in it, so the
top has no clean sign-off yet and there is no netlist freeze. The top's last SIGNOFF PASS is still top-signoff-7 (5363e45), on an older flow.

Runs on clean-1's databases
^^^^^^^^^^^^^^^^^^^^^^^^^^^

While the top routed, clean-1's routed lane was read, never written, by two other runs.
handoff-1 (``make handoff-A0-fgu_lane``, 3 min 57 s on two threads) wrote the A0 lane's views:
its three Liberty files, LEF, netlist and GDS are byte for byte the flow's own, its SPEF
differs from the flow's only in the header, and both stand-alone SDCs (988 constraints each)
pass the project's SDC check. b0-route-3 applied ECO two to a copy (:doc:`eco_layout`).

clean-3 completed: top SIGNOFF PASS
-----------------------------------

The session boundary stopped clean-3 in its top routing step after the detailed router
had reached 0 violations (eighth pass, 3 h 53 min) and before the database was written.
The top's remaining steps were run in the same build (clone of 32309e2) by the same make
targets, detailed routing again from the kept global route (``5_1_grt.odb``) on twelve
threads (``top-route-resumed``, 06:21 to 10:09 UTC, the same passes and the same 0
violations, since the router repeats at a fixed thread count), then top-fill, top-eco,
``signoff run signoff/fgu.toml --record``, scan-top, targets-top and flat-timing:

- top-signoff: SIGNOFF PASS fgu, 29 checks passed (33 min); setup +14.4 ps, hold +2.1 ps.
- scan-top PASS (20 chains), targets-top PASS, flat timing PASS at SS and FF in both
  modes (flat setup +7.2 ps, flat hold +2.1 ps at FF).
- With the lane's SIGNOFF PASS of the same run, both levels of 32309e2 are signed off.
  The run was resumed, not one uninterrupted ``make signoff``; top hold room 2.1 ps is
  under the 5 ps aim, and the top's routing (3 h 48 min resumed) misses the one-hour aim.
- ``runs/signoff.csv`` held this run's figures.

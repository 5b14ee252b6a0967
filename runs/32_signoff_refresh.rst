Release 1.1 sign-off: make signoff from a clean checkout of commit 68e6222
==========================================================================

Run ``signoff_refresh`` is ``make signoff`` in a fresh clone of commit 68e6222 beside
the main checkout, with ``build`` linked by hand to the machine's build cache, as a
later session gets it. ``make signoff`` defaults to release 1.1 (``SIGNOFF_VARIANT=refresh``)
and to ``--record``::

   git clone <main> clean && cd clean && ln -s <cache> build
   make signoff

It started at 23:41, under ``/usr/bin/time -v``, and ended at 05:37 (5 h 55 min) with
exit status 2, in its last step (see "Route check bad cases").

Layout
------

The base stage found its stamp (``stamp matches, 118 files taken as current``) and redid
only the flow's GDS merge (38 s); the stamp of release 1.0's variant ``eco`` matched
(``the ECO layout stands``). The stamp of variant ``refresh`` did not: commit 3b0d4a2
added ``flow/scripts/refresh_image.py``, which the stage's digest holds with the other
``refresh_`` scripts, after run ``refresh`` had been stamped. So ``make flow-refresh``
ran in full into an emptied variant (run ``refresh_clean``, 23:42 to 01:15, 93 min):
synthesis of release 1.1's RTL, slack before, insertion, the scratch route (299 s,
5.7 GB in the tool's own line), splice, route checks before and after,
the dumps and their comparison, extraction, the six surveys, repair, final report, GDS
and slack after. Its figures are those of run ``refresh`` (record 31)::

   [eco] wrote .../refresh/refresh.wires, 10 routed, 0 without wire
   [eco] result: open nets 0, DRC markers 0, new DRC markers 0
   [compare] held nets: 151789 compared, 2960499 shapes, 0 changed
   [compare] result: PASS
   ECO: hold round 1, 12 points short, 46 cells on their shortest paths, 3 swapped
   ECO: hold round 2, 12 points short, 49 cells on their shortest paths, 2 swapped
   ECO: hold round 3, 12 points short, 48 cells on their shortest paths, 1 swapped
   ECO: 0 hold buffers of the same wires, 0 fillers, 0 vias moved, 0 notch fills

The slack at the busy and triggered registers' D pins after the ECO
(``refresh_paths_after_*.txt``) equals record 31's table to the 0.01 ps: setup at SS
35.11, 47.52 and 36.70 ps at ``meas_busy[0..2]/D``, hold at FF 51.76, 39.46 and 68.06 ps.
``make refresh-rtl`` and ``make views`` (01:15 to 01:42) then ran.

Command
-------

The command's run started at 01:42 and ended at 03:59, after 2 h 17 min (``routing``
came last, at 8,217 s)::

   signoff run signoff/maizet_prach_refresh.toml -D variant=refresh -D synth_variant=refresh \
     --record --out build/signoff/maizet_prach

Verdict, from the log of ``make signoff``::

   SIGNOFF PASS maizet_prach_refresh: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``report.json`` says ``"verdict": "PASS"``, ``"release": false`` and ``"not_run": []``.
``record`` is not applicable under ``--record``: the run wrote its 17 figures to
``runs/signoff.csv`` under the name ``maizet_prach_refresh`` and kept the rows of
``maizet_prach`` (run ``signoff_eco_l5``). The release bars (``--release``) were not
run on this layout.

Groups::

   PASS  lock         1 of 1       PASS  design      14 of 14      PASS  bench       18 of 18
   PASS  coverage     3 of 3       PASS  mutants      3 of 3       PASS  gatesim     24 of 24
   PASS  size         2 of 2       PASS  equiv        6 of 6       PASS  rtl          7 of 7
   PASS  structure    7 of 7       PASS  crossings   11 of 11      PASS  frozen       6 of 6
   PASS  placement    4 of 4       PASS  macros      23 of 23      PASS  grid        11 of 11
   PASS  routing      5 of 5       PASS  power        5 of 5       PASS  ir           4 of 4
   PASS  drc          3 of 3       PASS  lvs          7 of 7       PASS  corners     11 of 11
   PASS  parasitics   3 of 3       PASS  slack       42 of 42      PASS  clocks      13 of 13
   PASS  electrical  13 of 13      PASS  sdc         23 of 23      PASS  constrained 19 of 19
   PASS  exceptions   3 of 3       PASS  goals        5 of 5
   N/A   rebuilt, antenna, levels, faults, record

``lock`` has one item (the locked limits file), against two in release 1.0's
configuration: no locked limits file is named ``maizet_prach_refresh``, and the limits
come in through the common settings, whose file the item compares.

Figures from ``report.json``::

   bench         18 of 18, run case=refresh_reset,seed=1 among them: BENCH PASS
   coverage      lines 98.94 % (2418 of 2444), branches 98.18 % (970 of 988)
   mutants       93.3 % (28 of 30), control 95 % (19 of 20); survivors 27, 29, 95 as in run refresh_source
   frozen        ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
                 cells_added 3, cells_removed 0, cells_resized 6, cells_moved 0, nets_rerouted 10
   goals         slot_lane_cycles 46597 (80000), bench_refresh_cycles 808 (3000),
                 die_area_um2 82693 (82800), cells_added 3 (3), nets_rerouted 10 (10)
   setup/func    +3.28 ps SS, +258.0 ps TT, +384.0 ps FF
   hold/func     +20.1 ps SS, +14.2 ps TT, +8.2 ps FF
   hold/shift    +6.3 ps FF (core_tone[114]); output hold +3.6 ps FF at report_data[46]
   routing       0 of 151795 signal nets open, 0 violations, 0 shorts; 930,639 um, 1,427,239 vias
   drc, lvs      0 violations; 0 of 151799 nets open, 0 shorts
   power         115.36 mW (macros 90.05 mW)
   ir            1.6826 % VDD, 1.341 % VSS, 0.26157 % VDDA, 0.67871 % VSSA
   synth_cells   127,920 (release 1.0's RTL: 128,045)

Against run ``signoff_eco_l5`` (release 1.0), slack, power and IR drop are equal; the
routed wire is 64 um longer (930,639 against 930,575 um; the scratch route of record 31
laid 71 um). The run counts 1,427,239 vias; the base layout's detailed route ended with
1,427,178 (record 18), and the count on release 1.0's layout was not read.

Own checks
----------

The own checks ran after the command in the same ``make signoff``
(``make own-checks FLOW_VARIANT=refresh``, 04:00 to 04:55, run ``own_refresh``)::

   FOUR-STATE PASS (rtl) and FOUR-STATE PASS (netlist)
   SCAN SHIFT PASS 8 chains, order in .../build/flow/reports/asap7/maizet_prach/refresh/scan_chains.txt
   PASS  south_order            212 pins from flow/pins/south.txt, 0 out of order
   PASS  scan_flops             20206 scan registers, 0 plain registers with a scan twin
   PASS  reset_crossing_cover   0 of 1463 crossing paths from 20 reset registers have no bound
   Clock slew:  20237 sink  pins, worst   55.7 ps        (typical corner, func and shift; limit 60 ps)
   Standard cells: 29319 LVT, 101598 RVT, 18849 SLVT
   PASS  slvt_share             12.6% SLVT against 35%
   PASS  core_clk_insertion     max 486.9 ps against 500 ps   (slow corner)
   PASS  core_clk_skew          90.5 ps against 100 ps        (slow corner)
   PASS own checks

The four-state run of the RTL reads release 1.1's RTL (``build/refresh/rtl``). The
figures equal those of run ``own_eco_l5`` on release 1.0, except that the layout has
149,766 standard cells (three more) and the reset-crossing check finds 1,463 crossing
paths against 1,457. The gates put ``core_abort_n``, the output of a reset synchronizer,
on the D paths of the three busy registers, which is where new crossing paths are
expected; the six new paths were not listed one by one. Every crossing path has a bound,
and every bound passes with positive slack.

Then, in the same ``make signoff`` (04:55 to 05:08), ``make views-check``, ``make
views-check-bad``, ``make pin-order`` and ``make pin-order-bad`` on variant ``refresh``::

   PASS  tone and report ports  largest difference 1.9 ps (report_data[59] setup)   (SS, TT and FF)
   PASS  lef outline            362.448 x 228.150 um
   PASS  lef signal pins        316 pins as in the layout, on M4 west and M5 south and north
   PASS views read back at slow typical fast
   PASS read-back rejects a view whose tone arcs are 25 ps late
   PASS read-back rejects an abstract with tone_valid and tone_ready swapped
   PASS  south pin order        west to east as listed
   PASS pin order check rejects south_swapped.txt

Every flat and view figure of the read-back (tone and report setup and hold, nominal and
with derates, clock-to-output, and the written SDC's worst slacks) equals the table of
run ``own_eco_l5`` in the integration guide, at SS, TT and FF. The scan chain order
(``scan_chains.txt``) is byte for byte that of release 1.0.

Route check bad cases
---------------------

``make refresh-route-check-bad`` came last (05:08 to 05:37) and failed, so ``make
signoff`` ended with exit status 2 after 5 h 55 min (21.1 GB of peak resident memory in
one process, from ``/usr/bin/time -v``). This target had not been run before. Two of
its four broken copies could not be written::

   move_instance.break.log       [ERROR ODB-0359] Attempt to change the origin of FIRM instance eco_refresh_gate_0
   widen_route_via.break.log     Error: break_db.tcl, 77 no M2 via on _025616_

The target counted those as failures, as it must, and the checks on the two missing
copies stopped at reading them (``ORD-0007``). The two copies that were written were
rejected for their own reasons::

   drop_route_segment   [eco] OPEN _025616_: 2 pins, 2 wire shapes in 2 pieces
                        NEW: violation type: Min Area | srcs: net:_025616_ ... on Layer M2 (two markers)
   drop_held_segment    CHANGED _000000_: 1 shapes lost, 0 gained, 0 pins differ
                        [compare] held nets: 151789 compared, 2960499 shapes, 1 changed
                        [compare] result: FAIL

Three faults of the target were found in reading its logs: it wrote each bad case's
reports, routed dump and logs over the ECO's own (``check_drc.rpt``,
``refresh_routed.dump``, ``6_refresh_check.log``), it printed lines that matched
``result`` in file paths instead of the checks' verdicts, and it took any failure, a
crash among them, as a rejection. Commit 6fcf495 mends the break script (the gate's
FIRM status is lifted for the move and given back; the M2 via is found by its layers,
since in the wire's operations a via follows its point rather than the path's layer)
and the target: every bad case now writes into the folder ``bad``, the baseline is
checked once there, and each broken copy must fail with its own line (``OPEN``,
``NEW: violation``, ``CHANGED``, ``MOVED eco_refresh_gate_0``).

After the fix, ``make refresh-route-check-bad`` ran alone in the clean clone at commit
6fcf495 (run ``route_check_bad_a``, 05:39 to 06:08), beside ``make refresh-route-check``
on the routed database, which wrote the ECO's own reports again and passed (``result:
open nets 0, DRC markers 0, new DRC markers 0``; ``[compare] held nets: 151789 compared,
2960499 shapes, 0 changed``; ``[compare] result: PASS``). All four copies were written,
and three were rejected with their own lines::

   drop_route_segment   [eco] OPEN _025616_: 2 pins, 2 wire shapes in 2 pieces
                        [eco] result: open nets 1, DRC markers 2, new DRC markers 2
   widen_route_via      NEW: violation type: Rect Only | srcs: net:_025616_ ... on Layer M2 (three markers)
                        [eco] result: open nets 0, DRC markers 3, new DRC markers 3
   drop_held_segment    CHANGED _000000_: 1 shapes lost, 0 gained, 0 pins differ
                        [compare] held nets: 151789 compared, 2960499 shapes, 1 changed
                        [compare] result: FAIL

The fourth, ``move_instance``, failed the checks, but not with the line that the target
expected (``MOVED eco_refresh_gate_0``), so the target failed. Its log shows why: the
moved gate leaves its pins off their wires, so the route check stops it first
(``OPEN _025620_``, ``OPEN _063529_``, four new markers), and the comparison, which is
then not reached, could not have seen it anyway, since a gate that release 1.0 does not
have has no place to be compared with. Commit 682f564 therefore expects ``OPEN`` for a
moved ECO gate and adds a fifth case, ``move_held_instance``, which moves a cell of
release 1.0 that has no pin on the ECO's nets (``_118911_``) one site to the east, which
only the comparison can see.

Run ``route_check_bad_b`` is ``make refresh-route-check-bad
REFRESH_BAD_MODES="move_instance move_held_instance"`` in the clean clone at commit
682f564 (06:10 to 06:34), the two cases that the fix changed or added; the other three
are those of run ``route_check_bad_a``::

   PASS refresh-route-check-bad: move_instance rejected
   [eco] OPEN _025620_: 3 pins, 11 wire shapes in 2 pieces
   [eco] OPEN _063529_: 6 pins, 81 wire shapes in 2 pieces
   [eco] result: open nets 2, DRC markers 4, new DRC markers 4
   PASS refresh-route-check-bad: move_held_instance rejected
       MOVED _118911_: INVx1_ASAP7_75t_SL 331884 64800 R0 PLACED -> INVx1_ASAP7_75t_SL 331938 64800 R0 PLACED
   [eco] result: open nets 0, DRC markers 0, new DRC markers 0
   [compare] instances: 1394582 before, 1394573 after, 1 moved, 0 removed, 0 added, 15 listed as the ECO's own
   [compare] result: FAIL
   PASS refresh-route-check-bad: every broken copy fails for its own reason

So each of the five broken copies is rejected for its own reason, in two runs. The
whole target, all five cases in one run, has not been run, and neither has a whole
``make signoff`` at a commit with the mended target.

What this run decides
---------------------

Release 1.1's layout passes the command (SIGNOFF PASS, 29 groups) and every own check,
the view read-back and the pin order check, from a clean checkout of commit 68e6222.
That ``make signoff`` ended with exit status 2 in the bad cases of the ECO's route
check, whose target was faulty. Release 1.1 is released when a whole ``make signoff``
at a commit with the mended target ends with exit status 0.

Release 1.1: make signoff under the release bars from a clean checkout of commit ec4c1a2
=========================================================================================

Run ``make_release_refresh`` is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit ec4c1a2 beside the main checkout, with ``build`` linked by hand to the
machine's build cache, as a later session gets it. ``make signoff`` defaults to release
1.1 (``SIGNOFF_VARIANT=refresh``); ``SIGNOFF_FLAGS=--release`` makes the command judge
the release bars in place of ``--record``, so its ``record`` group compares the figures
with the committed ``runs/signoff.csv``::

   git clone <main> clean && cd clean && ln -s <cache> build
   make signoff SIGNOFF_FLAGS=--release

It started at 07:13, under ``/usr/bin/time -v``, and ended at 11:35 (4 h 21 min) with
exit status 0 (``EXIT 0`` in its log; 20.9 GB of peak resident memory in one process).
Commit ec4c1a2 holds the mended bad cases of the ECO's route check (commits 6fcf495 and
682f564) and, apart from them, the sources of commit 68e6222 (record 32).

Layout and views
----------------

All three stamps matched: the base stage (``stamp matches, 118 files taken as
current``, with the flow's GDS merge redone), release 1.0's variant ``eco`` and release
1.1's variant ``refresh`` (``the ECO layout stands``). So no layout was built again:
release 1.1's layout is the one that run ``refresh_clean`` built in record 32. ``make
refresh-rtl`` and ``make views`` ran from 07:14 to 07:37.

Command
-------

Run ``release_refresh`` started at 07:37 and wrote its report at 09:52 (2 h 15 min;
``routing`` came last, at 8,091 s)::

   signoff run signoff/maizet_prach_refresh.toml -D variant=refresh -D synth_variant=refresh \
     --release --out build/signoff/maizet_prach

Verdict, from the log of ``make signoff``::

   SIGNOFF PASS maizet_prach_refresh: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` says ``"verdict": "PASS"``, ``"release": true`` and ``"not_run": []``.
``signoff/pending`` lists no row for ``maizet_prach_refresh``; its three rows name
``maizet_prach`` (release 1.0's RTL and the base layout).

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
   PASS  exceptions   3 of 3       PASS  goals        5 of 5       PASS  record      19 of 19
   N/A   rebuilt, antenna, levels, faults

``record`` compares the 17 figures that run ``signoff_refresh`` (record 32) wrote under
the name ``maizet_prach_refresh`` in ``runs/signoff.csv``, and finds each again::

   setup_slack_ns   0.003284, recorded as 0.003284 (within 0.0407)
   hold_slack_ns    0.00358, recorded as 0.00358 (within 0.0407)
   power_mw         115.36, recorded as 115.36 (within 2.31)
   die_area_um2     82693, recorded as 82692 (within 1.65e+03)
   wire_length_um   9.3064e+05, recorded as 9.3064e+05 (within 1.86e+04)
   synth_cells      1.2792e+05, recorded as 1.2792e+05 (within 2.56e+03)
   listed           0 figures are not in runs/signoff.csv (--record writes them)
   measured         0 recorded figures were not measured

The run does not write ``runs/signoff.csv``; the clone's checkout was unchanged after it
(``git status`` printed nothing).

Figures from ``report.json``, all equal to those of run ``signoff_refresh``::

   bench         18 of 18, run case=refresh_reset,seed=1 among them: BENCH PASS
   coverage      lines 98.94 % (2418 of 2444), branches 98.18 % (970 of 988)
   mutants       93.3 % (28 of 30), control 95 % (19 of 20)
   frozen        ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
                 cells_added 3, cells_removed 0, cells_resized 6, cells_moved 0, nets_rerouted 10
   goals         slot_lane_cycles 46597 (80000), bench_refresh_cycles 808 (3000),
                 die_area_um2 82693 (82800), cells_added 3 (3), nets_rerouted 10 (10)
   setup/func    +3.28 ps SS, +258.0 ps TT, +384.0 ps FF
   hold/func     +20.1 ps SS, +14.2 ps TT, +8.2 ps FF
   hold/shift    +6.3 ps FF (core_tone[114]); output hold +3.6 ps FF at report_data[46]
   routing       0 of 151795 signal nets open, 0 violations, 0 shorts, 0 nets above M7
   power         115.4 mW on case=workload,seed=1, mode func, TT; 100 % of 519,578 pins annotated
   ir            1.6826 % VDD, 1.341 % VSS, 0.26157 % VDDA, 0.67871 % VSSA

Own checks, read-back and pin order
-----------------------------------

Run ``own_release_refresh``, in the same ``make signoff`` after the command (09:52 to
11:01): ``make own-checks FLOW_VARIANT=refresh``, ``make views-check``, ``make
views-check-bad``, ``make pin-order`` and ``make pin-order-bad``::

   FOUR-STATE PASS (rtl) and FOUR-STATE PASS (netlist)
   SCAN SHIFT PASS 8 chains
   PASS  south_order            212 pins from flow/pins/south.txt, 0 out of order
   PASS  scan_flops             20206 scan registers, 0 plain registers with a scan twin
   PASS  reset_crossing_cover   0 of 1463 crossing paths from 20 reset registers have no bound
   Clock slew:  20237 sink  pins, worst   55.7 ps   (typical corner, func and shift)
   Standard cells: 29319 LVT, 101598 RVT, 18849 SLVT
   PASS  slvt_share             12.6% SLVT against 35%
   PASS  core_clk_insertion     max 486.9 ps against 500 ps   (slow corner)
   PASS  core_clk_skew          90.5 ps against 100 ps        (slow corner)
   PASS own checks
   PASS  tone and report ports  largest difference 1.9 ps (report_data[59] setup), 0 checks with a path on one side only
   PASS  lef outline            362.448 x 228.150 um
   PASS  lef signal pins        316 pins as in the layout, on M4 west and M5 south and north
   PASS read-back rejects a view whose tone arcs are 25 ps late
   PASS read-back rejects an abstract with tone_valid and tone_ready swapped
   PASS  south pin order        west to east as listed
   FAIL  south pin order        2 positions differ, first position 142: tone_valid where the list has tone_ready
   PASS pin order check rejects south_swapped.txt

The ``FAIL`` line is the pin order check on its bad input, as the next line says. These
figures equal those of run ``own_refresh`` (record 32).

Route check bad cases
---------------------

``make refresh-route-check-bad`` came last (11:01 to 11:35), with all five broken copies
in one run for the first time. The good database, checked once into the folder ``bad``,
passed (``result: open nets 0, DRC markers 0, new DRC markers 0``), and each copy was
rejected with its own line::

   drop_route_segment   [eco] OPEN _025616_: 2 pins, 2 wire shapes in 2 pieces
                        [eco] result: open nets 1, DRC markers 2, new DRC markers 2
   widen_route_via      NEW: violation type: Rect Only | srcs: net:_025616_ ... on Layer M2 (three markers)
                        [eco] result: open nets 0, DRC markers 3, new DRC markers 3
   drop_held_segment    CHANGED _000000_: 1 shapes lost, 0 gained, 0 pins differ
                        [compare] held nets: 151789 compared, 2960499 shapes, 1 changed
                        [compare] result: FAIL
   move_instance        [eco] OPEN _025620_: 3 pins, 11 wire shapes in 2 pieces
                        [eco] OPEN _063529_: 6 pins, 81 wire shapes in 2 pieces
                        [eco] result: open nets 2, DRC markers 4, new DRC markers 4
   move_held_instance   MOVED _118911_: INVx1_ASAP7_75t_SL 331884 64800 R0 PLACED -> INVx1_ASAP7_75t_SL 331938 64800 R0 PLACED
                        [compare] instances: 1394582 before, 1394573 after, 1 moved, 0 removed, 0 added, 15 listed as the ECO's own
                        [compare] result: FAIL
   PASS refresh-route-check-bad: every broken copy fails for its own reason

The ECO's own reports in the variant's report folder (``check_drc.rpt``,
``refresh_routed.dump``) kept their times from record 32: the bad cases wrote only into
``bad``.

What this run decides
---------------------

``make signoff`` from a clean checkout of commit ec4c1a2 built (by stamp) release 1.0's
and release 1.1's layouts, the views, ran the command under the release bars with
release 1.1's configuration (SIGNOFF PASS, 30 groups, ``record`` 19 of 19), and every
own check, the view read-back, the pin order check and the bad cases of all three, and
ended with exit status 0. Release 1.1 is commit ec4c1a2, layout ``refresh``.

Not done in this run: no layout was rebuilt from an empty build folder (the stamps
matched; release 1.1's ECO was last built in full by run ``refresh_clean``, record 32),
and the run was on this machine only.

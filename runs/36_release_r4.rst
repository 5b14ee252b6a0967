Release 1.2: make signoff under the release bars from a clean checkout of commit a83ce78
=========================================================================================

Run ``make_release_r4`` is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit a83ce78 beside the main checkout, with ``build`` linked by hand to the machine's
build cache, as a later session gets it. ``make signoff`` defaults to the mended RTL's
layout (``SIGNOFF_VARIANT=eco``, configuration ``signoff/maizet_prach_eco.toml``);
``SIGNOFF_FLAGS=--release`` makes the command judge the release bars in place of
``--record``, so its ``record`` group compares the figures with the committed
``runs/signoff.csv`` (written by run ``signoff_r4``, record 35)::

   git clone <main> release && cd release && ln -s <cache> build
   make signoff SIGNOFF_FLAGS=--release

It started at 20:58 under ``/usr/bin/time -v`` and ended at 23:43 (2 h 45 min) with exit
status 0 (``EXIT 0`` in its log; 21.4 GB of peak resident memory in one process). Commit
a83ce78 holds the sources of commit 4c49ddc (record 35); what it adds to them is text
only: record 35 and its run files, the README, and the integration guide, specification
and interface specification (``git diff --stat 4c49ddc a83ce78`` lists no source, script
or constraint).

Layout and views
----------------

Both stamps matched: the base stage (``stamp matches, 118 files taken as current``; the
flow's ``cts`` target had nothing to do) and the ECO variant ``eco`` (``the stamp of
.../eco matches, the ECO layout stands``). So no layout was built again: the layout is
``eco_r4``, which ``make signoff`` at commit 4c49ddc built on the base of run
``final_r3`` (record 35). ``make views`` wrote the abstract, the three corners' timing
views and parasitics, each corner in a session of its own, and both modes' constraints,
from 20:59 to 21:13.

Command
-------

Run ``release_r4`` started at 21:13 and wrote its report at 22:49 (96 min; ``routing``
came last, at 5,776 s)::

   signoff run signoff/maizet_prach_eco.toml -D variant=eco --release \
     --out build/signoff/maizet_prach

Verdict, from the log of ``make signoff`` (signoff 1.6d)::

   SIGNOFF PASS maizet_prach: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` says ``"verdict": "PASS"``, ``"release": true`` and ``"not_run": []``.
``signoff/pending`` is empty. Groups, with the time at which each ended::

   PASS  lock         2 of 2         0 s     PASS  size         2 of 2        44 s
   PASS  bench       18 of 18       73 s     PASS  structure    7 of 7        96 s
   PASS  design      14 of 14      120 s     PASS  coverage     3 of 3       270 s
   PASS  placement    4 of 4       279 s     PASS  equiv        6 of 6       316 s
   PASS  mutants      3 of 3       350 s     PASS  crossings   11 of 11      572 s
   PASS  frozen       6 of 6       610 s     PASS  gatesim     24 of 24     1022 s
   PASS  drc          3 of 3      1317 s     PASS  power        5 of 5      1416 s
   PASS  rtl          7 of 7      2070 s     PASS  lvs          7 of 7      2579 s
   PASS  grid        11 of 11     3359 s     PASS  parasitics   3 of 3      3729 s
   PASS  electrical  13 of 13     3729 s     PASS  slack       42 of 42     3734 s
   PASS  corners     11 of 11     3735 s     PASS  constrained 19 of 19     4964 s
   PASS  exceptions   3 of 3      4965 s     PASS  clocks      13 of 13     4965 s
   PASS  sdc         23 of 23     4965 s     PASS  ir           4 of 4      5103 s
   PASS  macros      23 of 23     5110 s     PASS  routing      5 of 5      5776 s
   PASS  goals        3 of 3                 PASS  record      19 of 19
   N/A   rebuilt, antenna, levels, faults

``record`` compares the figures that run ``signoff_r4`` wrote in ``runs/signoff.csv``
and finds each again, among them::

   listed            0 figures are not in runs/signoff.csv (--record writes them)
   measured          0 recorded figures were not measured
   setup_slack_ns    0.003427, recorded as 0.003427 (within 0.0407)
   hold_slack_ns     0.005956, recorded as 0.005956 (within 0.0407)
   power_mw          115.94, recorded as 115.94 (within 2.32)
   die_area_um2      82693, recorded as 82692 (within 1.65e+03)
   synth_cells       1.3138e+05, recorded as 1.3138e+05 (within 2.63e+03)
   timed_endpoints   91563, recorded as 91563 (within 1.83e+03)

The run does not write ``runs/signoff.csv``; the clone's checkout was unchanged after it
(``git status --short`` printed nothing).

Figures from ``report.json``, all equal to those of run ``signoff_r4`` (record 35)::

   bench         18 of 18 BENCH PASS; slot 46597 cycles, refresh 808 cycles, 1 lane
   coverage      lines 99.15 % (2459 of 2480), branches 98.49 % (976 of 991)
   mutants       93.3 % (28 of 30), control 95 % (19 of 20)
   frozen        ports, logic, placement, pins, pin_order, outline: 0 changes each
                 cells_added 6, cells_removed 0, cells_resized 336, cells_moved 0, nets_rerouted 12
   goals         slot_lane_cycles 46597 (80000), bench_refresh_cycles 808 (3000),
                 die_area_um2 82693 (82800)
   setup/func    +3.43 ps SS, +260.9 ps TT, +395.7 ps FF
   hold/func     +20.4 ps SS, +15.5 ps TT, +8.8 ps FF
   hold/shift    +6.0 ps FF
   clocks        clock_slew_ps 55.5, clock_skew_ns 0.299, port_skew_ns 0.245 (the command's figures)
   routing       0 of 155720 signal nets open, 0 violations, 0 shorts, 0 nets above M7
   wire length   965,476 um, 1,465,513 vias
   power         115.9 mW (case=workload,seed=1, mode func, TT)
   ir            1.0514 % VDD, 1.3159 % VSS, 0.26157 % VDDA, 0.67843 % VSSA

Own checks, read-back and pin order
-----------------------------------

Run ``own_release_r4``, in the same ``make signoff`` after the command (22:49 to 23:43):
``make own-checks FLOW_VARIANT=eco``, ``make views-check``, ``make views-check-bad``,
``make pin-order`` and ``make pin-order-bad``::

   FOUR-STATE PASS (rtl) and FOUR-STATE PASS (netlist)
   SCAN SHIFT PASS 8 chains
   PASS  reset_crossing_cover   0 of 1457 crossing paths from 20 reset registers have no bound
   Clock slew:  20849 sink  pins, worst   55.5 ps   (typical corner, func and shift)
   PASS clock slew at every corner and mode
   Standard cells: 29791 LVT, 105219 RVT, 18676 SLVT
   PASS  slvt_share             12.2% SLVT against 35%
   PASS  core_clk_insertion     max 499.2 ps against 500 ps   (slow corner)
   PASS  core_clk_skew          89.0 ps against 100 ps        (slow corner)
   PASS  core_clk_insertion     max 300.3 ps against 500 ps   (fast corner)
   PASS  core_clk_skew          58.1 ps against 100 ps        (fast corner)
   PASS own checks
   PASS  tone and report ports  largest difference 3.0 ps (report_data[58] setup)   SS
   PASS  tone and report ports  largest difference 2.6 ps (report_data[58] setup)   TT
   PASS  tone and report ports  largest difference 2.4 ps (report_data[58] setup)   FF
   PASS  lef outline            362.448 x 228.150 um
   PASS  lef signal pins        316 pins as in the layout, on M4 west and M5 south and north
   PASS read-back rejects a view whose tone arcs are 25 ps late
   PASS read-back rejects an abstract with tone_valid and tone_ready swapped
   PASS  south pin order        west to east as listed
   PASS pin order check rejects south_swapped.txt

The ``FAIL`` lines of the log between these are the checks on their bad inputs, each
followed by its ``PASS ... rejects`` line. These figures equal those of run ``own_r4``
(record 35); the core clock's insertion delay at SS is still 0.8 ps inside its target.

ECO clock route check bad cases
-------------------------------

Run ``clock_bad_release_r4`` is ``make eco-clock-check-bad`` in the same clone at
commit a83ce78, side by side with the run above (21:05 to 21:43, 38 min, exit status
0, 5.4 GB peak). It reads the variant's ``6_eco_base.odb`` and writes only into the
variant's folder ``clock_bad``, which the command does not read. Each broken copy was
rejected for its own reason, as in run ``clock_bad_r4`` (record 35)::

   drop_route_segment   [eco] OPEN clknet_sram_0: 2 pins, 2 wire shapes in 2 pieces
                        [eco] result: open nets 1, DRC markers 2, new DRC markers 2
   widen_route_via      NEW: violation type: Short | srcs: net:clknet_sram_0 net:VSS ... on Layer M2
                        [eco] result: open nets 0, DRC markers 4, new DRC markers 4
   drop_held_segment    CHANGED _000000_: 1 shapes lost, 0 gained, 0 pins differ
                        [compare] held nets: 155712 compared, 3035154 shapes, 1 changed
                        [compare] result: FAIL
   move_instance        [eco] OPEN clknet_sram_0: 2 pins, 3 wire shapes in 2 pieces
                        [eco] OPEN eco_clock_net_0: 2 pins, 6 wire shapes in 2 pieces
                        [eco] result: open nets 2, DRC markers 2, new DRC markers 2
   move_held_instance   MOVED _121993_: INVx1_ASAP7_75t_R 237384 202230 MX PLACED -> ... 237438 202230 MX PLACED
                        [compare] instances: 1379651 before, 1379633 after, 1 moved, 0 removed, 0 added, 30 listed as the ECO's own
                        [compare] result: FAIL
   PASS eco-clock-check-bad: every broken copy fails for its own reason

This check is not part of ``make signoff``; it ran as its own target.

Integration guide
-----------------

The integration guide now gives release 1.2's figures, each read from this run's files:
the power and IR drop from ``report.json``; the clock insertion delays from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge) of
``maizet_prach_{slow,typical,fast}.lib``; the scan chains from the scan shift lines of
the own checks (chains 0 to 7: 1,226, 331, 3,211 and five of 3,210 registers, 20,818 in
all, as ``scan_flops`` counts); and the read-back table from the logs of ``make
views-check`` (``build/views/check/flat_*.log``, ``view_*_sta.log``, ``sdc_*.log``).
``make pin-table VIEWS_VARIANT=eco VIEWS_DIR=build/views PIN_TABLE_LAYOUT=eco_r4`` wrote
``doc/integration_pins.rst`` from this run's pin list; only the layout's name in it
changed, so every pin and bump site stands where it stood on ``eco_l5``.

What this run decides
---------------------

``make signoff`` from a clean checkout of commit a83ce78 took (by stamp) the base layout
and the ECO layout ``eco_r4``, wrote the views, ran the command under the release bars
(SIGNOFF PASS, 30 groups, ``record`` 19 of 19), and every own check, the view
read-back, the pin order check and the bad cases of the last two, and ended with exit
status 0. Release 1.2 is commit a83ce78, layout ``eco_r4``.

Not done in this run: no layout was rebuilt from an empty build folder (the stamps
matched; the base was last built in full by run ``final_r3`` at commit 72b1f22, and the
ECO by run ``eco_r4`` at commit 4c49ddc, record 35), and the run was on this machine
only.

Release run: make signoff from a clean checkout of commit 8a60e77
==================================================================

Run ``release_clean`` is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 8a60e77 beside the main checkout, with ``build`` linked by hand to the machine's
build cache, as a later session gets it. ``SIGNOFF_FLAGS=--release`` makes the command's
run judge the release bars in place of ``--record``; its ``record`` group then compares
the figures with the committed ``runs/signoff.csv`` of run ``signoff_eco_l5``. So one
run is both the clean-checkout ``make signoff`` and the one ``signoff run --release`` of
this layout::

   git clone <main> clean && cd clean && ln -s <cache> build
   make signoff SIGNOFF_FLAGS=--release

Before it
---------

The cache held the stamped base results of run ``final_l2`` and the variants of the
earlier ECO runs. Its variant ``eco`` (layout ``eco_l2``, superseded) was deleted
before the run, together with its logs, reports and objects, so that the ECO of this
run was built into an empty variant.

Two attempts came first and decided nothing about the layout:

- A dry run, ``make -n signoff``, in the main checkout ran for 30 min before it was
  stopped. ``make -n`` still runs each recipe line that calls ``$(MAKE)``; in
  ``flow-eco`` that line also wrote the ECO's content stamp into the stale variant
  ``eco``, and in ``signoff`` it started the command on that variant. The stamp and the
  variant were deleted (above), and commit cdc78d8 now refuses ``make -n`` of
  ``signoff``, ``own-checks``, ``flow-eco`` and ``clock-slew``.
- The first clean clone was made in a cache folder. Its base stamp matched, the ECO
  ran into variant ``eco`` (00:27 to 01:17, 50 min) and the views were built, but the
  command printed ``N/A lock`` there, since the specification's locked limits are
  found only beside the main checkout. That run (``release_clean_a``) was stopped at
  the start of the command, and the clone made again beside the main checkout.

Layout
------

In the first clone the base stage found its stamp (``stamp matches, 136 files taken as
current``) and redid only the flow's GDS merge (47 s). The ECO then ran in full into
variant ``eco`` (run ``eco_clean``, 50 min): extraction, the six surveys, 515
threshold-voltage swaps, 54 hold buffers, 22 via moves and 22 notch fills, as in
``eco_l5``. Its results equal those of ``eco_l5`` (variant ``eco_pt``)::

   cmp eco/6_final.def eco_pt/6_final.def      same
   cmp eco/6_final.v   eco_pt/6_final.v        same
   eco_survey_*.txt                            same
   6_final.sdc     the same lines; two set_timing_derate lines of one SRAM in another order
   6_final.spef    the same apart from its header

In the second clone both stamps matched: ``flow-eco: the stamp of ... eco matches, the
ECO layout stands``. ``make eco-rtl`` and ``make views`` ran again there, and then the
command.

Command
-------

The command's run started at 02:14 in the second clone and ended at 05:06, after
2 h 52 min (``routing`` came last, at 10,321 s)::

   signoff run signoff/maizet_prach_eco.toml -D variant=eco --release --out build/signoff/maizet_prach

Verdict, from the log of ``make signoff``::

   SIGNOFF PASS maizet_prach: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` of the run says ``"verdict": "PASS"``, ``"release": true`` and
``"not_run": []``.

Groups::

   PASS  lock         2 of 2       PASS  design      14 of 14      PASS  bench       18 of 18
   PASS  coverage     3 of 3       PASS  mutants      3 of 3       PASS  gatesim     24 of 24
   PASS  size         2 of 2       PASS  equiv        6 of 6       PASS  rtl          7 of 7
   PASS  structure    7 of 7       PASS  crossings   11 of 11      PASS  frozen       6 of 6
   PASS  placement    4 of 4       PASS  macros      23 of 23      PASS  grid        11 of 11
   PASS  routing      5 of 5       PASS  power        5 of 5       PASS  ir           4 of 4
   PASS  drc          3 of 3       PASS  lvs          7 of 7       PASS  corners     11 of 11
   PASS  parasitics   3 of 3       PASS  slack       42 of 42      PASS  clocks      13 of 13
   PASS  electrical  13 of 13      PASS  sdc         23 of 23      PASS  constrained 19 of 19
   PASS  exceptions   3 of 3       PASS  goals        3 of 3       PASS  record      19 of 19

``record`` is judged here, as ``--record`` is not given: every one of the 17 figures of
``runs/signoff.csv`` (run ``signoff_eco_l5``) is found again, most of them exactly::

   setup_slack_ns   0.003284, recorded as 0.003284 (within 0.0407)
   hold_slack_ns    0.00358, recorded as 0.00358 (within 0.0407)
   power_mw         115.36, recorded as 115.36 (within 2.31)
   die_area_um2     82693, recorded as 82692 (within 1.65e+03)
   wire_length_um   9.3058e+05, recorded as 9.3058e+05 (within 1.86e+04)
   listed           0 figures are not in runs/signoff.csv (--record writes them)
   measured         0 recorded figures were not measured

Other figures of the run, all equal to those of run ``signoff_eco_l5``::

   setup/func/SS   +3.3 ps      hold/func/FF  +8.2 ps      hold/shift/FF (output) +3.6 ps
   drop/VDD        1.6826 %     drop/VSS      1.341 %      drop/VDDA 0.26157 %  drop/VSSA 0.67871 %
   router_violations 0          drc_violations 0           nets_rerouted 22 (resized 519, moved 0, added 0)
   lines 98.9 %, branches 98.2 %, mutants 90 %, control mutants 95 %

The ``lock`` group passed here (2 of 2); in the first clone it had printed ``N/A``.

Own checks
----------

The own checks, the view read-back, the pin order check and their bad cases ran after
the command in the same ``make signoff``, which ended at 06:29 with exit status 0
(4 h 45 min in the second clone, 18.6 GB of peak resident memory in one process)::

   FOUR-STATE PASS (rtl) and FOUR-STATE PASS (netlist)
   SCAN SHIFT PASS 8 chains, order in .../build/flow/reports/asap7/maizet_prach/eco/scan_chains.txt
   PASS  south_order            212 pins from flow/pins/south.txt, 0 out of order
   PASS  scan_flops             20206 scan registers, 0 plain registers with a scan twin
   PASS  reset_crossing_cover   0 of 1457 crossing paths from 20 reset registers have no bound
   Clock slew:  20237 sink  pins, worst   55.7 ps        (typical corner, func and shift; limit 60 ps)
   PASS  slvt_share             12.6% SLVT against 35%
   PASS  core_clk_insertion     max 486.9 ps against 500 ps   (slow corner)
   PASS  core_clk_skew          90.5 ps against 100 ps        (slow corner)
   PASS own checks
   PASS  tone and report ports  largest difference 1.9 ps (report_data[59] setup), 0 checks with a path on one side only
   PASS views read back at slow typical fast
   PASS read-back rejects a view whose tone arcs are 25 ps late
   PASS read-back rejects an abstract with tone_valid and tone_ready swapped
   PASS  south pin order        west to east as listed
   PASS pin order check rejects south_swapped.txt
   EXIT 0

These are the figures of run ``own_eco_l5`` on the same layout.

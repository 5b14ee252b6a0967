Sign-off of layout eco_l3
=========================

Run ``release_eco_l3`` is one whole run of the command on layout ``eco_l3`` (record 22),
in one process and with the release bars::

   signoff run signoff/maizet_prach_eco.toml -D variant=eco_hb --release --out build/signoff/release_eco_l3

It used the configuration and the patched RTL of commit 4109f0a (``make eco-rtl`` had
written ``build/eco``), with ``signoff/pending`` still holding the ``slack`` row of
run ``signoff_eco``; the ``rtl`` row had been removed after run ``rtl_eco_patch``. A
release run compares the figures with ``runs/signoff.csv`` and cannot renew them
(``--record`` is refused with ``--release``), so the file still holds the figures of
run ``signoff_eco``. The run started at 13:38 and ended at 16:18, after 2 h 40 min; ``routing`` finished last.

Verdict
-------

::

   SIGNOFF FAIL maizet_prach (not signed off): 28 passed; failed: routing, slack;
   not applicable: antenna, rebuilt, levels, faults

Groups
------

::

   PASS  lock         2 of 2       PASS  design      14 of 14      PASS  bench       18 of 18
   PASS  coverage     3 of 3       PASS  mutants      3 of 3       PASS  size         2 of 2
   PASS  structure    7 of 7       PASS  equiv        6 of 6       PASS  rtl          7 of 7
   PASS  crossings   11 of 11      PASS  gatesim     24 of 24      PASS  frozen       6 of 6
   PASS  placement    4 of 4       PASS  grid        11 of 11      PASS  macros      23 of 23
   PASS  lvs          7 of 7       PASS  drc          3 of 3       PASS  power        5 of 5
   PASS  parasitics   3 of 3       PASS  corners     11 of 11      PASS  ir           4 of 4
   PASS  electrical  13 of 13      PASS  clocks      13 of 13      PASS  sdc         23 of 23
   PASS  constrained 19 of 19      PASS  exceptions   3 of 3       PASS  goals        3 of 3
   PASS  record      19 of 19
   FAIL  slack       42 of 43
         fail pending/*: nothing fails under the pending row maizet_prach:slack: remove the row
   FAIL  routing      4 of 5
         fail rules/NS_Metal/M1: 22 in routing/violations.txt: net77435 at 17.543 139.010 um,
              net77436 at 52.103 166.550 um, report_data[15] at 239.375 3.820 um and 19 more
   N/A   antenna, rebuilt, levels, faults

   figures: setup_slack_ns=0.003284 hold_slack_ns=0.00358 power_mw=115.36 wire_length_um=9.3058e+05
            die_area_um2=82693 cell_area_um2=22176 bench_slot_cycles=46597 bench_refresh_cycles=808

What it shows
-------------

- ``slack``: every timing item passes. The worst figures are functional setup
  +3.3 ps at SS, functional hold +8.2 ps at FF, shift-mode output hold +41.7 ps at SS,
  +18.1 ps at TT and +3.6 ps at FF (``report_data[46]``, -17.4 ps on ``eco_l2``), and
  shift-mode hold +6.3 ps at FF (the scan input from ``scan_in[7]`` no longer leads).
  The group fails only on its pending row, which named the misses of ``eco_l2`` and
  which nothing failed under; the row is removed.
- ``rtl`` passes against the patched RTL, as in run ``rtl_eco_patch`` on ``eco_l2``.
- ``frozen`` passes: no port, register, placed cell, pin or outline changed against the
  base layout. The 34 fillers beside the ``HB1xp67`` cells and the 54 hold buffers count
  as no change of placement and logic.
- ``drc`` and ``lvs`` pass with the kit's deck on the GDS with the hold buffers.
- ``routing`` fails on 22 markers of the router's checker, ``NS Metal`` on M1, one at
  each buffer that only the relaxed via rule of record 22 let through: the 20 report
  port buffers and the 2 buffers on the path from ``scan_in[7]`` whose ``Y`` via cut
  stands 4 nm off the end of the new cell's pin bar. The via's pad overlaps the bar by
  14 x 11 nm, 17.8 nm across, under the 18 nm width of M1; on ``BUFx2`` the overlap
  was 17 x 11 nm (20.2 nm across) and gave no marker. No marker stands at the 32
  buffers that the strict rule takes. The kit's DRC deck passes all of them, and LVS
  too. Without the 22 swaps the strict rule left 12 report outputs short of shift-mode
  hold by up to -16.1 ps at FF (first version, record 22). The item stands in
  ``signoff/pending``.
- ``record``: the figures lie within 2% of ``runs/signoff.csv`` (of run ``signoff_eco``).

A patch that did not mend it
----------------------------

After the run, one mend was tried on a copy of the layout (run ``patch_routing``): a
script outside the repository added to each of the 22 nets a special wire on M1 that
covers the via's pad and the pin bar over their whole width (for example x 0.144 to
0.162 um and y 0.027 to 0.056 um of the cell), wrote the database as variant
``eco_patch``, and ``signoff run ... -D variant=eco_patch --only routing`` judged it.
The checker's tiles that it had finished when the run was stopped still held
``NS Metal`` at all 22 nets, with the same 14 x 11 nm boxes: the checker judges the
overlap of the router's pad with the pin bar itself, whatever else covers it. The mend
therefore needs the via moved onto the bar or new wires for these nets.

Own checks and views
--------------------

The own checks, the views and their read-back ran beside it on the same layout
(run ``own_eco_l3`` and ``views_eco_l3``)::

   make views VIEWS_VARIANT=eco_hb
   make own-checks FLOW_VARIANT=eco_hb          PASS own checks
   make views-check VIEWS_VARIANT=eco_hb        every item passes at SS, TT and FF
   make views-check-bad VIEWS_VARIANT=eco_hb    fails, as it must (tone arcs 25 ps late; swapped pins)
   make pin-order VIEWS_VARIANT=eco_hb          passes
   make pin-order-bad VIEWS_VARIANT=eco_hb      fails, as it must (one swapped pair)

Excerpts::

   four-state PASS (rtl, the patched copy in build/eco/rtl) and PASS (netlist)
   SCAN SHIFT PASS 8 chains
   PASS  slvt_share             12.6% SLVT against 35%
   PASS  core_clk_insertion     max 486.9 ps against 500 ps        (slow corner)
   PASS  core_clk_skew          90.5 ps against 100 ps             (slow corner)
   PASS clock slew func typical: every judged pin within 60 ps     (sinks 55.7 ps)
   PASS clock slew shift typical: every judged pin within 60 ps
   PASS  tone and report ports  largest difference 1.9 ps (report_data[59] setup)
   PASS  lef supply pins        ports on M9 at every bump site: 148 VDD, 1 VDDA, 149 VSS, 1 VSSA

A whole ``make signoff`` from a clean checkout was not run: it builds the base layout
from synthesis (5 h 25 min for ``final_l2``) and the ECO before the command, which
together pass the eight hours of a session on this machine.

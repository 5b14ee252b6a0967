Sign-off of layout eco_l5
=========================

Run ``signoff_eco_l5`` is one whole run of the command on layout ``eco_l5`` (record 25),
with the configuration of commit b746725, whose ``signoff/pending`` is empty, and with
its figures recorded::

   signoff run signoff/maizet_prach_eco.toml -D variant=eco_pt --record --out build/signoff/signoff_eco_l5

``make eco-rtl`` had written ``build/eco`` from the same sources. The run started at
20:52 and ended at 23:10, after 2 h 18 min; until 21:03 it shared the machine with the run
of record 25, which the kernel then ended for memory. The views, their read-back and
the own checks ran beside it (run ``own_eco_l5``).

Verdict
-------

::

   SIGNOFF PASS maizet_prach: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Groups
------

::

   PASS  lock         2 of 2       PASS  design      14 of 14      PASS  bench       18 of 18
   PASS  coverage     3 of 3       PASS  mutants      3 of 3       PASS  gatesim     24 of 24
   PASS  size         2 of 2       PASS  equiv        6 of 6       PASS  rtl          7 of 7 
   PASS  structure    7 of 7       PASS  crossings   11 of 11      PASS  frozen       6 of 6 
   PASS  placement    4 of 4       PASS  macros      23 of 23      PASS  grid        11 of 11
   PASS  routing      5 of 5       PASS  power        5 of 5       PASS  ir           4 of 4 
   PASS  drc          3 of 3       PASS  lvs          7 of 7       PASS  corners     11 of 11
   PASS  parasitics   3 of 3       PASS  slack       42 of 42      PASS  clocks      13 of 13
   PASS  electrical  13 of 13      PASS  sdc         23 of 23      PASS  constrained 19 of 19
   PASS  exceptions   3 of 3       PASS  goals        3 of 3 

Not applicable: antenna, rebuilt, levels, faults, record.

Figures
-------

From ``report.json`` of the run::

   setup/func/SS          0.003284 ns (at least 0), u_correlator.u_whitener.scaled_re[1]$_DFF_P_/QN to corr_wdata[73]$_DFF_P_/D
   hold/func/FF           0.008201 ns (at least 0), u_inverter.u_engine.ring_s2[314]$_DFF_P_/QN to u_inverter.u_engine.ring_s2[311]$_DFF_P_/SI
   output_hold/shift/FF   0.00358 ns (at least 0), report_data[46]$_DFF_P_/QN to report_data[46]
   output_hold/shift/TT   0.018074 ns (at least 0), report_data[46]$_DFF_P_/QN to report_data[46]
   output_hold/shift/SS   0.041677 ns (at least 0), report_data[46]$_DFF_P_/QN to report_data[46]
   hold/shift/FF          0.006324 ns (at least 0), u_tone_fifo.mem_xq[4][114]$_DFF_P_/QN to core_tone[114]$_DFF_P_/D
   drop/VDD               1.6826 % (at most 2), 11.8 mV at clkbuf_leaf_201_core_clk (127.818, 33.75)
   drop/VSS               1.341 % (at most 2), 9.39 mV at clkbuf_leaf_201_core_clk (127.818, 33.48)
   drop/VDDA              0.26157 % (at most 2), 1.83 mV at u_pll (222.94, 215.74)
   drop/VSSA              0.67871 % (at most 2), 4.75 mV at u_pll (234.46, 215.74)
   power_mw               115.4 mW
   router_violations      0
   nets_rerouted          22 (resized 519, moved 0, added 0)

The ``record`` group is not applicable in a run with ``--record``: it wrote its 17
figures to ``runs/signoff.csv`` ("17 figures were written to runs/signoff.csv, not
compared"), which now holds this run's figures in place of those of run ``signoff_eco``.
The ``frozen`` group counts 22 rerouted nets, the nets of the 22 moved vias, and passes.

Routing
-------

The 22 ``NS Metal`` markers of run ``release_eco_l3`` and the 22 notch markers seen in
run ``signoff_eco_l4`` are gone, and the checker reports no marker that the command
judges::

   inside       pass  0 signal nets have a wire or pin wholly outside the die
   opens        pass  0 of 151792 signal nets open
   rules        pass  0 violations
   shorts       pass  0 shorts
   top_layer    pass  0 nets above M7

Own checks and views
--------------------

The own checks, the views and their read-back ran beside it on the same layout
(run ``own_eco_l5``)::

   make views VIEWS_VARIANT=eco_pt
   make views-check VIEWS_VARIANT=eco_pt        every item passes at SS, TT and FF
   make views-check-bad VIEWS_VARIANT=eco_pt    fails, as it must (tone arcs 25 ps late; swapped pins)
   make pin-order VIEWS_VARIANT=eco_pt          passes
   make pin-order-bad VIEWS_VARIANT=eco_pt      fails, as it must (one swapped pair)
   make own-checks FLOW_VARIANT=eco_pt          PASS own checks
   make pin-table VIEWS_VARIANT=eco_pt PIN_TABLE_LAYOUT=eco_l5

Excerpts::

   PASS  tone and report ports  largest difference 1.9 ps (report_data[59] setup), 0 checks with a path on one side only
   Constraints  func  setup worst slack      3.3 ps   (slow corner)
   Constraints  func  hold  worst slack      8.2 ps   (fast corner)
   FOUR-STATE PASS (rtl, the patched copy in build/eco/rtl) and FOUR-STATE PASS (netlist)
   SCAN SHIFT PASS 8 chains
   Clock slew:  20237 sink  pins, worst   55.7 ps       (typical corner, func and shift)
   PASS  slvt_share             12.6% SLVT against 35%
   PASS  core_clk_insertion     max 486.9 ps against 500 ps        (slow corner)
   PASS  core_clk_skew          90.5 ps against 100 ps             (slow corner)
   PASS  lef supply pins        ports on M9 at every bump site: 148 VDD, 1 VDDA, 149 VSS, 1 VSSA

A whole ``make signoff`` from a clean checkout was not run in this session: with the
content stamps it would skip the base flow of the cache, but the ECO (about an hour with
its survey), the views, the command (2 h 40 min or more) and the own checks still pass
the hours that were left.

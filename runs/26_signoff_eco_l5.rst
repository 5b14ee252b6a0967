Sign-off of layout eco_l5
=========================

Run ``signoff_eco_l5`` is one whole run of the command on layout ``eco_l5`` (record 25),
with the configuration of commit b746725, whose ``signoff/pending`` is empty, and with
its figures recorded::

   signoff run signoff/maizet_prach_eco.toml -D variant=eco_pt --record --out build/signoff/signoff_eco_l5

``make eco-rtl`` had written ``build/eco`` from the same sources. The run started at
20:52; until 21:03 it shared the machine with the run of record 25, which the kernel
then ended for memory. The views, their read-back and
the own checks ran beside it (run ``own_eco_l5``).

State at this commit
--------------------

The run had not finished when this record was written. By then every group but
``routing``, ``macros``, ``ir``, ``goals`` and ``record`` had passed, ``slack`` with all
42 items, and the checker's five strips at its 17 um tiling held no marker at any of the
22 moved vias (the 14 nm notch markers of run ``signoff_eco_l4`` are gone there).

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

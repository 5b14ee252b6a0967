Sign-off of the ECO layout
==========================

Run ``signoff_eco`` is the command's judgment of layout ``eco_l2`` (record 20) with
``signoff/maizet_prach_eco.toml``, which includes the base configuration and adds the
frozen table against the routed base layout. It was made as six runs of
``signoff run signoff/maizet_prach_eco.toml -D variant=eco --only ...``, each with its
own ``--out``, which together name every check group of the block. The source groups
started while the ECO's final report ran, the layout groups once its GDS was written.

.. table:: The six runs

   ============== ===================================================================== =========
   Folder         Groups                                                                Longest
   ============== ===================================================================== =========
   ``eco_source`` lock, design, bench, coverage, mutants (``--record``)                 4 min
   ``eco_logic``  gatesim, equiv, rtl, structure, crossings, size, frozen (``--record``) 34 min
   ``eco_decks``  drc, lvs                                                              32 min
   ``eco_rest``   placement, macros, grid, routing, antenna, goals, rebuilt, levels,    53 min
                  faults (``--record``)
   ``eco_goals``  bench, placement, goals (``--record``)                                4 min
   ``eco_timing`` corners, parasitics, slack, clocks, electrical, sdc, constrained,     see below
                  exceptions, power, ir (``--record``)
   ============== ===================================================================== =========

``goals`` needs the bench's and the layout's figures in one run, so it failed in
``eco_rest`` (no bench figure) and in a first ``eco_goals`` run without placement (no
die area), and passed in the third run above. A whole ``signoff run`` in one process, as
``make signoff`` makes it, has not been run on this layout.

Passed
------

::

   PASS  lock         2 of 2      PASS  design       14 of 14    PASS  bench        18 of 18
   PASS  coverage     3 of 3      PASS  mutants      3 of 3      PASS  size         2 of 2
   PASS  structure    7 of 7      PASS  equiv        6 of 6      PASS  crossings    11 of 11
   PASS  frozen       6 of 6      PASS  gatesim      24 of 24    PASS  lvs          7 of 7
   PASS  drc          3 of 3      PASS  placement    4 of 4      PASS  grid         11 of 11
   PASS  macros       23 of 23    PASS  routing      5 of 5      PASS  goals        3 of 3
   PASS  power        5 of 5      PASS  parasitics   3 of 3      PASS  corners      11 of 11
   FAIL  electrical   13 of 14    fail pending/*: nothing fails under the pending row
                                  maizet_prach:electrical: remove the row
   N/A   antenna, rebuilt, levels, faults

``frozen`` shows that the ECO changed no port, no register and no placement: ports,
logic, placement, pins, pin order and outline pass against the base layout.
``electrical`` passes every item of its own, so its pending row is removed: the four
``AO21x1`` drivers at SL bring the 8 pins of ``signoff_l2`` (up to 0.3386 ns) under
0.32 ns.

Open
----

``slack`` (OPEN, 38 of 42)::

   fail output_hold/shift/SS: -0.003064 ns, report_data[46]$_DFF_P_/QN to report_data[46];
        3 of 101 endpoints miss, by 0.003572 ns in all
   fail output_hold/shift/TT: -0.011799 ns, report_data[46]; 23 of 101 endpoints miss, by 0.1553 ns in all
   fail output_hold/shift/FF: -0.017394 ns, report_data[46]; 29 of 101 endpoints miss, by 0.3463 ns in all
   fail hold/shift/FF: -0.005588 ns, scan_in[7] to u_covariance.sram_wdata[26]$_DFF_P_/SI;
        1 of 44395 endpoints miss

Functional setup at SS (-18.98 ps on 40 endpoints in ``signoff_l2``) and functional
hold at FF (-5.4 ps) now pass. The shift-mode output hold improved from -34.4 to
-3.1 ps at SS, from -29.4 to -11.8 ps at TT and from -28.2 to -17.4 ps at FF.

``rtl`` (OPEN, 5 of 6) gives the same 67 registers as ``signoff_l2``. The ``[[retimed]]``
entry for the seed tables' index registers is applied (the check notes that no retimed
register reaches the 32 ``sample`` bits), but the registers that the moved ones feed
still fail. The causes are in the pending row.

Timing run
----------

The timing run ended its other groups after 117 minutes::

   PASS  exceptions   3 of 3      PASS  constrained  19 of 19    PASS  sdc          23 of 23
   FAIL  clocks       13 of 14    fail pending/*: nothing fails under the pending row
                                  maizet_prach:clocks: remove the row

``clocks`` passes every item, so its pending row is removed: the six clock gates at SL
bring the 45 clock pins of ``signoff_l2`` (63.3 ps at TT) under 60 ps. ``ir`` ended
after 132 minutes with the figures of ``signoff_l2``::

   PASS  ir           4 of 4 items passed, 7908 s
   drop/VDD 1.6826 %, drop/VSS 1.341 %, drop/VDDA 0.26157 %, drop/VSSA 0.67871 % (at most 2)
   figures: power_mw=115.36 period_ns=2.0345 setup_slack_ns=0.003284 hold_slack_ns=-0.017394

The run's ``--record`` wrote its figures to ``runs/signoff.csv``: setup slack
+0.003284 ns (was -0.018979), hold slack -0.017394 ns (was -0.034371) and 115.357 mW.

Own checks and views
--------------------

``make own-checks FLOW_VARIANT=eco`` ends in ``PASS own checks``:

.. table:: Own checks on ``eco_l2``

   ========================== ===================================================================
   Check                      Result
   ========================== ===================================================================
   four-state                 RTL and final netlist, 0 unknown samples
   scan shift                 8 chains (1,226, 331, 3,109 and 5 x 3,108 registers), 256 bits each
   floorplan                  every item passes, as on ``final_l2``
   reset-crossing bounds      every bound starts at its synchronizer and passes
   clock slew                 every register clock pin within 60 ps at TT, func and shift
   clock tree                 core_clk 90.5 ps skew and 486.9 ps insertion at SS, 71.0 and
                              303.8 ps at FF
   threshold voltage          12.6% SLVT of 149,763 cells against 35%
   ========================== ===================================================================

``make views VIEWS_VARIANT=eco`` built the views, and ``make views-check`` read them back
within 1.8 ps of flat timing at SS, TT and FF. ``make views-check-bad`` failed on the late
tone arcs and on the swapped abstract, ``make pin-order`` passed and ``make
pin-order-bad`` failed on the swapped pair, as they must.

ECO on layout l2
================

Run ``eco_l2`` is the scripted ECO stage (``make flow-eco``) on the routed database
of run ``final_l2``. It starts from ``6_final.odb`` of the base layout and writes the
variant ``eco``, so that ``make`` can still rebuild the base from its own scripts.
It aims at the items that sign-off run ``signoff_l2`` left open: setup, functional
hold, shift-mode output hold, data slew and clock slew.

Stages
------

.. table:: Steps of ``make flow-eco``

   ================= =================================================================
   Step              What it does
   ================= =================================================================
   ``eco-extract``   extracts the base layout in a session of its own, with the
                     platform's cut resistances
   ``eco-survey-*``  times each mode (func, shift) at each corner (SS, TT, FF) on
                     those parasitics and lists hold points under 8 ps, setup misses,
                     slew misses and clock pins over 56 ps at TT
   ``eco-repair``    swaps, sizes and inserts cells, legalizes the new and resized
                     cells, routes the touched nets, fills and writes the layout
   ``do-6_report``,  the flow's final report and GDS of the variant
   ``do-gds``
   ================= =================================================================

The extraction is identical to sign-off's, line for line apart from the header, and the
survey reproduces sign-off's figures of ``signoff_l2``: setup -18.98 ps at SS, hold
-5.44 ps at FF, shift-mode output hold -34.37 ps at SS and -29.36 ps at TT. In the first
survey runs the shift mode showed no output hold miss at all. OpenSTA honours the
condition ``(ENA) + (!ENA * SE)`` on the clock gates' CLK to GCLK arcs, so with
``scan_en`` held at 1 no edge passed the gates, and the registers behind them were
untimed and left out of the mean clock arrival. The survey now reads run-time copies of
the register libraries without that condition (120 arcs), as sign-off does.

Attempts
--------

The repair step was tried seven times. Each earlier attempt stopped before routing::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place58176/Y'
   and net 'net58175' at grid (93765, 213465): found route to 1 pins, expected 7

.. table:: Repair attempts on the routed database

   === ========================================================== ==================================
   #   Method                                                     Outcome
   === ========================================================== ==================================
   1   ``repair_timing`` after ``global_route -start_incremental`` RSZ-0074 in setup repair, 80
                                                                  moves in, WNS then -18.98 to -4.6
   2   a full ``global_route`` first, then as 1                   routes no net (every net has
                                                                  wires); RSZ-0074 at the same move
   3   ``repair_timing`` without the global router                signal 11 in
                                                                  ``GlobalRouter::addDirtyNet``
                                                                  on the first threshold swap
   4   ``global_route`` first, ``-skip_buffering``                RSZ-0074 at the same move
   5   placement estimates, then the extracted parasitics         EST-0104, inconsistent
                                                                  parasitics state
   6   own threshold swaps, each timed after ``replace_cell``     worst slack -5,563.75 ps (with
                                                                  registers), -762 ps (without)
   7   own threshold swaps by rounds, parasitics read again       see below
       after each round
   === ========================================================== ==================================

Attempt 6 showed the cause of its own numbers: after any single ``replace_cell`` the
worst slack read between -0.8 and -1.4 ns, and undoing the swap did not restore it.
The extracted parasitics of a swapped cell's nets are unusable in the timer until they
are read again, so attempt 7 reads every failing path before it swaps anything, and
reads the parasitics again after each round.

Attempt 7, in order:

- The six clock gates that drive the 70 clock pins over 56 ps at TT go from
  ``ICGx2`` to ``ICGx3``, and the four ``AO21x1`` behind the slew misses (8 pins at
  SS) to ``AO21x2``.
- Round 1 swaps 301 of the 620 cells on the worst paths of the 53 endpoints under
  3 ps one threshold faster (R to L, L to SL), leaving cells with under 30 ps of hold
  slack at their output. WNS goes from -18.98 to -3.24 ps. Round 2 swaps 48 more, and
  WNS reads +3.28 ps with no endpoint failing.
- 77 hold points of the survey and of the flow's constraints get one
  ``HB4xp67_ASAP7_75t_L`` each at their pin. The worst hold slack in the session goes
  from -5.44 to +8.20 ps.
- The 349 swaps keep their footprint and wires. The 87 new, resized or moved cells
  leave 192 nets to route, which global routing takes as the only nets without
  wires (3,592 um).

Detailed routing of those 192 nets did not finish. After 16 minutes of pin access the
router started its first iteration over the whole die, and its memory rose from
13.5 GB to the machine's 47 GB within five minutes, when the kernel killed it::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:07, memory = 31411.60 (MB).
   make[1]: *** [Makefile:839: run] Error 137

The full route of ``final_l2`` peaked at 44.3 GB, so on this machine the routed
database cannot be routed again, and an ECO that needs new wires cannot be finished
here.

Attempt 8 (the committed ECO) changes only threshold voltages, which keep every
footprint, pin and wire, so nothing is placed or routed again:

- the six clock gates and four slew drivers go to SL;
- setup rounds as in attempt 7;
- hold rounds: every cell on the shortest path to each hold point that still lacks
  slack, its launching register included, goes one threshold slower (SL to L, L to
  R), unless its output has less than 80 ps of setup slack.

Run ``eco_l2`` is ``make eco-repair`` at commit 9dc6a24 on the survey lists of the base
layout, followed by the flow's final report and GDS of the variant. It swapped 515 cells:

.. table:: Swaps of run ``eco_l2``

   ============================================= ======= =====================================
   Group                                         Cells   To
   ============================================= ======= =====================================
   clock gates over 56 ps of clock slew at TT    6       ``ICGx2_ASAP7_75t_SL``
   drivers of the 8 slew misses at SS            4       ``AO21x1_ASAP7_75t_SL``
   setup round 1 (53 endpoints under 3 ps)       301     one threshold faster
   setup round 2 (6 endpoints)                   48      one threshold faster
   hold round 1 (77 points short)                147     one threshold slower
   hold round 2 (60 points short)                9       one threshold slower
   ============================================= ======= =====================================

Figures of the ECO session (flow constraints, SS and FF), in ps::

   ECO: before the swaps         worst slack max -18.98  min -5.44  tns max -235.80
   ECO: after the setup swaps    worst slack max   3.28  min -5.44  tns max    0.00
   ECO: after the hold swaps     worst slack max   3.28  min  6.32  tns max    0.00
   ECO: 77 hold points, 53 left short

The points left short are the shift-mode outputs and two scan inputs. Their shortest
paths are a register, an inverter and the port buffer, and one threshold step on each
gains 10 to 13 ps, against the 34 ps that ``report_data[46]`` lacks at SS. Closing them
needs delay cells at the ports, which need new wires, or a clock arrival for the
report registers nearer the scan clock's mean. The flow's final report of the variant
reads +3.28 ps of setup at the slow corner and +6.32 ps of hold at the fast corner
(``scan_clk`` and ``core_clk`` groups), on the flow's constraints.

The frozen check of sign-off compares the layout with the base: ports, logic,
placement, pins, pin order and outline pass (record 21).

Next
----

The shift-mode output hold needs about 18 ps more at FF at the report outputs. In the
kit's LEF, ``HB2xp67`` has the footprint of ``BUFx2`` (0.27 x 0.27 um), an ``A`` pin
that contains ``BUFx2``'s, and a ``Y`` pin that is the part of ``BUFx2``'s east of
x = 0.202 um. Where the router's via to a port buffer's ``Y`` lands in that part, the
port buffer can become a delay cell without a new wire. Whether it does was not checked.

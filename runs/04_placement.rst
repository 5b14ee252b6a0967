Global placement at one lane
============================

The one-lane RTL of commit 3db2d97 was synthesized with Booth multipliers and
Kogge-Stone carry lookahead, floorplanned and placed to ``3_3_place_gp.odb`` with
the flow's settings. Timing is read at the slow corner with ideal clocks and
placement parasitics, with the flow SDC as it now stands.

.. table:: Synthesis and placement figures

   =============================== ======================== ===================
   Figure                          First synthesis          This run
   =============================== ======================== ===================
   transform lanes                 2                        1
   cells, all                      207,015                  143,805
   logic cells                     194,708                  132,885
   standard cell area              28,420 um2               19,599 um2
   tie cells after the floorplan   48,556                   48
   outline (core)                  422.9 x 264.3 um         373.25 x 233.28 um
   instances at placement          not reached              170,968
   standard cell area placed       not reached              21,449 um2
   utilization as placed           not reached              47.3%
   utilization with growth 1.3     not reached              54.7%
   core_clk WNS (slow)             -0.297 ns (floorplan)    -0.263 ns
   =============================== ======================== ===================

The floorplan check passes on the placed database, and global placement reports
mild congestion in its routability pass::

   [INFO GPL-0042] Number of overflowed tiles: 2140 (0.78%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.0212
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Timing
------

.. table:: Worst slack by path group at placement (slow corner)

   ============ ============ ============================================================
   Group        Worst slack  Worst endpoint
   ============ ============ ============================================================
   core_clk     -262.9 ps    ``u_covariance.cross_low[233]$_DFF_P_/D``
   fe_clk       840.9 ps     ``u_tone_fifo.wr_space_q$_SDFF_PN0_/D``
   apb_clk      4,261.1 ps   ``u_apb.staged_q[1]$_SDFFE_PN0P_/D``
   path delay   202.7 ps     ``u_covariance.valid_bits[12]$_SDFFE_PN0P_/D``
   asynchronous 743.7 ps     ``u_clock_reset.u_core_abort_reset.sync_q$_DFF_PN0_/RESETN``
   hold         -16.2 ps     ``u_inverter.u_sram.u_macro/wd_in[214]``, before hold repair
   ============ ============ ============================================================

The worst core_clk paths all end in the covariance accumulator's shared
multipliers. The worst starts at ``u_covariance.phase$_SDFF_PN0_``, whose output
passes five placement buffers (300 ps) to reach the operand selects, and then runs
through the operand mux, the partial products and the compressor tree of one
multiplier stage to ``cross_low[233]``, about 35 cells in all, arriving at
1,209 ps against a required time of 946 ps. The next endpoints
(``cross_high[222]``, ``g_square[3].u_square.high_product[22]``) fail by 256 to
263 ps on the same structure. No setting of the flow closes a path of that
depth, so the target of -0.05 ns is missed at placement. The path needs either an
operand register after the phase select or one more multiplier stage, and both
change the latency at the accumulator's own ports.

The first reading after placement showed three more faults of the constraints,
all on asynchronous paths that end at a south port through a reset:

- ``u_pll/locked`` reaches ``report_valid`` and ``tone_ready`` through the core
  reset. With the lock bound at 1,000 ps less the 920 ps output delay, the path
  failed by 474 ps.
- The APB domain's synchronized lock flag clears the front-end reset synchronizers
  and had no bound at all, so it was timed at the edge of the two unrelated clocks
  and failed by 294 ps.
- The APB reset crossing to fe_clk had the same 1,000 ps bound.

The lock and the APB-to-fe reset crossings now take one fe_clk period, like the
reset inputs, and the lock synchronizer is counted with the reset outputs.

Early sign-off
--------------

``signoff run signoff/maizet_prach.toml --early`` on the placed database passes
lock, placement (taps), constrained and exceptions, and fails sdc on five items::

   fail driver/func: clk_apb, clk_fe, clk_ref and 4 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 186 more: no [[timing.port]] gives input_ns
   fail output_delay/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 90 more: no [[timing.port]] gives output_ns
   fail driver/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 189 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail load/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 90 more: no [[timing.port]] gives load_ff (the SDC has 10)

All five ask for port budgets that the limits do not give: a driver for the clock
and reset ports in func, and budgets for every port in shift. Leaving the drivers
or the shift delays out of the SDC fails instead as "no set_driving_cell" or as
unconstrained inputs and outputs, as the earlier runs showed, so these items stay
open until the limits carry those entries. The 71 clock gate enable pins that were
unconstrained on the synthesized netlist are tied to ``scan_en`` on the placed
database and pass.

Picture
-------

``placement.png`` shows cell density in gray and the macros in blue. The macro
rows are drawn for a 305 um wide core and stand at its west part, so the east
70 um of the 373 um core holds few cells and the datapath gathers between the
south and north rows west of the center.

Not done
--------

The floorplan was not redrawn for the larger outline, and the worst paths were
not rerun through placement after the last constraint change. The timing above
was read again on the same placed database with the final SDC.

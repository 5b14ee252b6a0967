Whole sign-off run of the first routed layout
=============================================

Run ``signoff_l1_d`` is ``signoff run signoff/maizet_prach.toml -D variant=base`` on the
layout of run ``final_l1_d`` (flow of commit 3729429, RTL of commit 1e91ba3), with the
configuration of commit 297584a. It ran every check group at the SS, TT and FF corners
in both modes and took about 90 minutes on this machine. The verdict is SIGNOFF FAIL.
The command's own lines follow, with the notes shortened.

Checks that passed::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  macros       23 of 23 items passed
   PASS  goals        2 of 2 items passed
   N/A   antenna      the kit has no antenna rules

Checks that failed::

   FAIL  structure    4 of 6 items passed
         fail constant_output: 7 constant outputs not listed under [[allow]] ...
         fail unread_input: 2 unread inputs not listed ...: apb_paddr[0], apb_paddr[1]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 4067 crossings with no [[crossing]] entry ...
   FAIL  equiv        4 of 6 items passed
         fail registers: 20187 of 20200 registers' next states differ from the synthesised netlist ...
   FAIL  gatesim      12 of 24 items passed
         fail synth/case=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
   FAIL  rtl          2 of 6 items passed
         fail registers: 20100 of 20183 registers' next states differ from the RTL ...
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDDA to VSS
   FAIL  drc          3 of 4 items passed
         fail rule/M9.W.5: 35 of 'Max. width of M9 : 2000nm' at (63.86, 163.86) ...
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 13 pins over; worst _227465__clone_13/SE 0.3268 ns (at most 0.32) ...
         fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  slack        38 of 42 items passed
         fail setup/func/SS: -0.023207 ns (at least 0), u_correlator.u_whitener.step[0]$_SDFF_PP1_/QN
              to u_correlator.u_whitener.g_mult[3].u_lower.b[3]$_DFF_P_/D; 11 of 44408 endpoints miss
         fail output_hold/shift/SS: -0.04002 ns (at least 0), u_tone_fifo.wr_space_q$_SDFF_PN0_/QN to tone_ready
         fail output_hold/shift/TT: -0.033937 ns ...
         fail output_hold/shift/FF: -0.033492 ns ...
   FAIL  clocks       12 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.084155 ns (at most 0.05), u_clock_reset.u_core_reset.sync_q$_DFF_PN0_/CLK ...
         fail slew/func/TT: 62.716 ps (at most 60), u_core_access.access_state_q[1]$_DFF_P_/CLK; 1 of 20200 pins over
   FAIL  exceptions   2 of 3 items passed
         fail paths: 8 of 44 exceptions match no path in any mode: set_max_delay at constraints/maizet_prach_func.sdc:136 ...
   FAIL  ir           2 of 4 items passed
         fail drop/VDD: 3.7243 % (at most 2), 26.1 mV at clkbuf_sram_2 (127.602, 233.55)
         fail drop/VSS: 2.1219 % (at most 2), 14.9 mV at clkbuf_sram_2 (127.602, 233.82)
   FAIL  routing      4 of 5 items passed
         fail shorts: 1 shorts: VDDA to VSS on M9 at 270.504 218.250 um
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for maizet_prach: run once with --record, and commit it

   figures: bench_slot_cycles=46597 bench_lanes=1 bench_refresh_cycles=808 synth_cells=1.2844e+05
   die_area_um2=88690 core_area_um2=86066 cell_area_um2=21608 wire_length_um=8.6337e+05
   power_mw=105.93 period_ns=2.0345 setup_slack_ns=-0.023207 hold_slack_ns=-0.04002
   timed_endpoints=89005 exceptions=44 excepted_endpoints=1776 max_delays_ns=13.034
   SIGNOFF FAIL maizet_prach (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, ir, drc, lvs, slack, clocks, electrical, exceptions, record

Setup in the functional mode misses by 23.2 ps at SS on 11 endpoints, the same figure
as the flow's own final report, and hold in the functional mode is met at every
corner. The shift-mode misses are output hold at the south ports, which the flow SDC
did not time in shift mode.

Causes and what was done in this session
----------------------------------------

* ``gatesim`` and ``equiv``: the synthesized netlist left SE and SI of every scan
  register, and SE of every inferred clock gate, unconnected. Gate simulation reads a
  floating pin from a random start, so the scan muxes took SI and the APB slave never
  answered. Synthesis now ties these pins low through one tie cell, and
  ``--only gatesim`` on a synthesis of that commit passed all 12 synthesized-netlist
  runs (run ``gatesim_s2``; its final-netlist items could not run, as that synthesis
  has no layout).
* ``structure``: the reserved report bits and the ignored APB address bits are now
  listed under ``[[allow]]``; ``--only structure`` then passed 7 of 7 (run
  ``logic_l1_d``).
* ``rtl``: with ``[[inserted]]`` holding ``scan_en`` and ``scan_mode`` at 0, run
  ``logic_l1_d`` left 6 outputs and 286 registers that differ, all in the report path:
  synthesis replaced report-FIFO bits that are only ever written with 0, and never
  reset, by constants. Not mended.
* ``crossings``: entries for every crossing of the specification were written; run
  ``crossings_l1_d`` passes 11 of 13 items. ``rst_fe_n`` into the tone FIFO's Gray
  pointers has no entry, and the core reset's timed register drives clock gate
  enables, which the reset scheme does not allow. Not mended.
* ``lvs`` and ``drc``: a 16 um VSS bump pad beside the PLL overlapped the PLL's 8 um
  VDDA strap on M9, and both shapes break M9.W.5 (M9 at most 2 um wide). The bump
  sites are now 16 um lengths of the 1.6 um M9 straps and the PLL's straps are 1.6 um.
  A floorplan of the new scripts had no M9 shape wider than 2 um and no VDDA shape
  touching VSS, read by a session of OpenROAD that is not part of the repository.
* ``electrical`` and ``slack``: not mended. An ECO on the routed database would take a
  detailed route of about an hour here, and it was not run.

* ``exceptions``: the same eight reset-crossing bounds as in the early run are
  reported as matching no path. The own check ``scripts/check_exceptions.tcl`` finds
  paths under every one of them on this layout, with slacks of 662.4, 541.2, 345.0 and
  509.0 ps, so the row is kept as a ``tool:`` item with the own check standing in.
* ``ir``: the worst drop, 3.72% on VDD, sits at the SRAM clock buffer hung beside a
  north-row macro at the core's north edge, with the supplies fed only at the bump
  pins. Not mended.
* ``clocks``: one register clock pin at 62.7 ps of slew at TT, and the two core reset
  synchronizer registers on the ``rst_core_n`` port path 84 ps from the port registers'
  mean. Not mended.
* ``record``: there was no row in ``runs/signoff.csv``. The file is written by the
  command itself: ``signoff run ... --record --only size,design,bench,placement,routing``
  on this layout (run ``record_l1_d``) wrote eight figures, the wire length among
  them. The timing and power figures of this run are not in it, because a recording
  run of every group takes another 90 minutes.

Power at the workload was 105.9 mW. Core area 86,066 um2, die area 88,690 um2 and
standard cell area 21,608 um2 are the command's own figures for this layout.

Clock tree on the per-domain placement
======================================

Run ``cts_l1_c`` built the clock trees on the placement of run ``place_l1_c`` (commit
1e91ba3) with the back-end settings of ``flow/backend.mk`` (BUFx12 tree, clusters of
20 sinks within 25 um, SRAM clock pins hung on the register tree after the tree was
built), and then started the timing repair that opens the global route stage. The
repair was stopped after about 25 minutes, because the worst slack had not moved for
most of that time, so this run reached no routed layout.

The tree step's own report, with propagated clocks and placement parasitics::

   390.27 network latency u_apb.acc_fields_xq[41]/CLK       (apb_clk, longest)
   990.26 source latency u_inverter.front_sb[4]/CLK ^
  -440.67 target latency u_covariance.hold_valid[1]/CLK ^
   527.54 setup skew                                        (core_clk)

At the start of the repair, in a new session on the written database::

   worst slack max -228.58
   worst slack min -441.78

and after 2,360 repair iterations, when the run was stopped, the setup figure had
reached -148 ps, with 1,861 endpoints still violating and the total falling slowly::

   2360* | 20 | 1061 | 185 | 1 | 246 | +0.1% | -147.627 | -65760.2 | -82477.6 | 1861 | u_inverter...

.. table:: Core clock before and after the tree

   ================================ =============== ================
   Figure                           Placement       After the tree
   ================================ =============== ================
   setup WNS, slow corner           -169.5 ps       -228.6 ps
   hold WNS, slow corner            not judged      -441.8 ps
   core_clk setup skew              ideal           527.5 ps
   ================================ =============== ================

The skew is the cause to fix next. The core tree has two levels of clock gates on some
branches: the RTL's unit gates (``u_inverter.u_front.gated_clk`` with 462 sinks, the
lane and whitener datapath gates) and, below them, the gates that synthesis infers
for every enable group of eight or more registers. The tree builder balances gated
against free branches only coarsely, so the registers behind two gates arrive up to
550 ps after those on the free tree, and both setup paths into them and hold paths out
of them fail. The next run should either stop synthesis from inferring gates below a
unit gate, or build the gated nets as their own balanced trees (``clock_tree_synthesis
-clk_nets`` with the gate outputs listed), and repeat the measurement at this stage
before routing.

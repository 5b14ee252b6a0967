Placement with one ABC mapping pass
===================================

The worst paths of run ``place_l1_c`` all ended in long chains of ``MAJx2`` cells,
about 30 ps a bit, behind adders that synthesis had built as Kogge-Stone lookahead.
A 36-bit add between two registers of the covariance accumulator took about
950 ps. Eight such adders alone, synthesized with the flow's commands and mapped
by the platform's speed script, came out at 620 ps in ABC's own estimate and with
323 ``MAJx2`` cells. The speed script repeats AIG rewriting and SOP balancing five
times, and the rewriting folds the lookahead back into carry chains. One mapping
pass over structural choices (``flow/scripts/abc_map.script``) gave 366 ps for
the same adders, with 30% more adder area, and smaller multipliers than before.

Run ``place_l1_d`` synthesized and placed the RTL of commit d0fe33a with only this
change. Timing was read with ``scripts/placement_timing.sh`` at the slow corner,
with ideal clocks and placement parasitics::

   worst slack max 21.0
   0 endpoints below -30 ps

.. table:: Synthesis and placement, before and after

   ============================== ================== ==================
   Figure                         place_l1_c         place_l1_d
   ============================== ================== ==================
   cells after synthesis          140,091            128,462
   logic cells                    130,055            121,443
   registers and clock gates      20,294             20,295
   SLVT share of cells            15.5%              20.0%
   cell area after synthesis      39,193 um2         38,560 um2
   core_clk WNS at placement      -169.5 ps          +21.0 ps
   endpoints below -30 ps         1,184              0
   ============================== ================== ==================

Cell area includes the macros. The RTL is unchanged, so the placed core_clk slack
now meets the target of -0.05 ns without the RTL path changes that the previous
record listed. The slack is judged with ideal clocks; the clock tree and routing
still have to keep it.

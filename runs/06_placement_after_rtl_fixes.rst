Placement after the RTL timing fixes
====================================

Run ``place_l1_c`` synthesized and placed the RTL of commit 1e91ba3, which carries the
timing changes of the extractor, inverter, whitener and covariance accumulator
(run record "Placement after the covariance operand fix"), with the scan chains now
kept inside one clock domain. Timing was read in a session of its own at the slow
corner, with ideal clocks, placement parasitics and ``constraints/maizet_prach_flow.sdc``
(``scripts/placement_timing.sh``)::

   worst slack max -169.5

.. table:: Worst endpoints by group, before and after

   ========================== ============================= =========
   Endpoint group             Run place_l1_b Run place_l1_c
   ========================== ============================= =========
   endpoints below -30 ps     2,403                         1,184
   covariance ``hold_local``  -182.5                        -110.7
   covariance ``sum_local``   -180.5                        -87.8
   extractor ``fill_wdata``   -167.1                        above -30
   inverter ring registers    -114.2                        -169.5
   whitener products and sums -102.0                        -129.0
   covariance ``sram_wdata``  -74.3                         -65.7
   transform lane multipliers above -30                     -107.8
   ========================== ============================= =========

The extractor path is closed, and the covariance and whitener paths improved, but the
inverter's new second ring stage (``ring_s2``) now holds the worst path, and the lane
multipliers appear once the paths ahead of them are gone. The placed core_clk slack
misses the target of -0.05 ns by 0.12 ns. The layout goes on to the clock tree and
routing with post-tree repair (cell sizing and threshold voltage), and the remaining
paths are listed in ``signoff/pending``.

Clock tree without inferred clock gates
=======================================

Run ``cts_l1_c_nogate`` repeated the synthesis, floorplan, placement and clock tree of
run ``cts_l1_c`` (commit 1e91ba3 with the chains per clock domain) with one setting
changed on the command line, ``CLOCK_GATE_MIN_FLOPS=1000000``, so that synthesis
inferred no clock gates and only the RTL's own unit gates (19 ICGs) remained. The
question was how much of the 528 ps core skew comes from gates nested below the unit
gates. The setting is not committed.

.. table:: Core clock after the tree

   ============================== =============== ==================
   Figure                         cts_l1_c        cts_l1_c_nogate
   ============================== =============== ==================
   cells after synthesis          143,805 (base)  159,413
   clock gates                    inferred + 19   19
   core_clk setup skew            527.5 ps        371.7 ps
   longest core source latency    990 ps          857 ps
   ============================== =============== ==================

The tree step's report for the experiment::

   857.23 source latency corr_wdata[111]/CLK ^
  -474.06 target latency fill_wdata[108]/CLK ^
  371.65 setup skew

Removing the nested gates takes about 160 ps off the skew, but costs 15,600 cells of
enable multiplexers, which would put the block near the size limit. The larger part of
the skew remains with the unit gates alone: the registers behind a unit gate (here the
correlator's tone buffer port, behind the whitener and lane gates) arrive about 380 ps
later than the free registers they talk to. The next run should keep the inferred gates
and build each gated net as a tree of its own that is balanced against the free tree
(``clock_tree_synthesis -clk_nets`` with the gate outputs, or delay buffers on the free
branches ahead of timing repair), and judge it at this stage before routing.

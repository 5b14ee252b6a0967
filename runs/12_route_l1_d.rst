Repair and global route on the cloned clock tree
================================================

Run ``route_l1_d`` took the tree of run ``cts_l1_d`` into the route stage. The
preparation hook (``flow/scripts/route_prepare.tcl``) reads the written tree in a
session of its own with propagated clocks, buffers the cloned clock gate enables
with ``repair_design``, repairs setup and hold at both corners and sets the
layer adjustments. The stage then routes globally and repairs again with the
global-route parasitics. The figures below are the repair's own lines, with the
flow SDC, which leaves ``scan_mode`` and ``scan_en`` free.

.. table:: Worst slack through the route stage, both corners

   ================================== ============ =================
   Step                               Setup WNS    Hold WNS
   ================================== ============ =================
   tree as written                    -2,159.5 ps  -164.8 ps
   after repair_design                -379.7 ps    not read
   after repair on the tree           -0.26 ps     -38.86 ps
   after repair on the global route   +0.135 ps    +20.0 ps (margin)
   ================================== ============ =================

The -2.16 ns at the start is the unbuffered enable of the inverter engine's 320
gate copies; ``repair_design`` inserted 232 buffers on 58 nets and left 104 setup
endpoints. Hold took most of the buffers, 8,378 on the tree and 1,110 more after
global routing. The paths behind them were not sorted by kind. The first hold
repair stopped at -38.5 ps on the scan input of ``u_inverter.front_b22[26]``
(``RSZ-0064``); the second one, with global-route parasitics, reached its 20 ps
margin at every endpoint.

Global routing had no overflow on any layer::

   M2   1181219   352989   29.88%   0 / 0 / 0
   M3   1980793   467840   23.62%   0 / 0 / 0
   M4   1827324   323146   17.68%   0 / 0 / 0
   M5   2191129   132681    6.06%   0 / 0 / 0
   M6   1639665   211591   12.90%   0 / 0 / 0
   M7   1662009     3017    0.18%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1105892 um
   [INFO ANT-0002] Found 0 net violations.

The stage took 40 minutes at eight threads, 14 of them in the repair on the tree
and 15 in the repair after global routing. Detailed routing started from this
database.

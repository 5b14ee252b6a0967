First synthesis of the full RTL
===============================

The flow's own synthesis (``make flow-synth``) was run on the full RTL at two
transform lanes, on commit 1133571. Yosys maps at 1,000 ps against the slow
corner libraries with LVT, RVT and SLVT cells::

   207015 4.91E+04 cells
    24219 8.83E+03   SDFHx1_ASAP7_75t_L
    26786  4.3E+03   XNOR2x2_ASAP7_75t_R
    11597 1.52E+03   MAJx2_ASAP7_75t_R
   Chip area for module '\maizet_prach': 49119.966660

.. table:: First synthesis at two lanes

   ================================================ =========
   Figure                                           Value
   ================================================ =========
   cells, all                                       207,015
   logic cells, buffers, ties and macros aside      194,708
   registers and clock gates                        24,320
   standard cell area                               28,420 um2
   macro area (Liberty)                             20,698 um2
   ================================================ =========

The count is about four times the planned 50,000, and one lane comes nearest it, so
``TRANSFORM_LANES`` is 1 (see the lane count record). A generic Yosys run with the
hierarchy kept, on the one-lane RTL, puts a lane at about 17,100 of 124,900 cells,
behind the inverter (40,400) and the covariance accumulator (34,400).

Faults found
------------

- The crossing registers were not found by the constraints. Reading the SDC gave
  41 warnings such as ``[WARNING STA-0349] instance '*cfg_req_xq*' not found``.
  The front end merges a register that drives a port into the port's wire (the
  cell survives only as ``$driver$cfg_req_xq``), and ``rename -wire`` then names
  each register after one alias of its output net, such as
  ``u_tone_fifo.g_wr_gray_sync[0].u_sync.d``. Synthesis now tags those register
  cells before flattening and renames every tagged or aliased register after
  itself, 159 of them in the next run. The SDC then reads without a warning.
- The SE and SI pins of every scan register were tied low in synthesis, so the
  floorplan's ``repair_tie_fanout`` made one tie cell per pin::

     [INFO RSZ-0042] Inserted 48535 tie TIELOx1_ASAP7_75t_L instances.

  SE is connected to ``scan_en`` after the floorplan anyway, which left about
  24,000 of those cells driving nothing. Both pins now stay unconnected in
  synthesis. Equivalence reads an undriven pin as 0, which is the functional value.
- Multipliers were mapped as plain arrays and carry chains as ripple adders,
  because the script did not pass the Kogge-Stone lookahead map that the stock
  flow uses. The floorplan's repair ended at WNS -297 ps on multiplier first stages
  (``u_covariance.g_pair[2].u_cross_b.low_product[24]``). Synthesis now uses
  ``-booth`` and the Kogge-Stone map.

The first outline from this netlist was 422.9 x 264.3 um (cells 28,406 um2, macros
21,148 um2), larger than the planned 305 x 190 um.

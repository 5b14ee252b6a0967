Clock gate cloning
==================

Run ``cts_l1_c`` left 528 ps of core_clk skew, because the tree builder treats a
clock gate as one sink of the tree above it and then builds a full tree below
it. Registers behind a gate with hundreds of sinks therefore arrive a whole
subtree later than the free registers, and twice that behind two nested gates.
The tree builder's own answers were tried first on the placement of run
``place_l1_c``:

* ``-balance_levels`` is obsolete in this version (``CTS-0132``) and changed
  nothing (527.5 ps).
* With insertion delay left on, the tree builder crashed in its latency
  balancer (signal 11 in ``LatencyBalancer::balanceLatencies``, in
  ``dbBTerm::getBBox``).
* With insertion delay on and only the core root listed, the balancer found no
  timing path to the sinks (``CTS-0179``) and inserted no delay buffer.

The flow now splits every clock gate before the tree is built
(``flow/scripts/clock_gate_clone.tcl``, sourced by the pre-tree hook). The sinks of
a gate are binned on a 20 um grid and cut into groups of at most 12, each group
gets its own copy of the gate at its centroid, and every gate is sized to
``ICGx5``. Nested gates are split first, so that their copies become sinks of the
gate above. The tree builder is then given only the four root nets
(``core_clk``, ``fe_clk``, ``apb_clk``, ``clk_scan``), so a gate drives its group
directly and adds only its own delay.

.. table:: Register clock arrival in core_clk, slow corner, placement parasitics

   ============================ ============ ============ ============
   Run                          cts_l1_c     cts_l1_c     cts_l1_d
   Placement                    place_l1_c   place_l1_c   place_l1_d
   Gates                        as built     cloned       cloned
   ============================ ============ ============ ============
   earliest register            441 ps       514 ps       480 ps
   5th percentile               not read     534 ps       517 ps
   median                       not read     606 ps       579 ps
   95th percentile              not read     676 ps       641 ps
   latest register              990 ps       717 ps       685 ps
   ============================ ============ ============ ============

The arrivals were read with ``get_property arrival_max_rise`` on every register
clock pin, after ``set_propagated_clock`` and ``estimate_parasitics -placement``
on the written tree. The spread that remains is the delay of one or two gates
(about 50 ps each) on top of the leaf buffers.

Two faults came with the change and are handled in the flow:

* The gate copies share the gate's enable, and the enable of the inverter engine
  then drove 320 gate pins unbuffered (-2.16 ns at the start of the repair). The
  route preparation now runs ``repair_design`` ahead of the timing repair.
* The tree builder left one copy at the core's south edge without a clock. The
  post-tree hook connects any such copy to the leaf net of the nearest copy of
  the same gate, and stops the run on a gate that has no clocked copy::

     Clock gate _227444__clone_2 reconnected to clknet_leaf_169_core_clk
     Clock gates reconnected: 1

Every copy has the clock, enable and test enable of its gate, so the function is
unchanged. The synthesized netlist still holds one gate for each enable.

Lane count at the first synthesis
=================================

The first synthesis of the complete RTL decides ``TRANSFORM_LANES``. It was run with
Yosys on the full RTL at two lanes (flattened and with hierarchy kept, ABC at 1,000 ps,
ASAP7 RVT cells at the slow corner, macros as black boxes), on the RTL of commit
6b7837e. The inverter was still being finished then, so its figure is approximate.

.. table:: Cells by unit at two lanes (hierarchical run)

   ================ ======= ========= ==========
   Unit             Cells   Area um2  Flip-flops
   ================ ======= ========= ==========
   covariance       58,510  6,543     4,837
   two lanes        36,414  4,093     3,192
   inverter         35,271  4,364     5,068
   whitener         28,556  2,833     1,386
   extractor        9,684   1,187     1,683
   detector         8,705   1,035     1,000
   tone buffers     5,309   334       2
   other            5,845   936       1,694
   total            188,294 21,297    18,846
   ================ ======= ========= ==========

A lane costs about 18,200 cells, most of them its eight 16 x 16 multipliers (1,596 cells
each). Every lane count lies far above the planned 50,000, and one lane comes nearest,
so ``TRANSFORM_LANES`` is 1. One lane meets the throughput requirement: the workload run
of the testbench gives ``FIGURE slot_cycles 45497`` with ``FIGURE lanes 1``, against
80,000. The floorplan's lane store column holds one lane.

The multipliers dominate the area. The flat run at two lanes gave 172,627 cells, with
18,804 flip-flops. The area is reduced next in the covariance accumulator (26
multipliers) and the whitener (eight 24 x 16 multipliers), and the figures of the flow's
own synthesis are kept in the run table.

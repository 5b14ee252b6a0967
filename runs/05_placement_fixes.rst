Placement after the covariance operand fix
==========================================

Run ``place_l1_b`` placed the RTL of commit b2d7174 (covariance operands registered
ahead of the multipliers) on the redrawn floorplan, whose south row now spans the
373 um core. The worst path of the previous run, the covariance group select in
front of the shared multipliers, is gone, and the worst core path moved to the
accumulate stage of the same unit.

Timing was read at the slow corner with ideal clocks, placement parasitics and the
flow SDC (``scripts/placement_timing.sh``)::

   worst slack max -187.2
   tns max -172206.8

.. table:: Worst endpoints by group

   ================================================ ================== =========
   Endpoint group                                   Slack ps Endpoints
   ================================================ ================== =========
   tone FIFO storage, SI pins (scan hop core to fe) -187.2             35
   covariance ``hold_local``, ``sum_local``         -182.5             720
   extractor ``fill_wdata``                         -167.1             296
   report FIFO storage, SI pins                     -140.1             37
   inverter ``u_engine.ring_s1``                    -114.2             301
   whitener multiplier products                     -102.0             52
   inverter front registers                         -76.2              about 300
   covariance ``sram_wdata``                        -74.3              256
   ================================================ ================== =========

The SI endpoints are chain hops from a core_clk register into an fe_clk register,
timed over the two clocks' common period because the flow SDC leaves ``scan_en``
free. They are not functional paths. The flow SDC now declares them false between
functional clocks, and shift mode still times them on ``scan_clk``.

The other paths share one pattern: a select register with a fanout of one hundred or
more, buffered by the placer (about 200 to 300 ps), then a mux, then a ripple carry
add. Each unit was changed so that the select is decoded a stage earlier or copied,
and so that no stage holds more than one wide add (commits 4e631f6 and 1e91ba3:
extractor, inverter and whitener, then covariance). Every change passed its unit
bench and the ten top-level cases. The effect is measured by the next placement.

Constraint checks in the flow
=============================

Global placement now starts with ``flow/scripts/check_constraints.tcl``. It reads
the flow SDC again into a capture and stops on any STA warning (FLW-40), which
catches a name that matches nothing, and then stops if ``check_setup
-unconstrained_endpoints`` finds an endpoint without a requirement (FLW-41). The
power grid stage stops on an unconnected supply (see the power grid record).

Both checks were run on purpose against bad inputs:

- On the placed database of the first netlist, whose crossing registers had lost
  their names, the check stopped with 41 warnings::

     SDC: [WARNING STA-0349] instance 'u_tone_fifo*wr_gray_xq*' not found.
     SDC: [WARNING STA-0471] no valid objects specified for -from.
     [ERROR FLW-0040] 41 warnings while reading maizet_prach_flow.sdc

- The first placement of the one-lane netlist stopped on the second check, because
  every scan input is left unconnected until the chains are stitched::

     Warning: There are 18466 unconstrained endpoints.
       apb_prdata[0]$_SDFFE_PN0P_/SI
     [ERROR FLW-0041] 18466 unconstrained endpoints

  Endpoint pins without a net are now counted apart and left out, and placement
  then starts with ``Constraints: no unconstrained endpoint, 18466 unconnected endpoint pins
  left out``, all of them scan inputs. A connected unconstrained endpoint was not produced on
  purpose: removing the APB input delays, the APB output delays or the APB reset
  bound left every endpoint with a clocked arrival, so the check still passed.

- The PLL lock bound ``set_max_delay -from [get_pins u_pll/locked]`` was rejected
  as ``'u_pll/locked' is not a valid start point`` even after the PLL Liberty gave
  ``locked`` an arc from ``ref_clk``, because OpenSTA takes a register's clock pin,
  not its output, as a start point. The bound now starts at ``u_pll/ref_clk``.

Constraint changes
------------------

.. table:: Changes to the constraints and the PLL views

   ==================================== =================================================================
   Change                               Reason
   ==================================== =================================================================
   PLL ``enable`` and ``cfg`` get setup The pins had no check, so ``set_max_delay -to`` them was rejected
   and hold checks on ``ref_clk``       and the paths were unconstrained. A bound of one APB period keeps
                                        ``cfg`` settled before ``enable`` rises one cycle later.
   PLL ``locked`` gets an arc from      The lock flag had no start point. Its paths are bounded from
   ``ref_clk``                          ``u_pll/ref_clk`` to one core period.
   Core reset crossing to fe_clk and    The core reset gates ``tone_ready`` and ``report_valid``, and a
   apb_clk bounded to 2,034.5 ps        1,000 ps bound less the 900 ps output delay left 100 ps. The
                                        floorplan repair stopped at WNS -1,184.8 ps on ``tone_ready``.
   PLL lock and APB reset to fe_clk     The lock flag reaches the same port gates through the core reset
   bounded to 2,034.5 ps                and failed by 474 ps at placement.
   APB lock synchronizer counted with   It clears the front-end reset synchronizers and had no bound, so
   the reset outputs                    it was timed between unrelated clocks and failed by 294 ps.
   Shift mode: ``clk_ref`` held at 0    The PLL is disabled in shift and its lock detector had no clock.
   Shift mode: every data port timed    Functional inputs had no input delay and outputs had only false
   on ``scan_clk`` at 2.0 ns            paths, which sign-off counts as unconstrained.
   ==================================== =================================================================

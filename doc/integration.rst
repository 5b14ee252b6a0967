Integration notes
=================

``maizet_prach`` is delivered as a hard macro with its own PLL. This note tells you what
the chip must provide around it and which views describe it. The ports and registers are
in the interface specification, and the floorplan and clocking in the specification.

Views
-----

.. table:: Hand-off views (built by ``make views`` into ``build/views``)

   ================================ ===========================================================
   View                             Use
   ================================ ===========================================================
   ``maizet_prach.gds``             layout, ASAP7 layer map of the platform
   ``maizet_prach.lef``             abstract for placement and routing at the chip level
   ``maizet_prach_slow.lib``        timing at SS, 0.63 V, 100 C (one session per corner)
   ``maizet_prach_fast.lib``        timing at FF for hold
   ``maizet_prach.v``               final netlist
   ``maizet_prach_slow.spef``       parasitics at the slow corner, and likewise for fast
   ``maizet_prach_func.sdc``        functional constraints of the block
   ``fracn_pll.lef``, ``.lib``      the PLL's abstract and timing views, written from its
                                    specified figures (24 x 20 um, 12 ps period jitter, lock
                                    within 20 us, 4 mW)
   ================================ ===========================================================

The Liberty views are written from an SDC without ``set_driving_cell``, because the timing
model would otherwise count the clock port's driver into every arc.

The views in ``build/views`` today come from the first routed layout (run ``final_l1_d``),
which is not signed off. Its open items are listed in the sign-off configuration's
pending file, and they include a short between ``VDDA`` and ``VSS`` and over-wide M9
pads, so do not use these views for a chip-level sign-off.

Clocks and resets
-----------------

You supply ``clk_fe`` (491.52 MHz), ``clk_apb`` (100 MHz), ``clk_ref`` (122.88 MHz, to the
PLL only) and ``clk_scan`` (100 MHz in shift mode). All are asynchronous to each other. The
core clock is made inside the block, so the chip needs no 1 GHz clock and sees none.

After power-up, hold all three resets for at least their minimum lengths (interface
specification, section "Resets"), release them, write ``PLL_CONFIG`` if the default
divider does not suit your reference, set ``PLL_CONTROL.ENABLE`` and wait for
``PLL_CONTROL.CORE_READY``. Then write the configuration registers and the root tables
before the first slot. The PLL locks within 20 us.

Power
-----

The core grid is fed from the chip's VDD and VSS bumps, assumed every 50 um in each
direction, staggered. Each bump site is a 16 um length of a 1.6 um M9 strap, because M9
may be at most 2 um wide. The PLL has its own supply pair, VDDA and VSSA, fed from an
8 um length of one M9 strap of each inside the PLL's outline and not joined to the core
grid. The chip's bump map must place those two sites under bumps (see the LEF for their
position).
The static IR drop limit of 2% per rail is shared between the block and the chip's
package and bump network, so the chip must keep its own drop to the bumps small.

Pins
----

The south edge carries the tone and report interfaces in the front end's frozen order and
pitch, listed in ``flow/pins/south.txt``. APB, resets and scan are on the west edge, and
``clk_ref`` is on the north edge beside the PLL. Signal routing inside the block uses M1
to M7, so the chip may route over the block on M8 and M9 only, away from the PLL's
supply pads.

Test
----

In shift mode (``scan_mode`` and ``scan_en`` at 1) every flop except the reset
synchronizers is in one of eight chains between ``scan_in[i]`` and ``scan_out[i]``, all
clocked by ``clk_scan``, and the PLL is disabled. The chains invert, because the kit's scan
flop has only an inverted output.

Integration guide
=================

``maizet_prach`` is delivered as one hard macro of the ASAP7 kit that contains the
PRACH detector, its 18 SRAMs and its own fractional-N PLL. The chip feeds it four
clocks, three resets, the core supply and the PLL's own supply pair, and connects the
front end on its south edge and APB and scan on its west edge. The PLL makes the
1.0 GHz core clock inside the block, so the chip never sees that clock. The ports and
registers are specified in the interface specification, and the floorplan and clocking
in the specification.

Every figure in this guide comes from release 1.2, commit a83ce78: its routed layout
``eco_r4``, its release run ``release_r4`` and the own checks and view read-back
``own_release_r4`` that ran in the same ``make signoff``, unless a table names another
run. ``eco_r4`` is the timing ECO of a new run of the whole flow at the frozen outline
and pin placement (run ``final_r3``): it adds six clock buffers in filler sites in front
of SRAM clock pins, routes their twelve nets, swaps 336 cells to another threshold
voltage or size of the same footprint, and moves no placed cell. Releases 1.0 and 1.1
have the same outline, pins and pin order, and their own figures are in this guide at
their commits. What release 1.2 changes is given under "Open items" at the end.

Outline and pins
----------------

The die is 362.448 x 228.150 um (82,693 um2, within the specification's 82,800 um2),
with the core 2.16 um inside each edge. The pin tables are written from the layout by
``make pin-table`` (see "Building and checking the views").

The south edge carries the tone and report interfaces with ``clk_fe`` and
``rst_fe_n``, 212 pins on M5 at a 1.008 um pitch in the front end's frozen order.
``make pin-order`` reads these pins from the routed database and checks their order
against ``flow/pins/south.txt`` and against the order that the interface specification
gives, together with the pitch, the layer and the centering. It passes on ``eco_r4``. The
west edge carries APB, scan, ``clk_apb``, ``clk_scan``, ``rst_core_n`` and
``rst_apb_n`` on M4 at a 0.384 um pitch, and ``clk_ref`` enters on M5 at the north edge
just west of the PLL.

The abstract obstructs the whole outline on M1 to M9, so you cannot route over the
block. The only connections from above are the bumps on the M9 supply pins.
Coordinates are in um from the lower left corner of the die, at the center of each pin
shape.

.. include:: integration_pins.rst

Power
-----

The core grid (``VDD``, ``VSS``) is fed from bumps on the M9 sites of the supply table:
148 for ``VDD`` and 149 for ``VSS``, each a 1.6 x 16 um length of an M9 strap (M9 may
be at most 2 um wide), one at each crossing of the net's own M8 and M9 straps, about
25 um apart per net. Your bump pattern must land on this lattice.

The PLL sits against the north edge, at (216.876, 205.740) to (240.876, 225.740). Its supply pair, ``VDDA`` and ``VSSA``, has one M9 site per rail inside the
PLL's outline and is not joined to the core grid anywhere in the block. You must place
one bump above the PLL for this pair and keep it apart from the core's bump network
and package planes. The PLL draws 4 mW.

.. table:: Supply figures

   ================================ ====================== ===============================
   Figure                           Value                  Source
   ================================ ====================== ===============================
   Power at the workload            115.9 mW, estimate     run ``release_r4``
   Core current at 0.7 V            166 mA, estimate       derived from the power
   PLL power                        4 mW                   the PLL's specified figures
   Static IR drop limit per rail    2% (14 mV at 0.7 V)    specification, "Power grid and
                                                           bumps"
   Block drop, fed at its sites     1.05% VDD, 1.32% VSS   run ``release_r4``
   ================================ ====================== ===============================

The power is an estimate because most of it is the macros' share, which comes from
the fakeram views, which exist at one corner only, and from the PLL's specified figure.
The 2% limit covers the whole path from the supply to every cell, the PLL's rail
included, and the drops of the chip and of the block add. The block's drop is measured
from its own bump sites, so your package and bump network must fit in what the block
leaves. The PLL's pair drops 0.26% on ``VDDA`` and 0.68% on ``VSSA`` from its own
sites.

Clocks
------

All four input clocks are asynchronous to each other and to the core clock. The
insertion delay is the nominal delay from the clock pin to the earliest and the latest
register clock pin, as the timing views give it (``min_clock_tree_path`` and
``max_clock_tree_path``).

.. table:: Clock inputs, insertion delay of layout ``eco_r4`` (ps, earliest to latest, rising edge)

   ============ ============ ========== ======================================= ============== ============== ==============
   Port         SDC clock    Frequency  Clocks                                  SS             TT             FF
   ============ ============ ========== ======================================= ============== ============== ==============
   ``clk_fe``   ``fe_clk``   491.52 MHz tone FIFO write side, report FIFO read  171.6 to 269.6 126.8 to 205.7 101.0 to 169.6
                                        side, every south port
   ``clk_apb``  ``apb_clk``  100 MHz    APB slave, configuration, PLL control   106.7 to 290.1 78.6 to 225.9  62.5 to 189.3
   ``clk_ref``  ``ref_clk``  122.88 MHz PLL reference only                      1.5            1.5            1.5
   ``clk_scan`` ``scan_clk`` 100 MHz    every scan register, in shift mode only none           none           none
   ============ ============ ========== ======================================= ============== ============== ==============

The shift clock has no arcs in the views, which are written in the functional mode.

The core clock ``core_clk`` (1.0 GHz, 12 ps period jitter) is created on the PLL output
and is enabled through ``PLL_CONTROL`` once the APB reset is released.

Resets
------

Each domain has an active-low reset port. A reset is asserted asynchronously and
released through a synchronizer inside the block, so you may drive the ports from any
clock. Hold each reset for at least its minimum length, which the interface
specification (section "Resets") derives from the clocks and handshakes that it
clears.

.. table:: Reset inputs

   ============== ============ ===================== ============================================
   Port           Domain       Minimum length        Clears
   ============== ============ ===================== ============================================
   ``rst_fe_n``   ``clk_fe``   8 fe_clk cycles       both FIFOs, and aborts every slot in the core
                               (16.3 ns)
   ``rst_core_n`` core         8 fe_clk cycles       the core, both FIFOs and the status counters
                               (16.3 ns)
   ``rst_apb_n``  ``clk_apb``  8 apb_clk cycles      every register, which disables the PLL
                               (80 ns)
   ============== ============ ===================== ============================================

After power-up, hold all three resets, release them, write ``PLL_CONFIG`` if the
default divider (8 + 141/1024, 1.0 GHz from 122.88 MHz) does not suit your reference,
set ``PLL_CONTROL.ENABLE`` and wait for ``PLL_CONTROL.CORE_READY``. The PLL locks
within 20 us, and the core leaves reset 20 to 40 core cycles after lock. Then write the
configuration registers and the root tables before the first slot.

Scan and shift mode
-------------------

With ``scan_mode`` and ``scan_en`` at 1, a clock mux at the root of each tree selects
``clk_scan``, the PLL enable pin is held low and the PLL is bypassed. Hold the three
resets released and ``clk_ref`` low while the chains shift. The tester budget is
2 ns each way on ``scan_clk`` at every data port. In functional mode ``scan_mode`` and
``scan_en`` must be 0, and ``scan_out`` then stays at 0.

Every register except the 13 of the reset synchronizers is in one of eight chains from
``scan_in[i]`` to ``scan_out[i]``. The scan register has only an inverted output, so a
chain of odd length delivers its bits inverted.

.. table:: Scan chains of layout ``eco_r4``

   ===== ========== ========= =========
   Chain Domain     Registers Output
   ===== ========== ========= =========
   0     front end  1,226     true
   1     APB        331       inverted
   2     core       3,211     inverted
   3..7  core       3,210     true
   ===== ========== ========= =========

At 100 MHz the longest chain loads in 32.11 us. The chain order is written to
``scan_chains.txt`` in the flow's report folder of the layout. The chains are checked
by shifting a pattern through each of them in simulation, and no capture patterns are
part of the hand-off.

Views
-----

``make signoff`` builds every view from the routed database of the variant that it
signs off, into ``build/views``. You can build them from any routed variant with
``make views VIEWS_VARIANT=<variant> VIEWS_DIR=<folder>``.

.. table:: Hand-off views

   ================================== =====================================================
   File                               Contents
   ================================== =====================================================
   ``maizet_prach.gds``               layout, with empty cells for the fakeram SRAMs and
                                      the PLL
   ``maizet_prach.lef``               abstract: outline, signal pins, one supply pin per
                                      net with a port at each M9 site, obstructions
   ``maizet_prach_pins.csv``          every block pin with its net, layer and shape
   ``maizet_prach_slow.lib``          timing model at SS, 0.63 V, 100 C
   ``maizet_prach_typical.lib``       timing model at TT, 0.70 V, 25 C
   ``maizet_prach_fast.lib``          timing model at FF, 0.77 V, 0 C
   ``maizet_prach.v``                 final netlist
   ``maizet_prach_<corner>.spef``     parasitics (ASAP7 has one set of extraction rules,
                                      so the three files differ only in their date)
   ``maizet_prach_func.sdc``          functional mode as read on the built tree
   ``maizet_prach_shift.sdc``         shift mode as read on the built tree
   ================================== =====================================================

You must merge the layouts of the SRAMs and of the PLL into the GDS, because the kit's
fakeram views and the PLL views have none. The written SDC files name the reference
register of every port delay, so they need no helper script, but they describe the
block alone and are not chip constraints.

Each Liberty model is written in an OpenROAD session of its own, because with several
corners loaded every view gets the slow clock-to-output. The models are written from the
functional SDC without ``set_driving_cell`` and ``set_load``. The driving cell of the
clock port would be counted into every arc, and the SDC's output load would be counted
into the clock-to-output before your load is added on top. Keep the following in mind
when you use them:

- Load one corner per analysis, the slow one for setup and the fast one for hold.
- The arcs are nominal, because ``write_timing_model`` sets the SDC's derates aside.
  Apply your derates to the instance on cell delays and on timing checks. At the tone
  inputs the model is then more optimistic than flat timing, because a check arc folds
  the capture clock latency, which flat timing derates early, into one number: by 8 to
  19 ps on layout ``eco_l5`` with 5% derates (run ``own_eco_l5``). The read-back of
  ``eco_r4`` compares nominal figures only. Allow that margin or time the tone inputs
  flat.
- A Liberty arc carries one clock-to-output, the latest, so at a south output the
  model's hold slack is that of the pin's latest path and lies above flat timing by the
  spread of the pin's paths. The earliest nominal clock-to-output of any south output
  is 426.9 ps at SS (``report_data[31]``), 304.7 ps at TT and 235.3 ps at FF
  (``report_data[28]``), and the latest is 590.3, 402.5 and 298.4 ps (``tone_ready``),
  from ``make views-check`` on ``eco_r4``. Time output hold with the earliest, or flat
  with the netlist and its parasitics.
- The fakeram and PLL views exist at one corner only, and the flow and sign-off derate
  them by 10%. The models leave that derate out like the others, so every arc that
  passes an SRAM or the PLL is an estimate, such as the arcs from ``clk_ref`` to
  ``report_valid`` and ``tone_ready`` through the PLL's lock output. No worst
  path of a tone or report port passes one.
- The block's own SDC counts port delays from the mean clock arrival at its
  registers. The models count from the clock pin, so the insertion delays above are
  part of every arc.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads every view once. It times the final netlist with its
parasitics flat in OpenSTA at each corner, then loads the LEF and the Liberty model
with the block as a black box in a small wrapper, in OpenSTA and in OpenROAD, and
compares setup slack at every tone and report port and hold slack at every tone input
with the flat figures. Both sides use the same port constraints, counted from the
clock port, with the specification's tone and report delays, 30 ps of setup and 8 ps
of hold uncertainty and a 10 fF load, and no derates. A difference over 10 ps fails
the check. The OpenROAD run also compares the abstract with the layout, pin by pin, and
the last step reads each written SDC with the flat netlist. ``make views-check-bad``
shows that the check fails on a Liberty view whose tone arcs are 25 ps late and on an
abstract with ``tone_valid`` and ``tone_ready`` swapped.

.. table:: Read-back of the views of layout ``eco_r4``, slack in ps (flat / view, or flat)

   ======================================= ================ ================ ================
   Figure                                  SS               TT               FF
   ======================================= ================ ================ ================
   ``tone_valid`` setup, nominal           491.6 / 491.6    711.0 / 711.0    834.3 / 834.3
   ``tone_valid`` hold, nominal            -101.7 / -101.7  -82.4 / -82.4    -71.0 / -71.0
   ``report_valid`` setup, nominal         509.0 / 510.3    689.9 / 691.2    791.4 / 792.4
   largest difference, tone and report     3.0              2.6              2.4
   ``tone_valid`` setup, sign-off derates  447.2            680.4            811.6
   ``tone_valid`` hold, sign-off derates   -116.1           -92.6            -78.9
   ``report_valid`` setup, sign-off        480.2            670.2            776.7
   derates
   worst setup, written func SDC, flat     3.4              260.9            395.7
   worst hold, written func SDC, flat      20.4             15.5             8.8
   worst hold, written shift SDC, flat     41.7             28.0             11.7
   ======================================= ================ ================ ================

``tone_valid`` is the tone input with the least setup slack and ``report_valid`` the
report output with the least setup slack at every corner, and the largest difference
between flat timing and the view is at ``report_data[58]`` setup (``make views-check``
on ``eco_r4`` in run ``own_release_r4``; the same figures in run ``own_r4``). The hold
slack at ``tone_valid`` is negative because the port delay counts from the clock pin
here: the front end must hold the tone inputs that long after the ``clk_fe`` edge at
the pin, which is what the model's hold arcs state. The worst functional setup slack
at SS and hold slack at FF equal sign-off's figures for the same paths. The shift-mode
hold slack does not, because this check reads the kit's register libraries as they
are. They put the condition ``(ENA) + (!ENA * SE)`` on the clock gates' CLK to GCLK
arcs, so with ``scan_en`` held at 1 OpenSTA passes no edge through a gate, and the
registers behind the gates are left out of the paths and of the mean clock arrival.
Sign-off times them, and reads +6.0 ps of shift-mode hold at FF, and +63.0 ps at SS
(``report_data[31]``) and +19.6 ps at FF (``report_data[28]``) of shift-mode output hold
(run ``release_r4``). The ECO's survey reads libraries without that condition.

Building and checking the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Commands

   ==================================================== =============================================
   Command                                              What it does
   ==================================================== =============================================
   ``make views VIEWS_VARIANT=V VIEWS_DIR=D``           builds every view of variant V into D, with
                                                        its logs in D/logs
   ``make views-check VIEWS_VARIANT=V VIEWS_DIR=D``     reads the views back at SS, TT and FF
   ``make views-check-bad VIEWS_VARIANT=V VIEWS_DIR=D`` shows the read-back failing on two bad views
   ``make pin-order VIEWS_VARIANT=V``                   checks the south pins of V's routed database
   ``make pin-order-bad VIEWS_VARIANT=V``               shows that check failing on a list with one
                                                        swapped pair
   ``make pin-table VIEWS_VARIANT=V VIEWS_DIR=D``       writes ``doc/integration_pins.rst`` from the
                                                        pin list in D
   ==================================================== =============================================

Open items
----------

Release 1.2 is commit a83ce78, layout ``eco_r4``. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of that commit gave SIGNOFF PASS under the release bars (run
``release_r4``), and the own checks, the read-back of its views at SS, TT and FF, the
south pin order and the bad cases of the checks passed after it (run
``own_release_r4``); it ended with exit status 0. Its layout is the one that ``make
signoff`` at commit 4c49ddc built (run ``eco_r4`` on the base of run ``final_r3``); the
release run took it by its content stamps. Releases 1.0 (commit 8a60e77, run
``release_clean``) and 1.1 (commit ec4c1a2, run ``release_refresh``) were signed off
under the release bars too. Each release is built and judged by ``make signoff`` at
its own commit.

Open for release 1.2, as they touch integration:

- Every timing figure that involves an SRAM or the PLL, the macros' share of the power,
  and so the IR drop, are estimates, since the fakeram and PLL views exist at one
  corner only.
- The optimism of the Liberty models at the tone inputs under your derates was last
  measured on layout ``eco_l5`` (8 to 19 ps); the read-back of ``eco_r4`` compares
  nominal figures.
- The core clock's insertion delay at SS is 499.2 ps against the specification's
  500 ps target (run ``own_release_r4``). It is inside the block and does not reach
  the views' arcs, but a change to the block's clock tree has almost no room there.

Release 1.1 has four known defects that touch software, which release 1.2 mends:

- After a core reset, a loss of lock or a relock, a slot offered within about 35 ns of
  the core leaving reset opens with the reset-default configuration in place of the
  registers' bundle.
- A front-end reset 4 to 6 ``clk_fe`` cycles after the last tone of a slot with an
  empty occasion can refresh the factors without that slot's last covariance update.
- Under an interferer 20 to 30 dB above the noise the whitening factor saturates, so
  the interferer is not rejected and preambles under it are missed.
- A long hold of ``report_ready`` at 0 can stop the block (no further report, and
  ``tone_ready`` at 0) until a reset.

What changes for you from release 1.1 to release 1.2:

- No port, pin or register changes. The outline and the pin placement are the frozen
  ones, but the layout and every view are new.
- After each core reset no slot opens until the configuration bundle has reached the
  core, 37 to 47 ns after the reset ends on the testbench; tones that arrive earlier
  wait at the port. ``PLL_CONTROL.CORE_READY`` can read 1 up to about 40 ns before that.
- A slot whose close had reached the covariance unit before a front-end reset writes
  every covariance update of the slot, then refreshes and counts in ``REFRESHES``.
- The factor's exponent is taken from its largest entry (specification, "Inverter").
  Detection reports change only where the factor of release 1.1 saturated, that is,
  under strong interference or light loading.
- A bank swap waits while an older closed slot still needs the current factors, so a
  held ``report_ready`` delays the swap and no longer stops the block.

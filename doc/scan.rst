Scan and unknown-state checks
=============================

Scan chains
-----------

Scan is mux-D. Synthesis maps every register without an asynchronous reset to
``SDFHx1``, and the scan enable hookup after floorplanning takes ``SE`` of every scan
register and clock gate to ``scan_en``. After global placement,
``flow/scripts/scan_stitch.tcl`` connects the scan registers into eight chains, from
``scan_in[i]`` to ``scan_out[i]``.

Each chain stays inside one clock domain, which the script finds by following the
clock nets from the three clock muxes through the clock gates. The front-end and APB
registers get one chain each (1,226 and 331 registers in the current layout) and the
core registers the other six (about 2,850 each). A chain that crossed from one tree to
another would be timed across two unrelated clocks in the flow, and in shift mode the
trees skew apart. The core registers are sorted by height and cut into six horizontal
slabs of equal count. Each slab is walked as an even number of bands, east along the
first band, west along the next, and so on, so every chain starts and ends near the
west edge, where its ports are. The band height is about sqrt(2 A / n) for a core
area A and n scan registers, or 1.4 times the mean register spacing.

The script follows these rules:

- The 13 ``DFFASRHQNx1`` of the reset synchronizers are not scan registers and stay out
  of the chains.
- No chain ends on the first stage of a synchronizer (an instance whose name contains
  ``meta_q``). If the walk would end on one, the nearest other register is moved to
  the end.
- The last register of chain i drives ``scan_out[i]`` through an AND2 gate
  (``scan_out_gate_i``) whose other input is ``scan_mode``. In functional mode
  ``scan_out`` therefore stays at 0, as in the RTL, and never shows a register that has
  no reset. The gate is placed at the last register and legalized with the rest.
- The tie cells and buffers that held ``SI``, ``SE`` and ``scan_out`` low before
  stitching are removed once they drive nothing.
- The order depends only on placement and instance names. A rerun on the same
  database gives the same chains. A rerun on a stitched database reconnects every
  ``SI``, reuses the gates and gives the same chains again.

``SDFHx1`` has only the inverted output ``QN``, so every register inverts the bit that
it passes on. A chain of n registers delivers a bit n clock edges after it entered,
inverted when n is odd. The chain order is written to ``scan_chains.txt`` in the flow's
report folder, or to ``SCAN_CHAIN_FILE`` when that is set. Each chain starts with a line
``chain I length N inversions N``, followed by its registers from ``scan_in`` to
``scan_out``.

The flow runs the script as the hook that follows global placement:

.. code-block:: make

   export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

Running the checks
------------------

Both checks write only under ``build/checks/``. Each prints its progress and ends with
a line that starts with ``FOUR-STATE`` or ``SCAN SHIFT`` and gives PASS or FAIL.

.. table:: Commands

   ============================================ ===================================================
   Command                                      What it runs
   ============================================ ===================================================
   ``scripts/four_state/run.sh rtl``            four-state reset simulation of the RTL (Icarus)
   ``scripts/four_state/run.sh netlist [F]``    the same on a netlist, or on the netlist of a
                                                database, by default ``3_3_place_gp.odb``
   ``scripts/scan_shift/run.sh [ODB]``          stitches a copy of a placed database, by default
                                                ``3_3_place_gp.odb``, then shifts every chain
                                                (Icarus)
   ============================================ ===================================================

``RTL_DIR`` points the four-state run at another RTL folder. ``SCAN_NETLIST`` and
``SCAN_CHAIN_FILE`` make the shift run simulate a stitched netlist that already exists,
with its chain order.

Four-state reset simulation
---------------------------

Every register and memory starts at X. The testbench asserts all three resets for
100 ns, releases them, enables the PLL through ``PLL_CONTROL`` (0x004), polls
``CORE_READY``, reads ``ID`` (0x000, expected 0x4D5A0101), sends eight tones of a slot
and reads ``STATUS``. From 8 cycles after the resets are asserted until the end, the
outputs below are sampled at every falling edge of their clock, and any unknown bit
fails the run. A read of ``ID`` or ``STATUS`` that returns an unknown bit fails it too.

.. table:: Outputs checked

   ================================================== ==========
   Output                                             Clock
   ================================================== ==========
   ``tone_ready``, ``report_valid``, ``scan_out``     ``clk_fe``
   ``report_data`` while ``report_valid`` is 1        ``clk_fe``
   ``apb_pready``, ``apb_pslverr``                    ``clk_apb``
   ================================================== ==========

Icarus 13 does not accept the RTL source as it stands. It stops at the first three
constructs below, and the fourth crashes it once the first three are rewritten in a
scratch copy.

.. table:: Constructs that Icarus rejects

   ================================================== ============================================
   Place                                              Construct
   ================================================== ============================================
   ``rtl/maizet_pkg.sv`` line 28                      named assignment pattern for a packed
                                                      struct parameter (syntax error at line 29)
   ``rtl/maizet_correlator_sequencer.sv`` line 427    member select on a function result
   ``rtl/maizet_covariance.sv`` lines 201 to 204      unpacked array parameters (packed ones are
                                                      not supported either)
   ``rtl/maizet_extractor.sv`` line 124               member select on an element of an unpacked
                                                      array of structs (internal assertion in
                                                      ``elab_expr.cc``)
   ================================================== ============================================

Past these, an earlier revision of the RTL gave 19 more errors in the extractor
(assignment of whole unpacked arrays of structs, member writes into their elements) and
in the covariance accumulator (partial indexing of multidimensional unpacked arrays), so
the list is not complete.

The RTL run therefore elaborates the source with yosys (``read_slang``, ``proc``) and
simulates the elaborated word-level netlist in Icarus. Every register and memory keeps
its four-state value. An ``if`` in the source becomes a multiplexer, which passes an
unknown select on as unknown, so this run is stricter than an event simulation of the
source would be. The netlist run uses cell models that yosys writes from the
slow-corner ASAP7 Liberty files. Yosys skips the integrated clock gates, so the script
adds a latch model for each of them. The synthesized netlist leaves ``SE`` and ``SI``
open until the scan enable hookup and the stitching, so the netlist run takes a
database from after floorplanning and writes its netlist first.

Scan shift simulation
---------------------

The shift run writes the stitched database as Verilog and simulates it in Icarus with
the same Liberty cell models. ``scan_mode`` and ``scan_en`` are held at 1, the
functional clocks at 0 and the resets inactive, and ``clk_scan`` runs at 10 ns. Every
register starts at X. A 256-bit pseudo-random pattern is shifted into all eight chains
together, followed by zeros until the longest chain has emptied. Each ``scan_out`` bit
is compared with the bit that entered its chain ``length`` edges earlier, inverted when
the chain has an odd number of inverting registers. A chain passes when all 256 bits
arrive in order. An open or misrouted ``SI`` shows up as wrong or unknown bits, but two
registers that swap places within one chain do not, because the shift only sees the
length and the inversions.

Verilator builds the same netlist too, but at about 200,000 cells its build took
16 minutes against 20 seconds for Icarus, so the script uses Icarus.

Results
-------

The runs below were made on the RTL of this revision and on the one-lane netlist of the
flow's synthesis (18,466 scan registers, 13 reset synchronizer registers outside the
chains). The flow's own global placement of that netlist had not completed, so a copy
of its ``3_2_place_iop.odb`` was placed with ``global_placement`` at a density of 0.62
in ``build/checks/gp``, and the checks ran on that copy.

.. table:: Results

   =============================================== ============================================ ========
   Run                                             Result                                       Time
   =============================================== ============================================ ========
   four-state, RTL                                 PASS, no unknown sample                      5 s
   four-state, RTL without reset of ``rd_valid_q`` FAIL, ``report_valid`` unknown from 2,215 ns 12 s
   four-state, stitched netlist                    FAIL, ``tone_ready`` unknown from 2,400 ns   2.5 min
                                                   and ``report_valid`` from 2,406 ns
   scan stitch                                     PASS                                         4 s
   scan shift, all eight chains                    PASS, 256 bits each                          3 min
   scan shift, open ``SI`` in chain 5              FAIL on chain 5 only, every bit unknown      3 min
   =============================================== ============================================ ========

.. table:: Chains of the placed copy

   ===== ========= ================================
   Chain Registers Register to register wire (um)
   ===== ========= ================================
   0     2,309     4,425
   1     2,309     6,169
   2     2,308     5,891
   3     2,308     5,000
   4     2,308     3,717
   5     2,308     3,849
   6     2,308     3,918
   7     2,308     4,910
   ===== ========= ================================

As far as it has been traced, the netlist failure comes from the pessimism of
gate-level simulation and not from the logic. The extractor keeps its expected position
(``expect_symbol``, ``expect_index``, ``expect_occasion``), ``closing_error`` and the
bank bit of ``queue_desc`` without reset, and the RTL never looks at them before a slot
opens. In the mapped netlist the
select that masks them is spread over AND-OR cells (for example the OA211 and AND4 in
front of ``u_extractor.take``), so the unknown passes through. At 2,387.5 ns, when the
first tone reaches the extractor, ``take`` is unknown, and from the next core edge
``slot_active``, ``head_valid``, ``closing`` and ``cov_valid`` are unknown for good.
From there the unknown reaches the tone FIFO read pointer, ``tone_ready`` and
``report_valid``. When those 17 registers were set to 0 in the simulation after reset,
every checked output stayed known, but the ``STATUS`` read at 2,975 ns still returned
unknown bits 3:0, whose source has not been traced. A reset on those registers is the
likely fix. Until then the netlist run fails.

The stitch script was also run on its own output, which gave the same chains and
removed nothing more. A test that renamed the last register of chain 1 to contain
``meta_q`` showed the script moving another register to the end. The stitched netlist
of the two-lane design from the first synthesis (24,219 scan registers, chains of 3,028
and 3,027) passed the shift test in Verilator as well.

Not run: the shift and four-state runs on the flow's own ``3_3_place_gp.odb``, and the
four-state run on a routed netlist. The shift run with an open ``SI`` used an earlier
test placement of the same netlist, with the same chain lengths.

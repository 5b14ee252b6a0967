Shift-mode port budgets in the flow, and clock buffers in the ECO
==================================================================

The timing ECO of the mended RTL's first layout (run ``eco_r2``, record 34) left the
shift-mode output hold at ``report_data``, ``report_valid`` and ``tone_ready`` short by
up to about 15 ps. This record gives the cause, the layout built again with the flow
constraints mended, the sign-off of its ECO, the own check that failed there, and the
ECO step that mends it.

Cause of the shift-mode output hold
-----------------------------------

The shift-mode SDC (``constraints/maizet_prach_shift.sdc``) times every functional data
port against ``scan_clk``, at the arrival of the clock in the core, while the flow SDC
(``constraints/maizet_prach_flow.sdc``) timed the report, tone and APB ports only against
``fe_clk`` and ``apb_clk``. The flow's hold repair therefore never saw the shift-mode
output paths, whose reference lies about 100 ps later than the front-end flops', and
the ECO's hold buffers in ``BUFx2`` sites could not give the 54 ps that they needed. A
scratch session on ``eco_r2``'s routed base with the new flow SDC read ``report_valid``
at -38.3 ps of hold at FF against ``scan_clk``, the figure of the ECO's survey
(-38.32 ps), so the flow SDC now sees those paths.

Commit 72b1f22 adds section "Functional ports in shift" to the flow SDC: the inputs
``tone_*``, ``report_ready`` and the APB inputs, and the outputs ``tone_ready``,
``report_valid``, ``report_data``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``,
each get a budget against ``scan_clk`` at its mean arrival in the core, with
``-add_delay``, a maximum of 2,000 ps and a minimum of 0, beside the functional ones.

Layout run r3
-------------

Runs ``place_r3``, ``grt_r3`` and ``final_r3`` are one ``make signoff`` in a clean clone of
commit 72b1f22; the new SDC changed the flow digest, so every stage of the base ran
again (04:38 to 07:23). Synthesis gave 131,377 cells (38,977.7 um2 of chip area in Yosys). From the
logs of the base flow::

   Repair on the tree: before     worst slack max -2878.24   min -202.57
   [INFO RSZ-0032] Inserted 7 hold buffers.
   Repair on the tree: after      worst slack max    -2.82   min  -34.38
   clock tree stage: Elapsed time: 7:13.49
   [INFO RSZ-0040] Inserted 48 buffers.
   [INFO RSZ-0032] Inserted 661 hold buffers.
   Total          9641223       1673663           17.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1224301 um
   global route stage: Elapsed time: 42:47.99

After the repair on the global route, setup was +0.008 ps and hold +20.001 ps under the
flow SDC. ``report_valid`` now has hold buffers (``hold62825``, ``hold62826``); a scratch
session on ``5_1_grt.odb`` with the shift SDC and placement parasitics read
``report_valid`` at +3.4 ps and ``tone_ready`` at +33.7 ps at FF, with the worst shift
hold at -8.21 ps, within the ECO's 8 ps target.

Detailed routing at six threads converged in seven iterations (32,063, 3,628, 1,761, 50,
4, 4 and 0 violations), in 1 h 26 min with a peak of 45.5 GB, to 965.5 mm of wire; the
router's report ``5_route_drc.rpt`` is empty, and ``make flow-final`` stamped the base.

ECO r3 and its sign-off
-----------------------

Run ``eco_r3`` is the ECO of that layout in the same ``make signoff`` (30 minutes). Its
survey and repair, from ``6_eco.log``::

   ECO: survey func-slow: setup 36 slew 7
   ECO: survey func-typical: clock 61
   ECO: survey func-fast: hold 6
   ECO: survey shift-fast: hold 14
   ECO: before the swaps   worst slack max -64.12   worst slack min -0.91
   ECO: setup round 1, 52 endpoints under 3.0 ps, 487 cells on their worst paths, 269 swapped
   ECO: setup round 3, 2 endpoints under 3.0 ps, 48 cells on their worst paths, 12 swapped
   ECO: hold point left: core_tone[51]$_DFF_P_/D needs 8.9 ps, gained 6.9 ps
   ECO: 14 hold points, 1 left short
   ECO: after the hold swaps   worst slack max 3.43   worst slack min 5.96

Shift mode now needed 14 hold points against 69 on ``eco_r2``, and every one ends above
0 by the ECO's estimate. Run ``signoff_r3`` is the command with
``signoff/maizet_prach_eco.toml`` and ``--record`` on that layout (08:07 to about 09:28)::

   PASS  frozen       6 of 6 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1174 s
   PASS  rtl          7 of 7 items passed, 1827 s
   PASS  slack        42 of 42 items passed, 3308 s
   PASS  routing      5 of 5 items passed, 4836 s
   figures: ... setup_slack_ns=0.003427 hold_slack_ns=0.005956 ... power_mw=115.93 ...
   SIGNOFF PASS maizet_prach: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks that followed passed four-state on the RTL and the netlist, the scan
shift of all eight chains, the floorplan check and the reset-crossing bounds, and then
failed the clock slew check at TT in functional mode::

   Clock slew: limit 60 ps at typical, at register and macro clock pins
   Clock slew:  20849 sink  pins, worst   70.0 ps
   FAIL clock slew func typical: 6 pins over 60 ps
        70.0 sink   u_tone_buffers.g_antenna[0].u_bank0.u_macro/clk OVER
        69.9 sink   u_inverter.u_sram.u_macro/clk OVER
        69.5 sink   u_correlator.g_root[2].u_sram.u_macro/clk OVER
        69.5 sink   u_correlator.g_lane[0].u_lane.u_store0.u_macro/clk OVER
        69.2 sink   u_correlator.g_root[3].u_sram.u_macro/clk OVER
        69.1 sink   u_tone_buffers.g_antenna[0].u_bank1.u_macro/clk OVER

The run was stopped during the clock slew check of shift mode at TT, so the checks of
the other corners, the clock tree and threshold voltage check, the view read-back and
the pin order were not run on ``eco_r3``; its ``runs/signoff.csv`` was written in the
clean clone, which the stop removed, and is not committed.

Cause of the clock slew miss
----------------------------

Each of the six SRAMs has its own clock buffer beside its clock pin
(``flow/scripts/cts_repair.tcl``). The leaf balancing took these six down to ``BUFx2``,
since they arrived early, and they hang on tree nets of 17 to 21 loads driven by a
``BUFx12`` with 95 to 111 ps of slew; the other twelve SRAM buffers are ``BUFx4f`` behind
front buffers of their own, at 47 to 49 ps. The ECO had swapped the six to SLVT, which
left them at 69 to 70 ps. A scratch session on ``eco_r3``'s final database with its TT
parasitics gave, with the cell replaced by the timer alone::

   BUFx2 SLVT (as built)    69.1 to 70.0 ps
   BUFx3 SLVT               47.2 to 48.8 ps
   BUFx4f SLVT              36.2 to 38.2 ps

No cell of ``BUFx2``'s footprint drives harder, so the mend needs new cells and wires.

Clock buffers in the ECO
------------------------

The ECO now runs ``eco-clock`` after its first extraction (``flow/scripts/eco_clock_insert.tcl``
and the targets in ``flow/backend_targets.mk``). At TT in functional mode, on the
extracted base, each register or macro clock pin over the ECO's 56 ps target whose net
has it as its only load gets a ``BUFx4f`` RVT in front of it, on fill sites within 8 um
of the pin, chosen by the free-site rules of release 1.1's gates. The touched nets, the
old buffer's output net and the new one for each pin, are routed by release 1.1's
scratch route on windows of 20 um with every other wire held (``refresh_route.tcl``), and
spliced in (``refresh_splice.tcl``). Release 1.1's route checks then judge the spliced
database: every pin of the new wires joined, no router marker near them that the
database before them lacked (``refresh_check.tcl``), and every other net's wiring and
every other cell's place as in the base (``refresh_compare.py``). The extraction runs
again, and the survey and swaps follow as before. Pins on shared leaf nets (55 register
pins at 57 to 61 ps on ``eco_r3``'s base) stay with the threshold swaps of their clock
gates, which took them under 56 ps there.

A trial on ``eco_r3``'s base (variant ``clocktest``, 12 minutes) placed the six buffers
1.3 to 1.7 um from their pins, each on four fillers that it filled exactly, routed the
12 nets in 165 s at 5.8 GB, and passed the checks::

   ECO clock: u_inverter.u_sram.u_macro/clk at 91.5 ps over 56.0 ps, driven by clkbuf_sram_9 (BUFx2_ASAP7_75t_R)
   ECO clock: 6 buffers added, 24 fillers removed, 12 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [eco]   118.7 s   3432 MB  result: open nets 0, DRC markers 0, new DRC markers 0
   [compare] instances: 1379651 before, 1379633 after, 0 moved, 0 removed, 0 added, 30 listed as the ECO's own
   [compare] held nets: 155712 compared, 3035154 shapes, 0 changed
   [compare] result: PASS

The 91 ps there is the RVT ``BUFx2`` before the ECO's swaps. The frozen table of
``signoff/maizet_prach_eco.toml`` is unchanged: ``logic`` allows buffers, and no cell of
the base moves.

Layout eco_r4 and its sign-off
------------------------------

Run ``eco_r4`` is ``make signoff`` in this checkout at commit 4c49ddc (while it ran, the
working tree also held uncommitted edits of ``doc/``, ``runs/`` and ``README.md``, and no
RTL, constraint, flow, view or sign-off file differed from the commit), whose base digest
equals that of 72b1f22, so the base layout of ``final_r3`` stood by its stamp and only
its GDS merge ran again; the ECO's digest changed and the ECO ran in full. The clock
step found the same six pins on the extracted base (RVT ``BUFx2`` before the swaps) and
placed the buffers where the trial did::

   ECO clock: 20850 register and macro clock pins at typical, 6 over 56.0 ps with a net of their own
   ECO clock: 6 buffers added, 24 fillers removed, 12 nets to route
   [eco]   174.6 s   5708 MB  wrote .../eco/clock.wires, 12 routed, 0 without wire
   [eco]   130.8 s   3402 MB  result: open nets 0, DRC markers 0, new DRC markers 0
   [compare] result: PASS

The survey on the spliced database then counted 55 clock pins over 56 ps at TT (61 on
``eco_r3``), all on shared leaf nets, and the swaps went as on ``eco_r3``::

   ECO: survey func-typical: clock 55
   ECO: survey shift-fast: hold 14
   ECO: setup round 3, 2 endpoints under 3.0 ps, 48 cells on their worst paths, 12 swapped
   ECO: hold point left: core_tone[51]$_DFF_P_/D needs 8.9 ps, gained 6.9 ps
   ECO: 14 hold points, 1 left short
   worst slack max 3.43
   worst slack min 5.96

Run ``signoff_r4`` is the command with ``signoff/maizet_prach_eco.toml`` and
``--record`` in the same ``make signoff`` (16:44 to about 18:33)::

   PASS  frozen       6 of 6 items passed, 587 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1646 s
   PASS  lvs          7 of 7 items passed, 2173 s
   PASS  rtl          7 of 7 items passed, 2326 s
   PASS  slack        42 of 42 items passed, 4348 s
   PASS  routing      5 of 5 items passed, 6556 s
   figures: ... cell_area_um2=22743 wire_length_um=9.6548e+05 power_mw=115.94 period_ns=2.0345
            setup_slack_ns=0.003427 hold_slack_ns=0.005956 timed_endpoints=91563 ...
   SIGNOFF PASS maizet_prach: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From ``report.json``: setup +3.4 ps at SS, hold +8.8 ps in functional mode and +6.0 ps
in shift mode at FF; 6 cells added, 12 nets rerouted, 336 resized and 0 moved against
the base; 965.5 mm of wire and 0 router markers; IR drop 1.05% on VDD and 1.32% on VSS.
``runs/signoff.csv`` holds its figures. The layout picture ``runs/layout_r4.png`` is
drawn by ``flow/scripts/layout_image.py`` from the views' GDS of this layout.

``make eco-clock-check-bad`` on ``eco_r4``, run beside the ECO's survey, broke five copies
of the spliced database, and the checks rejected each for its own reason::

   PASS eco-clock-check-bad: drop_route_segment rejected
   PASS eco-clock-check-bad: widen_route_via rejected
       NEW: violation type: Short | srcs: net:clknet_sram_0 net:VSS | ... on Layer M2
   PASS eco-clock-check-bad: drop_held_segment rejected
       CHANGED _000000_: 1 shapes lost, 0 gained, 0 pins differ
   PASS eco-clock-check-bad: move_instance rejected
   PASS eco-clock-check-bad: move_held_instance rejected
       MOVED _121993_: INVx1_ASAP7_75t_R 237384 202230 MX PLACED -> INVx1_ASAP7_75t_R 237438 202230 MX PLACED
   PASS eco-clock-check-bad: every broken copy fails for its own reason

A ``make clock-slew VIEWS_VARIANT=eco`` run beside the command gave::

   Clock slew:  20849 sink  pins, worst   86.0 ps      slow, func and shift (report only)
   PASS clock slew func typical: every judged pin within 60 ps      worst 55.5 ps
   PASS clock slew shift typical: every judged pin within 60 ps     worst 55.5 ps
   Clock slew:  20849 sink  pins, worst   40.1 ps      fast, func and shift (report only)
   PASS clock slew at every corner and mode

Build cache
-----------

The checkout for run ``eco_r4`` came with the build cache of the runs before, but variant
``eco`` lacked ``6_final.odb``, ``6_final.v``, ``6_final.spef`` and ``6_final.sdc`` while
its stamp matched, so ``make flow-eco`` would have taken it as built. The report step
was run again by hand (``6_1_fill.sdc`` copied to ``6_final.sdc``, then the flow's
``do-6_report`` on variant ``eco``) before the scratch sessions above read
``eco_r3``'s final database; ``eco_r4`` then rebuilt the variant in full by its new
digest.

Own checks on eco_r4
--------------------

Run ``own_r4`` is the rest of the same ``make signoff``, which ended with exit status 0
at 19:19::

   FOUR-STATE PASS (rtl)
   FOUR-STATE PASS (netlist)
   SCAN SHIFT PASS 8 chains
   PASS  reset_crossing_cover   0 of 1457 crossing paths from 20 reset registers have no bound
   PASS clock slew at every corner and mode
   PASS  slvt_share             12.2% SLVT against 35%
   PASS  core_clk_insertion     max 499.2 ps against 500 ps       (slow corner)
   PASS  core_clk_skew          89.0 ps against 100 ps            (slow corner)
   PASS  core_clk_insertion     max 300.3 ps against 500 ps       (fast corner)
   PASS  core_clk_skew          58.1 ps against 100 ps            (fast corner)
   PASS own checks
   PASS  tone and report ports  largest difference 3.0 ps (report_data[58] setup)   SS
   PASS  tone and report ports  largest difference 2.6 ps (report_data[58] setup)   TT
   PASS  tone and report ports  largest difference 2.4 ps (report_data[58] setup)   FF
   PASS read-back rejects a view whose tone arcs are 25 ps late
   PASS read-back rejects an abstract with tone_valid and tone_ready swapped
   PASS pin order check rejects south_swapped.txt
   make signoff exit 0

The core clock's insertion delay at SS is 0.8 ps inside its 500 ps target.

Not run
-------

No release run (``--release``) of this layout has been made, and no ``make signoff``
from an empty build folder at commit 4c49ddc: the base layout was taken by its stamp
from run ``final_r3``, which had run every stage from synthesis at commit 72b1f22 with
the same base digest.

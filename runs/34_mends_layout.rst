Mended RTL and its new layout
=============================

Release 1.1 had four functional defects that its ECO flow could not carry (a new
format of the whitening factor among them), so ``rtl/`` now holds release 1.1's two
patches and the four mends, and the layout is built again by the whole flow. The
runs below are of that RTL.

Function
--------

Run ``ci_r2`` is ``make signoff-ci`` at commit e5faea8 (the four mends merged, before
part ``factor_shift``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      3 of 3 items passed, 193 s
   note: survivor 10 (all): rtl/maizet_inverter_engine.sv:131: bit 3 of a constant
         inverted in 'shifted <= -40'sd65536', in the logic of u_inverter.u_engine.w30_over
   figures: bench_slot_cycles=46597 bench_lanes=1 bench_refresh_cycles=808

Survivor 10 is new: it moves the edge of the factor's one-bit shift by eight units of
W30, and no case put W30 there. Part ``factor_shift`` of case ``empty`` now puts W30's
real part in that window in one sub-band and its imaginary part in another. A scratch
copy of the RTL with the constant changed by hand fails the case (report 34, peak
112,500 where the model gives 112,505), and run ``mutants_r2`` (the same groups at commit
dedb3a8 with the part) catches the mutant and leaves survivors 27, 29 and 95, those of
release 1.1: 93.3% of the drawn and 95% of the control mutants caught. The twelve
sign-off runs took 10.2 s together on the RTL.

Each defect's part fails on release 1.1's RTL (commit ec55044) and passes on the
mended RTL (``doc/verification.rst`` gives the failing lines):

.. table:: Bench parts of the four mends

   ====================== ======================================================= ==========
   Case and part          Release 1.1                                             Mended RTL
   ====================== ======================================================= ==========
   config, config_reset   report 7 differs (the slot opens with N = 1)            pass
   refresh_reset,         report 17 differs (peak 41,803 where the case expects   pass
   close_reset            13,728)
   empty, interference    0 of the 12 preambles (model: 11 of 12)                 pass
   backpressure,          no report for 200 us, 5 still expected                  pass
   report_hold
   ====================== ======================================================= ==========

Placement
---------

Run ``place_r2`` is ``make flow-final`` from an empty build folder in a clean clone of
commit e5faea8, whose flow digest equals that of the commits after it up to this
record. Synthesis gave 131,396 cells against about 128,000 for release 1.1 (the 20-bit
inverse and its 40-bit sums), and placement finished 20 minutes after the start. The floorplan
check passes (53.4% with the growth of 1.15, 212 south pins in order, 20,818 scan
registers), and ``signoff run --early`` on ``3_3_place_gp.odb`` passes lock, placement,
constrained, sdc and exceptions.

``scripts/placement_timing.sh`` on ``3_place.odb`` (slow corner, flow SDC)::

   worst slack max -63.7
   34 endpoints below -30 ps
      -63.7     9 u_inverter.u_engine.ring_s2[]
      -41.5     3 u_inverter.u_engine.settle_b[]
      -14.7    11 u_correlator.g_lane[].u_lane.g_mult[].u_mult_a.high_product[]

The two worst groups are the inverse's 40-bit sums (``vd_re`` in bits 79:40 of the ring
context), one add each way from ``settle_a`` and ``settle_b``; release 1.1's layout had
one endpoint below -30 ps at this point (run ``place_l2``). The repair on the tree took
them in, so the RTL was left as it is. The picture is ``runs/placement_r2.png``.

Clock tree and global route
---------------------------

::

   Repair on the tree: before     worst slack max -2878.24   min -202.57
   Repair on the tree: after      worst slack max    -2.82   min  -34.38
   after repair on the global route     setup +0.008 ps, hold +20.001 ps (20 ps margin)

No layer overflows, and the global route is 3.4% longer than release 1.1's::

   M2             1069851        380804           35.59%             0 /  0 /  0
   M3             1809401        498933           27.57%             0 /  0 /  0
   M4             1668678        326537           19.57%             0 /  0 /  0
   M5             2019640        180155            8.92%             0 /  0 /  0
   M6             1524568        270807           17.76%             0 /  0 /  0
   M7             1549085         16336            1.05%             0 /  0 /  0
   Total          9641223       1673572           17.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1224210 um

.. table:: Global route against release 1.1's base layout

   ================================ ============== ==============
   Figure                           final_l2       grt_r2
   ================================ ============== ==============
   cells at synthesis               about 128,000  131,396
   instances in ``5_1_grt.odb``     161,237        165,073
   standard-cell area (um2)         22,509.9       23,069.9
   global-route wire (mm)           1,183.5        1,224.2
   overflow                         0              0
   setup / hold after repair (ps)   +0.001 / +20.0 +0.008 / +20.0
   ================================ ============== ==============

The clock tree took 6 minutes and the global-route stage 38 minutes at eight threads,
14 of them in the repair on the tree and 14 in the repair on the global route. The results
folder was stamped with the flow digest after the global route, so that a later
``make flow-final`` takes these stages as they are and goes on with detailed routing.

Detailed route and finish
-------------------------

Run ``final_r2`` is the rest of the same ``make flow-final``. Detailed routing at six
threads converged in five iterations, and the whole flow ended with exit status 0
after 2 h 50 min (00:23 to 03:13), with the flow digest stamped beside its results::

   [INFO DRT-0199]   Number of violations = 31868.   iteration 0
   [INFO DRT-0199]   Number of violations = 3276.    iteration 1
   [INFO DRT-0199]   Number of violations = 1798.    iteration 2
   [INFO DRT-0199]   Number of violations = 44.      iteration 3
   [INFO DRT-0199]   Number of violations = 0.       iteration 4
   Elapsed time: 1:23:59[h:]min:sec. CPU time: user 26645.14 sys 1245.48 (553%). Peak memory: 45621468KB.
   Total wire length = 965271 um.

The route stage took 1 h 24 min against 2 h 50 min for ``final_l2``, and its peak
resident memory was 45.6 GB against 44.3 GB, so it still needs the machine to itself. Routed wire is 965.3 mm against 930.6 mm (M2 to M7: 197.1, 298.7, 205.4,
100.2, 154.5 and 9.4 mm), and the router's report ``5_route_drc.rpt`` is empty. The
picture ``runs/layout_r2.png`` is drawn by ``flow/scripts/layout_image.py`` from this
run's GDS.

Timing ECO
----------

Run ``eco_r2`` is ``make flow-eco`` on that layout in the same clean clone (39 minutes,
exit status 0, stamped). Its survey times every sign-off mode and corner on the
extracted base layout::

   ECO survey func slow: 0 hold endpoints below 8.0 ps, 35 setup endpoints below 0, 5 slew pins over
   worst slack max -58.12
   ECO survey func typical: 50 clock pins over 56.0 ps
   ECO survey shift fast: 69 hold endpoints below 8.0 ps
   worst slack min -38.32
   ECO survey shift slow: 52 hold endpoints below 8.0 ps, 5 slew pins over
   ECO survey shift typical: 59 hold endpoints below 8.0 ps, 50 clock pins over 56.0 ps

Every setup miss lies in the inverter engine: the 40-bit sums of the inverse
(``ring_s2`` bits of ``vc_re`` and ``vd_re``, ``settle_b``), one multiplier input and the
enables of the engine's clock gate clones, down to -58.1 ps against -19.0 ps on
``final_l2``. Three rounds of threshold voltage swaps took every setup endpoint above
the ECO's 3 ps target in its own session (254 and 7 cells swapped). Of the 69 hold
points, all of shift mode, the swaps and 58 hold buffers in the place of ``BUFx2`` cells
(with 28 pin vias moved) left 23 short of the 8 ps target, all but one of them
``report_data``, ``report_valid`` and ``tone_ready`` outputs::

   ECO: hold point left: report_data[39] needs 53.9 ps, gained 31.1 ps
   ECO: hold point left: tone_ready needs 44.4 ps, gained 40.1 ps
   ECO: hold point left: core_tone[51]$_DFF_P_/D needs 9.8 ps, gained 6.9 ps
   ECO: 69 hold points, 23 left short
   worst slack max 3.86

Reading "needs" as the gap to the 8 ps target before the swaps, 13 of the 23 points end
below 0, the worst at ``report_data[39]`` with about -14.8 ps at FF in shift mode, so the
output hold of shift mode, which release 1.0's ECO met, is expected to miss in
sign-off. Release 1.1's layout needed up to 41 ps at those outputs; this
placement needs up to 54 ps, more than a hold buffer in a ``BUFx2`` site gives. The mend
belongs in the base flow (hold repair of the shift-mode output paths ahead of routing)
or in the ECO (more than one hold cell on these nets), and it needs another layout run.

Not run
-------

The hand-off views, the sign-off command beyond the groups above and the own checks
have not run on this layout, so it is not signed off. The shift-mode figures above are
the ECO's own estimates, not the command's.

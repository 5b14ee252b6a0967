Power grid connectivity check
=============================

The first floorplan with the macro placement stopped at the power grid stage::

   [WARNING PSM-0038] Unconnected shape on net VDD at (2.160um, 41.649um) - (2.322um, 41.667um), layer: M1.
   [WARNING PSM-0039] Unconnected instance u_correlator.g_lane\[0\].u_lane.u_store0.u_macro_9992/VDD at location (2.241um, 41.658um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Cause
-----

The twelve listed names are not the SRAMs. They are ``TIEHIx1`` cells that
``repair_tie_fanout`` made for constant macro inputs and named after the macro
that they drive, with a numeric suffix. At the floorplan stage these cells stand
where the tie repair put them, at the west core edge and off the row grid, so
their 0.162 um M1 rail pins (the "stubs" at x = 2.16 um) touch no followpin. The
SRAMs themselves are reached by 159 to 660 M4 to M5 vias each. Once VDD passed,
the same check found a second fault on VSSA: the paired PLL rail straps put VSSA
on M9 over the VDDA pins and VDDA under the VSSA pad, so the two rails overlapped
on M9.

Fix
---

- ``check_power_grid`` runs with ``-floorplanning`` for VDD, VSS, VDDA and VSSA.
  It then judges only fixed instances (macros, PLL, end caps), because the rows of
  ordinary cells are not legal before placement. The check that every supply pin
  has a net after ``global_connect`` is unchanged and covers every instance.
- The PLL rail uses ``-starts_with POWER`` with strap offsets taken to the strap
  centers. VDDA is an 8 um M9 strap over 0 to 8 um of the PLL and VSSA over 12 to
  20 um, each with its own 8 um pad, and M8 straps alternate VDDA and VSSA.

.. table:: Grid check before and after

   ==================== ========================= ==================
   Net                  Before                    After
   ==================== ========================= ==================
   VDD                  PSM-0069, 12 tie cells    all shapes connected
   VSS                  not reached               all shapes connected
   VDDA                 not reached               all shapes connected
   VSSA                 not reached (overlap)     all shapes connected
   ==================== ========================= ==================

Both failures were shown again on purpose on the same database. With the SRAM
grid removed from the power grid script, ``check_power_grid`` stopped with
PSM-0069 and listed every lane store and profile SRAM at its own location. With
the VSS pin of the factor SRAM disconnected after ``global_connect``, the supply
pin check stopped with ``[ERROR FLW-0030] 1 unconnected supply pins, first
u_inverter.u_sram.u_macro/VSS``.

Not checked
-----------

The rail pins of ordinary cells are judged only once placement is legal, which
the flow reaches after global placement. PSM has no short check, so the VDDA and
VSSA overlap was found by reading the shapes, and shorts are left to LVS.

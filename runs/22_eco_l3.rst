ECO on layout l2 with hold buffers of the same wires
====================================================

Run ``eco_l3`` is ``make eco-repair ECO_VARIANT=eco_hb`` on the routed database of run
``final_l2``, with the scripts of the commit that adds ``flow/scripts/eco_delay_cells.tcl``
as they stood before the hold rounds' shared code became the procedure
``short_path_cells`` (a move of code that changes no decision). It starts
from the same extraction and survey lists as run ``eco_l2`` (record 20), which
``make flow-eco`` writes from the unchanged base layout, and it aims at what sign-off
run ``signoff_eco`` left open in ``slack``: shift-mode output hold at the report
outputs (-17.4 ps at FF) and shift-mode hold at one scan input fed from ``scan_in[7]``
(-5.6 ps at FF).

What changed
------------

The threshold voltage rounds of ``eco_l2`` run unchanged and make the same 515 swaps.
After them a new step, delay cells of the same footprint, takes each hold point still
short and, on its shortest path, replaces a ``BUFx2`` by a hold buffer without moving
a wire:

- ``HB2xp67`` has ``BUFx2``'s footprint (0.27 x 0.27 um); ``HB1xp67`` is 0.054 um
  narrower and gets a ``FILLERxp5`` in the freed site, so no placed cell moves.
- A swap is taken only where every M1 via that the router put on the cell's pins lands
  on the same pin of the new cell with at least three quarters of the cut area that it
  had on the old one, and keeps at least the M1 spacing that it had to every other
  shape of the new cell. The vias are read from the routed wires (``dbWireDecoder``)
  and compared with the pin and obstruction shapes of the kit's LEF.
- At FF and 11.5 fF, the Liberty delay is 28 ps for ``BUFx2``, 64 ps for ``HB2xp67``
  and 53 ps for ``HB1xp67``.

A first version asked for the whole cut area that the cut had on ``BUFx2``'s pin. With
it, 32 buffers were swapped and 12 report outputs stayed short by up to -16.1 ps at FF,
because the router puts most ``Y`` vias of these buffers 4 nm west of ``HB1xp67``'s
``Y`` bar (cut at x = 0.144 to 0.162 um against the bar's 0.148 to 0.198 um). The cut
already stands 1 nm off ``BUFx2``'s bar (0.145 um) there, and the router's own M1 pad
around it joins it to the pin. The committed rule takes these: with it, every ``BUFx2``
in the layout has a hold buffer that fits.

Outcome
-------

::

   ECO: delay round 1, 53 points short, 167 cells on their shortest paths, 54 swapped to hold buffers
   ECO: delay round 2, 10 points short, 37 cells on their shortest paths, 0 swapped to hold buffers
   ECO: 54 hold buffers of the same wires, 34 fillers

.. table:: Cells changed by run ``eco_l3``

   =============================================== ======= =================================
   Group                                           Cells   To
   =============================================== ======= =================================
   threshold voltage swaps as in ``eco_l2``         515     R, L or SL of the same cell
   report output port buffers                       50      ``HB2xp67`` (20 in all) or
                                                            ``HB1xp67`` with a filler (34)
   hold buffers on the path from ``scan_in[7]``     4
   =============================================== ======= =================================

The ten points that the ECO session still lists as short are measured against their
need at SS (for example 42.4 ps at ``report_data[46]``, the 8 ps target included), with
the gain that the session reads on its own constraints at FF (31.1 ps). The survey
script, run again on the result in each sign-off mode at each corner (own sessions,
base parasitics, the register libraries without the clock gates' arc condition), reads
no hold miss:

.. table:: Survey of ``eco_l3``, worst slack in ps

   ========== ========= ========= =========
   Mode       Corner    Setup     Hold
   ========== ========= ========= =========
   func       SS        +3.28     +20.07
   func       TT        +258.00   +14.21
   func       FF        +383.98   +8.20
   shift      SS        +6,513.98 +20.07
   shift      TT        +6,938.62 +14.21
   shift      FF        +7,161.76 +3.58
   ========== ========= ========= =========

No slew or capacitance limit is broken in these sessions. The flow's final report and
GDS of the variant follow as in ``eco_l2``. Sign-off of this layout is record 23: every
timing item passes there, and the router's checker finds an ``NS Metal`` marker on M1
at each of the 22 buffers that only the relaxed via rule took (the router's pad then
overlaps the pin bar by 14 x 11 nm, 17.8 nm across, under M1's 18 nm). The rule that
those 22 need is therefore not yet right.

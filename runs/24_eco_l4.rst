ECO on layout l2 with the hold buffers' vias moved onto their pins
==================================================================

Run ``eco_l4`` is ``make eco-repair ECO_VARIANT=eco_mv`` at commit 0c523a9 on the
routed database of run ``final_l2``. Its variant folder started from copies of the
ECO base database, its parasitics and the survey lists that run ``eco_l3`` used
(record 22), so it makes the same decisions up to the new via rule. It aims at the one
item that sign-off run ``release_eco_l3`` left open (record 23): 22 ``NS Metal``
markers on M1 of the router's checker, one at each hold buffer whose ``Y`` via the
router's pad joined to the new pin by only 14 x 11 nm (17.8 nm across, against the
18 nm M1 width).

Cause
-----

The probe of the markers read each marked cell and the wires of its nets from layout
``eco_l3`` (``dbWireDecoder``) and the cells' shapes from the kit's LEF:

- Every marker lies at a ``Y`` via (``VIA12``) of a hold buffer, at a cut of x 0.144 to
  0.162 um of an ``HB1xp67`` (bar from 0.148 um) or 0.198 to 0.216 um of an
  ``HB2xp67`` (bar from 0.202 um), in the cell's coordinates. The pad, 18 x 22 nm,
  overlaps the bar's end by 14 x 11 nm. On ``BUFx2``, whose bar starts at 0.145 um, the
  same pad overlapped by 17 x 11 nm (20.2 nm across), which the router accepts.
- In all 22 the via is the router's pin access: an M1 path of one point with the
  ``VIA12`` alone on it, under a ``VIA23`` at the same point, an M3 wire going on from
  there and a 23 nm M2 patch to the west (``RECT -23 -9 0 9`` in the wire's data). The
  pads of ``VIA12`` and ``VIA23`` on M2 are both 28 x 18 nm.

Moving the ``VIA12`` 4 nm east puts its pad on the bar over its whole width (18 x 11
nm, 21.1 nm across) and its cut on the bar over 18 x 9 nm, more than the 17 x 9 nm it
had on ``BUFx2``. On M2 its pad then overlaps the ``VIA23`` pad over 24 nm of their
length at the same height, so the M2 shape stays a rectangle, 4 nm longer to the east.

What changed
------------

``flow/scripts/eco_delay_cells.tcl``:

- A via now fits in place only if, beside the rules of record 22, its M1 pad overlaps
  one rectangle of the same pin by at least the M1 width across (the router's rule for
  metal of one net that overlaps too little).
- Where only that fails and the via is the router's lone pin access (a tech via alone
  on an M1 path of one point, in a net without a non-default rule), it may move along
  x, M2's direction, by the least shift up to 9 nm that puts its pad on one rectangle
  of the pin over its whole width with at least the cut area that it had on the old
  pin, keeping its spacing to the cell's other shapes.
- Before a swap with a move is taken, ``flow/scripts/eco_wire_shapes.py`` reads the M1
  and M2 shapes of every other net within 0.2 um of each via from the database as it
  stands, in a Python subprocess (decoding every wire in Tcl took 749 s; in Python it
  takes 85 s). A moved pad must keep at least the spacing it had to every such shape,
  or the layer's spacing on M1 (0.018 um) and M2's end-to-end spacing (0.031 um), if
  that is less.
- The net's wire is written again from its decoder's operations with the point moved
  (``dbWireEncoder``). The raw data of the wire must then differ from before in exactly
  the moved point's x, else the ECO stops.

Probes before the run, on layout ``eco_l3``'s ECO base, with a script outside the
repository that calls these procedures:

- The 54 buffers of ``eco_l3`` are chosen again; exactly the 22 marked ones need a move,
  each of 4 nm, and none is blocked by another net (the nearest other-net M2 shape to a
  moved pad stays 55 nm away).
- With M2's end-to-end spacing set to 1 um as a bad input, 13 of the 22 moves are
  blocked (the 9 others have no other net's M2 within the window), so the spacing rule
  is seen to refuse.
- Writing the wire again without a move reproduced the raw data of every 23rd net of
  the block (6,599 nets) exactly.

Outcome
-------

The run took 49 min, the flow's final report and GDS included::

   ECO: delay round 1, 53 points short, 167 cells on their shortest paths, 54 swapped to hold buffers
   eco_wire_shapes: 22 windows, 151790 wires decoded, 223 shapes
   ECO: via of report_data[15] at 239.373 3.825 um moved by 4 nm
   ECO: delay round 2, 10 points short, 37 cells on their shortest paths, 0 swapped to hold buffers
   ECO: 54 hold buffers of the same wires, 34 fillers, 22 vias moved

The same 515 threshold swaps and 54 hold buffers as ``eco_l3`` are made. The final DEF
of ``eco_l4`` differs from that of ``eco_l3`` in exactly 22 lines, each a ``VIA12``
point 4 nm further east, for example::

   <       NEW M1 ( 239373 3825 ) VIA12
   >       NEW M1 ( 239377 3825 ) VIA12

No cell moved and no other wire changed, so the timing of ``eco_l3`` stands; the
survey was not run again on this layout. Its sign-off is record 25.

Sign-off of layout eco_l4, and layout eco_l5 with notch fills
=============================================================

Run ``signoff_eco_l4`` is one whole run of the command on layout ``eco_l4`` (record 24),
with the configuration of commit 80af69a, whose ``signoff/pending`` is empty::

   signoff run signoff/maizet_prach_eco.toml -D variant=eco_mv --record --out build/signoff/signoff_eco_l4

``make eco-rtl`` had written ``build/eco`` from the same commit. The run started at
19:01. The own checks, the views and their read-back ran beside it (run ``own_eco_l4``).

No verdict
----------

The run gave no verdict. At 21:03, after 2 h 2 min, the kernel's out-of-memory killer
ended the command's process (15.5 GB resident, exit 137): the sign-off run of layout
``eco_l5`` (below) had been started beside it at 20:52, and the two processes with their
tools passed the machine's 47 GB. Two whole sign-off runs of this block do not fit side
by side on this machine. By then 25 groups had finished, and each passed::

   PASS  rtl          7 of 7        PASS  frozen      6 of 6       PASS  drc        3 of 3
   PASS  lvs          7 of 7        PASS  slack      42 of 42      PASS  power      5 of 5
   PASS  grid        11 of 11       PASS  clocks     13 of 13      PASS  electrical 13 of 13

with lock, size, bench, structure, design, mutants, equiv, coverage, gatesim,
crossings, placement, parasitics, corners, constrained, exceptions and sdc, and
rebuilt and antenna not applicable. ``macros``, ``ir``, ``goals``, ``record`` and
``routing`` had not finished; ``routing`` had written four of the checker's tile
reports, which the next section reads.

Routing: the via moves leave a notch
------------------------------------

The ``NS Metal`` markers of run ``release_eco_l3`` are gone: no tile report of the
checker holds one. In their place each moved via has a ``Metal Spacing`` marker on M1,
for example (strip x 204.0 to 278.1 um of the checker's 17 um tiling)::

   violation type: Metal Spacing
        srcs: net:report_data[15]
        bbox = (239.3860, 3.8070) - (239.4000, 3.8360) on Layer M1

The box runs from the moved pad's east edge (x 0.166 um of the ``HB1xp67``) to the
west edge of the pin's vertical bar (x 0.180 um): 14 nm, under M1's 18 nm spacing. On
``BUFx2`` the vertical bar stands at x 0.234 um, and before the move the pad's edge was
at 0.162 um, 18 nm from the bar; the 4 nm move closed the gap to 14 nm. In
``HB2xp67`` the same 14 nm gap lies between x 0.220 and 0.234 um.

Layout eco_l5: notch fills
--------------------------

``flow/scripts/eco_delay_cells.tcl`` (commit b746725) now fills each gap narrower than
the M1 spacing between a moved pad and another rectangle of the same pin, over the
height that they share, with M1 written into the net's wire as a path of its own with
a patch rectangle, the form in which the router writes its own patches. A fill must
keep the M1 spacing to every shape of another pin and to the cell's obstructions, and
the spacing rule for other nets' M1 of record 24 covers it too. The rewritten wire is
decoded again and compared, operation by operation, with what was meant: the old
operations with the moved point and its via 4 nm east, then one path per fill. On the
fill here, the pad, the bar and the fill make one rectangle of 0.050 x 0.029 um with the
vertical bar below it, with no notch left.

Probes before the run, on the ECO base, with scripts outside the repository that call
these procedures:

- The same 54 buffers are chosen; the 22 moved vias each get one fill, ``RECT ( 9 -11
  23 11 )`` around the moved via (x 0.166 to 0.180 um of the cell over the pad's
  height), and no move is blocked.
- Bad input for the wire comparison: with the encoder made to shift each point 1 nm
  more than asked, the ECO stops with "wire of report_data[15] written again as ...".

Run ``eco_l5`` is ``make eco-repair ECO_VARIANT=eco_pt`` at commit b746725 from the same
ECO base and survey lists (20:07 to 20:51, 44 min, beside sign-off run ``signoff_eco_l4``)::

   ECO: delay round 1, 53 points short, 167 cells on their shortest paths, 54 swapped to hold buffers
   ECO: delay round 2, 10 points short, 37 cells on their shortest paths, 0 swapped to hold buffers
   ECO: 54 hold buffers of the same wires, 34 fillers, 22 vias moved, 22 notch fills

Its final DEF differs from that of ``eco_l4`` in exactly 22 wires, each with one
added line::

   >       NEW M1 ( 239377 3825 ) RECT ( 9 -11 23 11 )  ;

Its sign-off is record 26.

Content stamps
--------------

``scripts/flow_stamp.py`` and the hooks in ``flow/backend_targets.mk`` (commit 7d9a269)
let ``make`` keep the cached base layout after a fresh checkout (README, Using the
repository). The base results of run ``final_l2`` in this machine's cache were stamped
with ``make flow-stamp-record`` after ``git diff d1da58e HEAD`` over the files that
the base flow reads showed changes only in comments and in where the route's thread
count (6, unchanged) is set. A fresh checkout was then imitated by touching every
committed file: before the stamp was restored, the flow's ``make -n finish`` listed
every stage from synthesis; after ``flow_stamp.py restore``, it listed only the GDS
merge, which the flow's makefile redoes on every call (its ``check-klayout``
prerequisite is phony). ``make stamp-check`` passes and shows a stamp of another
digest removed.

Release run: make signoff from a clean checkout of commit 8a60e77
==================================================================

Run ``release_clean`` is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 8a60e77 beside the main checkout, with ``build`` linked by hand to the machine's
build cache, as a later session gets it. ``SIGNOFF_FLAGS=--release`` makes the command's
run judge the release bars in place of ``--record``; its ``record`` group then compares
the figures with the committed ``runs/signoff.csv`` of run ``signoff_eco_l5``. So one
run is both the clean-checkout ``make signoff`` and the one ``signoff run --release`` of
this layout::

   git clone <main> clean && cd clean && ln -s <cache> build
   make signoff SIGNOFF_FLAGS=--release

Before it
---------

The cache held the stamped base results of run ``final_l2`` and the variants of the
earlier ECO runs. Its variant ``eco`` (layout ``eco_l2``, superseded) was deleted
before the run, together with its logs, reports and objects, so that the ECO of this
run was built into an empty variant.

Two attempts came first and decided nothing about the layout:

- A dry run, ``make -n signoff``, in the main checkout ran for 30 min before it was
  stopped. ``make -n`` still runs each recipe line that calls ``$(MAKE)``; in
  ``flow-eco`` that line also wrote the ECO's content stamp into the stale variant
  ``eco``, and in ``signoff`` it started the command on that variant. The stamp and the
  variant were deleted (above), and commit cdc78d8 now refuses ``make -n`` of
  ``signoff``, ``own-checks``, ``flow-eco`` and ``clock-slew``.
- The first clean clone was made in a cache folder. Its base stamp matched, the ECO
  ran into variant ``eco`` (00:27 to 01:17, 50 min) and the views were built, but the
  command printed ``N/A lock`` there, since the specification's locked limits are
  found only beside the main checkout. That run (``release_clean_a``) was stopped at
  the start of the command, and the clone made again beside the main checkout.

Layout
------

In the first clone the base stage found its stamp (``stamp matches, 136 files taken as
current``) and redid only the flow's GDS merge (47 s). The ECO then ran in full into
variant ``eco`` (run ``eco_clean``, 50 min): extraction, the six surveys, 515
threshold-voltage swaps, 54 hold buffers, 22 via moves and 22 notch fills, as in
``eco_l5``. Its results equal those of ``eco_l5`` (variant ``eco_pt``)::

   cmp eco/6_final.def eco_pt/6_final.def      same
   cmp eco/6_final.v   eco_pt/6_final.v        same
   eco_survey_*.txt                            same
   6_final.sdc     the same lines; two set_timing_derate lines of one SRAM in another order
   6_final.spef    the same apart from its header

In the second clone both stamps matched: ``flow-eco: the stamp of ... eco matches, the
ECO layout stands``. ``make eco-rtl`` and ``make views`` ran again there, and then the
command.

Command
-------

The command's run started at 02:14 in the second clone (``--out
build/signoff/maizet_prach``), after the views. Its verdict is given below once the run
has ended.

Release 1.1 ECO: refresh measurements and the front-end reset
===============================================================

Release 1.1 changes what a front-end reset does to the inverter's refresh measurements
(specification, section "Budgets"). The change is made as an ECO on the routed database
of release 1.0. The RTL change is ``eco/refresh_reset.patch``, applied after
``eco/rtl.patch`` to a copy of the frozen RTL. The make targets named below are those of
commit ec4c1a2, at which release 1.1 is built; ``rtl/`` holds both patches since.

Logic change
------------

The inverter keeps three measurements, each with a busy and a triggered register
(``u_inverter.meas_busy[k]`` and ``u_inverter.meas_triggered[k]``, k = 0 to 2). In
release 1.0 only the core reset cleared them. The patch adds the core's copy of the
front-end reset (``core_abort_n``, 0 while the reset is asserted in the core) as an
input of the inverter, and clears a busy register while that signal is 0 unless the
measurement is triggered or is being triggered in that cycle:

.. code-block:: systemverilog

   if (!abort_n && !meas_triggered[k] && !meas_bind[k]) begin
     meas_busy[k] <= 1'b0;
   end

The next state of the triggered register is ``(meas_triggered[k] | meas_bind[k]) &
!meas_done[k]``, and ``meas_done[k]`` needs the busy register at 1 while
``meas_open[k]`` needs it at 0, so the old next state of the busy register is 0
whenever ``meas_done[k]`` is 1. The new next state of each busy register is therefore
the old one ANDed with ``core_abort_n | next_triggered[k]``, in every state and not
only in reachable ones. In the netlist this is one OA21 cell per register, whose
inputs are the net that drives the busy register's D pin today (B), a net that
carries ``core_abort_n`` (A1) and the net on the D pin of the triggered register of
the same measurement (A2). Its output drives the busy register's D pin.

.. table:: Netlist change

   ================================ ====================================================
   Object                           Change
   ================================ ====================================================
   cells                            three OA21x2 added, none removed or resized
   registers                        none added or renamed
   D pin of ``meas_busy[k]``        moved from its old net to the new cell's output
   old D net of ``meas_busy[k]``    ends at the new cell's B pin instead of the D pin
   D net of ``meas_triggered[k]``   gains the new cell's A2 pin
   one net of ``core_abort_n``      gains the three A1 pins
   ================================ ====================================================

Ten nets are rerouted: three new nets, three old D nets, three triggered D nets and
one net of ``core_abort_n``. The scan chains are untouched, because the new cells sit on
the D pins and the chains run through the SI pins.

Placement and routing
---------------------

The ECO finds the six registers and the ``core_abort_n`` net by query, never by a
netlist name that synthesis gave. ``core_abort_n`` is the output of the NOR2 behind
``u_clock_reset.u_core_abort_reset.timed_q`` and of the buffers that repair and the
tree builder put behind it. The whole tapped net is routed again, so the ECO taps the
net of that tree whose pins, with the three new gates, span the least. A2 is taken
ahead of any hold buffer on the triggered register's D pin, since the new path does not
need that buffer's delay.

Each gate is aimed at the middle of the busy register's D pin and the drivers of its B
and A2 nets, and goes into the nearest run of free sites within 6 um of that point. A
site is free where only fill stands (fillers and decaps), and a run is taken only where
no other net's M1 shape lies within the M1 spacing of the gate, and every signal pin has
a V1 on an M2 track that keeps the M2 spacing to other nets' M2 wires. A run that
fillers fill exactly is preferred, so that no new filler is needed. The fillers there
are removed, the gate is placed on the site grid with the row's orientation, and no
placed cell moves. The gates are placed one at a time, each seeing the ones before it.

Only the ten nets get new wires. Their old wires are removed, and they are routed in a
scratch copy of the database cropped to windows 20 um around each net's pins. In the
copy every other net is special wiring, one special box for each segment, via and patch
of its routed wire, with the segment's width and end extensions, so that the router
keeps it as it is. Global route does not read the special wiring of signal nets, so
the held wires are also obstructions while it runs. The router works at four threads,
and its new wires are encoded into the database, which must then give the same shapes
as the scratch copy. A plain detailed route of the routed database went over 47 GB
(record 20), while a scratch route of this size needs about 1 to 3 GB.

Three checks follow, and each is shown to fail on a broken copy of the result (``make
refresh-route-check-bad``):

- Every pin of the ten nets is joined by their wires, vias and pin shapes.
- The router's own checker finds no marker near the new wires that the database did
  not have before them. It runs twice, the second time on a shifted grid, and counts a
  marker only when both runs find it, because it gives false markers along the edges of
  its regions.
- Every other net has the same shapes and wire operations as in release 1.0, and every
  cell stands where it stood, except the gates and the fillers that they replace.

Timing of the new paths
-----------------------

All new paths are in the core clock domain at 1.0 GHz, and each adds one OA21 to a
path that ends at a busy register:

- The old D logic of the busy register now passes through the OA21 (B to Y).
- The triggered register's next-state logic reaches the busy register through A2.
- ``core_abort_n`` comes from the timed register of the reset synchronizer through the
  NOR2 and its buffers, and then through A1. It is a register-to-register path of one
  cycle.

The gate is LVT, the flow's first flavour, and costs about 40 to 50 ps on the B and A2
paths at SS. The ECO reports the slack at the six D pins and at the gates' inputs at SS
and FF before and after the change, then times every mode and corner, and every
endpoint, not only the new ones. An endpoint that ends under 3 ps of setup slack gets
threshold swaps on its path, and a hold miss a hold buffer of the same footprint, both
by the rules of the release 1.0 ECO, which add no cell and no wire.

Resets and crossings
--------------------

``core_abort_n`` is the synchronous reset that the reset synchronizer gives in the core
domain, so that both of its edges are timed. The new cells take it as data in the same
domain, so the change adds no crossing and no asynchronous path. The raw ``rst_fe_n``
still reaches only the synchronizer chains. In shift mode the busy registers take their
SI pins, so the new cells do not change the chains.

RTL structure
=============

The RTL is one module per file under ``rtl/``, with the shared types in
``rtl/maizet_pkg.sv`` and the top level in ``rtl/maizet_prach.sv``. This document gives
the handshake of every connection between units, so that each unit can be built and
tested alone. Signals are active high unless their name ends in ``_n``.

.. table:: Modules

   ================================== ============================================= =====================================================
   Module                             Clock                                         Contents
   ================================== ============================================= =====================================================
   ``maizet_prach``                   all                                           top level
   ``maizet_clock_reset``             all                                           clock muxes, reset synchronizers, reset crossings
   ``maizet_clock_mux``               \-                                            clock mux wrapper (kit cells)
   ``maizet_clock_gate``              \-                                            clock gate wrapper (``ICGx1_ASAP7_75t_R``)
   ``maizet_sync_bit``                any                                           two-stage synchronizer
   ``maizet_reset_sync``              any                                           reset synchronizer with timed output register
   ``maizet_async_fifo``              two                                           8-entry Gray-pointer FIFO
   ``maizet_apb_slave``               apb_clk                                       registers, PLL sequencing, bundle and access channels
   ``maizet_core_access``             core_clk                                      core side of the channels, status counters
   ``maizet_extractor``               core_clk                                      slot sequencing and repetition accumulation
   ``maizet_tone_buffers``            core_clk                                      eight 256x128 SRAMs and their port muxes
   ``maizet_covariance``              core_clk                                      covariance accumulator and its SRAM
   ``maizet_inverter``                core_clk                                      refresh sequencing, Cholesky, inverse, factor SRAM
   ``maizet_correlator``              core_clk                                      whitener, root tables, lane sequencer, lanes
   ``maizet_transform_lane`` core_clk one lane: two stores and the radix-4 datapath
   ``maizet_detector``                core_clk                                      profile SRAMs, accumulation, search, reports
   ``maizet_sram_*``                  core_clk                                      wrappers of the fakeram macros
   ``fracn_pll``                      \-                                            PLL (black box with a behavioral model)
   ================================== ============================================= =====================================================

Instance names
--------------

The floorplan and constraint scripts find macros and crossing registers by these names.

.. table:: Macro instances

   ================================================================================== ======================================
   Instance                                                                           Macro
   ================================================================================== ======================================
   ``u_tone_buffers/g_antenna[a].u_bank0/u_macro`` fakeram_256x128, antenna a, bank 0
   ``u_tone_buffers/g_antenna[a].u_bank1/u_macro`` fakeram_256x128, antenna a, bank 1
   ``u_covariance/u_sram/u_macro``                                                    fakeram7_64x256, covariance
   ``u_inverter/u_sram/u_macro``                                                      fakeram7_64x256, factors
   ``u_correlator/g_root[m].u_sram/u_macro``                                          fakeram_256x64, root table m
   ``u_correlator/g_lane[l].u_lane/u_store0/u_macro`` fakeram_256x64, lane l, store 0
   ``u_correlator/g_lane[l].u_lane/u_store1/u_macro`` fakeram_256x64, lane l, store 1
   ``u_detector/u_profile0/u_macro``                                                  fakeram7_256x32, bins with bit 6 clear
   ``u_detector/u_profile1/u_macro``                                                  fakeram7_256x32, bins with bit 6 set
   ``u_pll``                                                                          fracn_pll
   ================================================================================== ======================================

Every synchronizer is a ``maizet_sync_bit`` (flops ``meta_q`` then ``sync_q``) or a
``maizet_reset_sync`` (flops ``meta_q``, ``sync_q``, then the timed ``timed_q``). A
register whose output is read in another clock domain, other than through those, has a
name that ends in ``_xq``: the FIFO storage ``mem_xq``, the Gray pointers
``wr_gray_xq`` and ``rd_gray_xq``, the handshake levels ``cfg_req_xq``, ``cfg_ack_xq``,
``acc_req_xq``, ``acc_ack_xq``, and the data they qualify, ``cfg_bundle_xq``,
``acc_fields_xq`` and ``acc_rdata_xq``. The clock muxes are
``u_clock_reset/u_core_clock_mux``, ``u_fe_clock_mux`` and ``u_apb_clock_mux``.

A reset port reaches registers only through the clears of reset synchronizers. The port
gate ``fe_port_open`` is the ``sync_q`` flop of ``u_fe_port_reset`` (output
``rst_sync_n``), which its clear drops at once, so ``tone_ready`` and ``report_valid``
still fall as soon as a reset is asserted. The output ``rst_early_n`` of a reset
synchronizer is ``sync_q`` qualified with the reset level, and it feeds only the clears
of other reset synchronizers. The qualification keeps a clear that is low from time 0
effective in simulation while the core clock has not started. The timed register
``timed_q`` takes ``sync_q`` alone, so the datapath resets, and the clock gate enables
into which synthesis folds them, follow one flop of their own clock. A reset that is
asserted on the very edge of the clock reaches ``timed_q`` at the next edge.

Common rules
------------

- A valid/ready pair transfers on a rising edge where both are 1. Valid never waits for
  ready.
- ``rst_n`` is the timed synchronous reset of the unit's domain. ``abort_n`` is low while
  ``rst_n`` is low or while a front-end reset is seen in the core. It drops every slot in
  flight and nothing else.
- An SRAM read issued in cycle t (``ce`` 1, ``we`` 0) returns its word in cycle t+1 on the
  raw macro output, and the consumer registers it before any logic. An SRAM whose ``ce``
  was 0 in cycle t gives an unknown word in cycle t+1.
- ``test_enable`` is ``scan_en`` and goes only to clock gate wrappers.

Extractor to tone buffers
-------------------------

The extractor drives the bank it fills (``fill_bank``) and the correlator the bank it
holds (``corr_bank``). ``fill_ce[a]``, ``fill_we[a]``, ``fill_wdata[128a+127:128a]`` and
``fill_rdata[128a+127:128a]`` belong to antenna a, and the address is shared. The same
holds for the ``corr_*`` port. The tone buffers route a port to SRAM (a, b) when the
port's bank is b and its ``ce[a]`` is 1, and return the read data of the bank that the
port named in the previous cycle. The two ports never name the same bank while their
``ce`` is active.

Extractor to covariance
-----------------------

``cov_item`` carries every accepted tone with its raw 16-bit samples, and one item with
``close`` = 1 when a slot closes (``close_error`` set for a sequence error). The items of
one slot are in stream order. ``load_shift`` is the slot's ``LOAD_SHIFT`` on every item.
The covariance unit pulses ``close_done`` for one cycle once every update of that slot
is written, with ``close_updated`` = 1 if any was. In the same cycle it pulses
``refresh_trigger`` with ``refresh_load_shift`` when ``close_updated`` is 1. While
``abort_n`` is low the covariance unit accepts no item. If no close is in flight, it drops
the tones in its pipeline and the held sums that wait for their update, and finishes only
a read-modify-write that it has started. A close that it has already accepted is finished
with its slot: every update of that slot is written, including one that waits for a
refresh, before ``close_done`` and ``refresh_trigger`` pulse. The extractor keeps counting
the triggers that it sees during an abort.

Covariance and inverter
-----------------------

The inverter holds ``inv_rd_req`` with ``inv_rd_sb`` until ``inv_rd_grant`` is 1 for one
cycle. The covariance unit then returns word 0 and word 1 of that sub-band with
``inv_rd_valid`` in two consecutive cycles (``inv_rd_word`` 0 then 1), together with
the sub-band's valid bit, and performs no write between the two reads.
``refresh_busy`` is 1 while a refresh is active or pending, and ``refresh_next_sb`` is
the next sub-band that the refresh will read (0 while pending, 24 once all are read). An
update of sub-band b may be written only when ``refresh_busy`` is 0 or b is below
``refresh_next_sb``.

Inverter and correlator
-----------------------

``fac_rd_req`` is a one-cycle request with ``fac_rd_sb``, and ``fac_rd_valid`` follows
exactly two cycles later with ``fac_rd_data`` and ``fac_rd_exp`` from the bank that was
current at the request. The inverter writes the other bank and lets its own writes wait
for reads. ``flip_count`` counts bank swaps modulo 4. It resets to 0 and becomes 1 when
the identity refresh after a core reset is swapped in. The inverter swaps banks only in
a cycle where ``flip_allow`` is 1. The correlator holds ``flip_allow`` at 0 during a
whitening pass, while it holds a slot, not yet whitened, whose ``refresh_need`` equals
``flip_count``, and while the extractor's ``queue_hold`` is 1. It starts whitening a
slot only when ``flip_count`` equals the slot's ``refresh_need``.

Extractor and correlator
------------------------

The extractor counts refresh triggers modulo 4, starting at 1 after a core reset (for
the identity refresh) and unaffected by ``abort_n``. A closed slot's ``refresh_need`` is
that count after its own trigger. The slot sequence number counts opened slots and
restarts at 0 with ``abort_n``. Every closed slot, good or not, goes to the correlator
as a ``slot_desc``. ``bank_busy[b]`` is 1 from the handshake of a slot in bank b until
the correlator no longer needs that bank: after the last load of its last job, or at
once for a slot with an error or with both occasions empty. The extractor opens a slot
only in a bank that is neither busy nor holding a closed slot that has not been handed
over. ``queue_hold`` is 1 while the oldest slot in the queue has closed with no error and
an occupied occasion and its ``refresh_need`` equals ``flip_count``, one cycle after the
fact. The later queue entry needs no hold, because two queued slots occupy both tone
banks, so no further slot can close and trigger a refresh.

Correlator and detector
-----------------------

The correlator sends, in order, one ``job_t`` item for each job of a slot (occupied
occasions, occasion 0 first, roots in increasing order) and then one item with
``end_of_slot`` = 1. A slot with an error or with both occasions empty has only the
end-of-slot item. Job j since the last abort uses profile buffer j mod 2.

Bins have no backpressure. During a last pass each lane gives one bin per cycle:
``bin_index`` is the bin number (after digit reversal), ``bin_data[32l+31:32l]`` is lane
l's value (Q in the upper 16 bits, I in the lower), and ``bin_lane_valid`` marks the lanes
that carry an antenna in this round. ``bin_first`` marks the job's first round, whose
values replace the buffer's contents, and ``bin_last`` its last round, after which the
profile is final. Consecutive bins alternate in ``bin_index[6]``, which is what lets
each profile SRAM do one read-modify-write every other cycle.

``buffer_free[b]`` is 1 while profile buffer b holds nothing that is not yet searched.
It falls with the first bin of a job into b and rises once that job's search and
reports are done. The correlator waits for ``buffer_free`` of a job's buffer before the
job's first last pass.

Detector to report FIFO
-----------------------

``report_valid``, ``report_ready`` and ``report_data`` form a valid/ready stream into the
report FIFO. The detector pulses ``slot_good_pulse`` or ``slot_error_pulse`` with each
end-of-slot report it sends, and ``detection_pulse`` with each detection report.
Bits 63 and 37:32 are 0 in both report kinds. They are driven as constants by the
detector and at the ``report_data`` port, and the report FIFO stores only the other 57
bits, so no register without a reset holds a bit that synthesis would replace by a
constant.

APB slave and core access
-------------------------

Both channels use a four-phase handshake of levels. The APB side raises ``cfg_req`` with
``cfg_bundle`` stable, and the core side copies the bundle into ``config_live`` and raises
``cfg_ack``. The APB side then drops ``cfg_req`` and the core side drops ``cfg_ack``. The
access channel works alike, with ``acc_req``, the request fields and ``acc_ack``, and
``acc_rdata`` is stable while ``acc_ack`` is 1. An access addresses a root table word
(``acc_root`` = 1, ``acc_write``, ``acc_table``, ``acc_index``, ``acc_wdata``) or a status
register (``acc_status_select``: 0 ``STATUS``, 1 ``SLOTS_GOOD``, 2 ``SLOTS_ERROR``, 3
``DETECTIONS``, 4 ``REFRESHES``, 5 ``REFRESH_MAX_CYCLES``). If ``core_ready`` falls while a
request is outstanding, the APB side drops the request and ends the access with
``apb_pslverr``. The core side passes root accesses to the correlator as a level
``root_req`` held until the one-cycle ``root_done``, with ``root_rdata`` valid in that
cycle.

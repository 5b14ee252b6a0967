Maizet-PRACH specification
==========================

Maizet-PRACH detects 5G NR PRACH preambles for a shared-spectrum small cell and rejects
interference by whitening each tone vector with a covariance learned on empty occasions.
It takes length-139 Zadoff-Chu preambles at 30 kHz subcarrier spacing, up to 12
repetitions, four antennas and two frequency-multiplexed occasions. The block is one flat
ASAP7 level, ``maizet_prach``, that runs its datapath at 1.0 GHz from an integrated
fractional-N PLL. It has one transform lane and 18 SRAMs (see "Lane count").

This document is the plan of record. The ports, registers and report format that a user
sees are in the interface specification (``doc/interface.rst``), and the hand-off views
are described in the integration notes. Where this plan refines the architecture plan
that preceded it, the section "Departures from the architecture plan" gives the reason.

Data flow
---------

Tones enter from the front end on ``clk_fe`` through an asynchronous FIFO into the core
clock domain. The extractor accumulates the repetitions of one slot into a bank of tone
buffers (one 256x128 SRAM per antenna and bank, both occasions in one word). While it
does so, the covariance accumulator adds the sample covariance of every empty occasion
into a 4x4 Hermitian matrix per 12-tone sub-band. When a slot that wrote at least one
covariance update closes, good or with an error, the inverter refreshes the whitening
factor of every sub-band, and the correlator whitens the closed
bank in place, multiplies each antenna's tones by the conjugate of each root and
runs 256-point inverse DFTs on the transform lanes. The detector adds the antenna powers
into a delay profile, compares the peak of each cyclic-shift window against a threshold
that scales with the profile's mean, and sends reports back to ``clk_fe`` through a
second asynchronous FIFO.

.. table:: Units

   =========== ======================================== ===========================
   Unit        Function                                 Memories
   =========== ======================================== ===========================
   tone FIFO   8 x 142 bits, ``clk_fe`` to core         flip-flops
   extractor   slot sequencing, repetition accumulation 8 x fakeram_256x128
   covariance  x x^H per tone of an empty occasion      1 x fakeram7_64x256
   inverter    loading, Cholesky, triangular inverse    1 x fakeram7_64x256
   correlator  whitening, root products, IDFT lanes     4 x fakeram_256x64 roots,
                                                        2 x fakeram_256x64 per lane
   detector    delay profile, windows, reports          2 x fakeram7_256x32
   report FIFO 8 x 64 bits, core to ``clk_fe``          flip-flops
   APB slave   registers, PLL control, indirect access  flip-flops
   =========== ======================================== ===========================

The number of transform lanes is the top-level parameter ``TRANSFORM_LANES`` (1 to 4,
default 1). It is the only sizing parameter, and the SRAM count is 16 + 2L.

Lane count
~~~~~~~~~~

The lane count was set at the first synthesis to the value whose cell count comes
nearest the planned 50,000. The first synthesis of the complete RTL at two lanes gave
about 188,000 cells, with each lane costing about 18,000, so every lane count lies far
above the estimate and one lane is nearest. One lane still meets the throughput
requirement, which scales as 80,000 / L cycles: the workload measures about 45,500
cycles per slot of eight roots. The runs record "Lane count at the first synthesis"
gives the figures.

Tone stream and slots
---------------------

A slot is N repetitions (``SLOT_CONFIG.REPETITIONS``, 1 to 12) of both occasions. The
front end sends the tones of a slot in this order and no other: repetition r from 0 to
N-1, within it tone index k from 0 to 138, and for each k the tone of occasion 0 followed
by the tone of occasion 1. A slot therefore has 278 x N tones. ``tone_empty`` marks an
occasion on which no UE transmitted, and it is the same on every tone of that occasion
within a slot.

The extractor keeps the expected position (r, k, o) of the next tone.

- A slot opens only on a tone with r = 0, k = 0 and o = 0, and only when a tone buffer
  bank is free. The configuration registers are captured at that moment and stay with
  the slot until its end-of-slot report.
- A tone at the expected position is accepted. The slot closes as good when the tone
  (N-1, 138, 1) is accepted.
- Any other tone, an index above 138, a repetition at or above N, or an empty flag that
  differs from the one seen at (0, 0, o), is a sequence error. The open slot closes with
  the error flag set, detection is skipped for it, and ``SLOTS_ERROR`` counts it. The
  tone that revealed the error is then examined as a possible start, so a (0, 0, 0) tone
  opens the next slot at once.
- With no slot open, tones are discarded until a (0, 0, 0) tone arrives. This is the
  state after every reset.

A missing last tone is therefore detected by the first tone of the next slot, which
closes the incomplete slot with an error and opens the new one.

Arithmetic
----------

Every operation below is exact integer arithmetic on two's complement values.
``floor_shift(v, n)`` is an arithmetic right shift. ``round_shift(v, n)`` is
``floor_shift(v + 2**(n-1), n)`` for n of 1 or more, and v for n = 0. ``sat(v, w)``
clamps v to the range of a w-bit signed integer. The reference model
(``model/maizet_model``) implements these definitions and is the bit-exact reference
for the RTL.

Tone accumulation
~~~~~~~~~~~~~~~~~

Each tone buffer word holds one tone index of one antenna for both occasions, as 32-bit
sums: bits 31:0 occasion 0 I, 63:32 occasion 0 Q, 95:64 occasion 1 I, 127:96 occasion 1
Q. For a tone at repetition 0 the occasion's half is replaced by the sign-extended
sample, and for later repetitions the sample is added to it. The other occasion's half
is kept, so the extractor reads, merges and writes the whole word. The sums never exceed
12 x 2^15 in magnitude.

Covariance
~~~~~~~~~~

For occasion o the 139 tones form 12 sub-bands, ``s = k // 12`` (the last holds tones 132
to 138). Sub-band s of occasion o has the index ``b = 12 o + s``. For every tone of an
empty occasion, with x the four 16-bit samples of that tone, the accumulator adds for
i > j::

    S[i][i]    += I_i*I_i + Q_i*Q_i
    S[i][j].re += I_i*I_j + Q_i*Q_j
    S[i][j].im += Q_i*I_j - I_i*Q_j

The sums are exact (38 bits). When the tone that ends a sub-band arrives (k mod 12 = 11,
or k = 138), ``T = floor_shift(S, 12)`` component by component, S is cleared, and the
stored matrix R of sub-band b is updated::

    r = 0 and valid[b] = 0:  R = T, valid[b] = 1
    r = 0 and valid[b] = 1:  R = sat(R - floor_shift(R, 4) + T, 32)
    r > 0:                   R = sat(R + T, 32)

Each of the 16 components is handled alone. Sub-band b occupies covariance SRAM words 2b
and 2b+1. Word 2b holds R00, R11, R22, R33, R10.re, R10.im, R20.re, R20.im in 32-bit
fields from bit 0 upward, and word 2b+1 holds R21, R30, R31 and R32 as re, im pairs in
the same way. A core reset clears every valid bit. When a slot closes with an error, a
sub-band whose last tone had not arrived is dropped, and updates already written stay.

Inverter
~~~~~~~~

A refresh computes one whitening factor W (lower triangular, with W A W^H close to the
identity for the loaded covariance A) for each of the 24 sub-bands, in order b = 0 to 23. For a sub-band whose valid
bit is clear it writes the identity: diagonal 16384, off-diagonal 0, exponent 13. For the
others, with ``LOAD_SHIFT`` from the configuration of the slot that triggered the refresh:

1. Loading. ``a_i = max(R_ii, 0)``, ``tr = a_0 + a_1 + a_2 + a_3``,
   ``delta = floor_shift(tr, LOAD_SHIFT) + 1``, ``A_ii = a_i + delta``. Off-diagonal
   entries are R's.
2. Normalisation. p is the bit position of the most significant one of ``max(A_ii)``, and
   ``e = 2 * floor((29 - p) / 2)`` (so the largest diagonal lies in [2^28, 2^30)), f = e/2.
   Every entry is multiplied by 2^e, or ``floor_shift(., -e)`` for negative e, and
   off-diagonal entries are saturated to 32 bits. This gives B.
3. Cholesky, for j = 0 to 3::

       d_j = B_jj - sum(k < j) (L_jk.re^2 + L_jk.im^2)
       d_j = min(max(d_j, 2^20), 2^30 - 1)
       (y_j, s_j) = rsqrt(d_j)
       for i > j:
           C_ij = B_ij - sum(k < j) L_ik * conj(L_jk)
           C'   = sat(floor_shift(C_ij, 12), 20)              (each component)
           L_ij = sat(floor_shift(C' * y_j, 19 - s_j), 18)    (each component)

4. Inverse, with 20-bit entries::

       W_jj = floor_shift(y_j, 4 - s_j)
       for i > j, in the order (1,0), (2,1), (2,0), (3,2), (3,1), (3,0):
           V_ij = sum(k = j .. i-1) L_ik * W_kj
           V'   = sat(floor_shift(V_ij, 14), 20)              (each component)
           W_ij = sat(-floor_shift(V' * y_i, 17 - s_i), 20)   (each component)

5. Factor format. g is the smallest shift, 0 to 4, for which ``floor_shift(v, g)`` lies in
   the 16-bit range for every one of the 16 real entries v of W. The factor word holds
   ``floor_shift(v, g)`` for each entry, and the exponent is f + g.

W_jj is about 2^27 / sqrt(d_j), so a pivot near the clamp gives a diagonal entry near
2^17. Taking the exponent from the largest entry keeps every entry unsaturated over the
whole range of the clamp, and a factor whose entries all fit 16 bits (g = 0) is the one
that a fixed 16-bit format gives. With ``W' = W * 2^(f + g - 27)``, every entry of
``W' A W'^H - I`` stays within 2^-4 in magnitude when the pivots of B all lie within the
clamp. L has no fraction bits, and one unit of error against an entry of up to 2^15 moves
a pivot of 2^20 by 2 x 2^15 / 2^20, which sets that bound. A pivot below 2^20 is raised
to it, which acts as extra loading on that pivot.

The reciprocal square root takes d in [2^20, 2^30) and returns y (an unsigned value near
2^31 / sqrt(d * 4^s)) and a shift s::

    s   = the smallest s >= 0 with d * 4^s >= 2^28
    u   = d * 4^s                         (in [2^28, 2^30))
    u'  = u >> 11
    y   = ROM[u >> 24]                    (index 16 to 63)
    repeat twice:
        t1 = (y * y) >> 16
        t2 = (u' * t1) >> 19
        t3 = 3 * 2^16 - t2
        y  = (y * t3) >> 17

``ROM[i] = floor(2^16 / sqrt((i + 0.5) / 64) + 0.5)``. Every product in the inverter
fits a 20 x 20 signed multiplier. The factor word holds, from bit 0 upward in 16-bit
fields: W00, W11, W22, W33, W10.re, W10.im, W20.re, W20.im, W21.re, W21.im, W30.re,
W30.im, W31.re, W31.im, W32.re, W32.im. The exponent f + g (-2 to 18, or 13 for the
identity) is kept beside the word as a 6-bit two's complement value.

Whitening
~~~~~~~~~

For every occupied occasion o and tone k, with x_j the tone sums of the closed bank taken
as 20-bit values (exact, since the sums never exceed 12 x 2^15), W and f the factor word
and exponent of sub-band b, and G the slot's ``WHITEN_GAIN``::

    acc_i = sum(j <= i) W_ij * x_j                 (complex, exact)
    n     = f + G - 27
    y_i   = sat(acc_i << n, 16)            for n >= 0
    y_i   = sat(round_shift(acc_i, -n), 16) for n < 0

y_i replaces the occasion's half of the word, sign-extended to 32 bits. An empty
occasion is not whitened.

Root product and transform
~~~~~~~~~~~~~~~~~~~~~~~~~~

The root tables hold, for each of eight roots and each tone k, a complex 16-bit value
(I in bits 15:0, Q in bits 31:16). Table m holds root 2m in bits 31:0 and root 2m+1 in
bits 63:32 of word k. A transform takes one antenna a, one occasion o and one root q::

    z[k] = sat(round_shift(y_a[k] * conj(root_q[k]), 14), 16)    k = 0 .. 138
    z[k] = 0                                                      k = 139 .. 255

followed by four radix-4 passes of constant geometry, p = 0 to 3, each over
j = 0 to 63::

    a_m   = x[j + 64 m]                                  m = 0 .. 3
    b_0   = a_0 + a_1 + a_2 + a_3
    b_1   = a_0 + i a_1 - a_2 - i a_3
    b_2   = a_0 - a_1 + a_2 - a_3
    b_3   = a_0 - i a_1 - a_2 + i a_3
    c_q   = sat(round_shift(b_q, 2), 16)
    t     = ((j >> 2p) * q * 4^p) mod 256
    x'[4j + q] = sat(round_shift(c_q * TW[t], 14), 16)

with ``TW[t] = (floor(16384 cos(2 pi t / 256) + 0.5), floor(16384 sin(2 pi t / 256) +
0.5))``. After the fourth pass, position P holds bin ``digit_reverse_4(P)`` of the
inverse DFT of z, scaled by 1/256. Each component is rounded and saturated alone.

Delay profile and detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job is one occupied occasion and one root, and it sums the four antennas::

    P_a[n]     = round_shift(X_a[n].re^2 + X_a[n].im^2, 2)
    profile[n] = P_0[n] + P_1[n] + P_2[n] + P_3[n]      (never above 2^31)
    noise      = (profile[0] + ... + profile[255]) >> 8
    threshold  = (noise * DETECT_THRESHOLD.SCALE) >> 8

Window w (0 to ``WINDOW_COUNT`` - 1) covers bins w x WIDTH to w x WIDTH + WIDTH - 1,
cut at bin 255, and a window that starts above 255 is empty. Its peak is the largest
profile value, at the lowest such bin. The window detects when peak > threshold. Jobs run
with occasion 0 before occasion 1 and roots in increasing order, and windows in
increasing order within a job. Each detection gives one detection report, and every slot
ends with one end-of-slot report.

Clocks, modes and resets
------------------------

.. table:: Clocks

   ========= ======================= ============================= ===========================================
   SDC clock Source                  Period (ns)                   Contents
   ========= ======================= ============================= ===========================================
   core_clk  ``u_pll/clk_out`` 1.000 every DSP unit and every SRAM
   fe_clk    ``clk_fe``              2.0345                        tone FIFO write side, report FIFO read side
   apb_clk   ``clk_apb``             10.0                          APB slave, configuration, PLL control
   ref_clk   ``clk_ref``             8.138                         PLL reference only
   scan_clk  ``clk_scan``            10.0                          every scan flop, in shift mode only
   ========= ======================= ============================= ===========================================

The functional clocks are asynchronous to each other. In shift mode (``scan_mode`` and
``scan_en`` at 1) a clock mux at the root of each of the core, front-end and APB trees
selects ``clk_scan``, so the PLL is bypassed and every chain shifts on one clock.

Each domain has an active-low reset port: ``rst_core_n``, ``rst_fe_n`` and
``rst_apb_n``. A reset synchronizer asserts its output at once and releases it after two
edges of its clock, and one further register, with no asynchronous clear, gives the
synchronous reset that the logic uses, so that both edges of the internal reset are
timed. The core domain is also in reset while ``scan_mode`` is 0 and the PLL is not
locked. The lock is first synchronized into the APB domain, and the core leaves reset
four core cycles after that synchronized lock rises, which is 20 to 40 core cycles after
lock. The PLL gives no clock before lock, so the core's reset chain cannot be cleared
by edges of its own clock at power-up, and the synchronized lock makes sure that its
clear falls and rises while the APB clock runs.

.. table:: What each reset does

   ================ ======================================================================================
   Reset            Effect
   ================ ======================================================================================
   ``rst_core_n``   Clears the core: slots in progress are dropped with no report, both FIFOs are emptied,
                    every covariance valid bit is cleared, status counters return to 0, and once released
                    the inverter writes an identity factor for every sub-band. Root tables are kept.
   ``rst_fe_n``     Empties both FIFOs and aborts every slot in the core, including those held by the
                    correlator and detector, with no further report from them. Drops every refresh
                    measurement whose refresh has not been triggered. Covariance, factors, root
                    tables, configuration, counters and ``REFRESH_MAX_CYCLES`` are kept.
   ``rst_apb_n``    Returns every register to its default. That disables the PLL, which stops the
                    core clock and holds the core in reset until the PLL is enabled and locked again.
   PLL loss of lock As ``rst_core_n``.
   ================ ======================================================================================

While either side of the tone FIFO is in reset, ``tone_ready`` is 0, and while either
side of the report FIFO is in reset, ``report_valid`` is 0. Both fall as soon as the
reset input is asserted. An APB access to core state while the core is in reset ends
with ``apb_pslverr`` and no effect. The minimum reset lengths, and the derivation from
the clocks and handshakes that each must clear, are in the interface specification.

Ordering rules inside the core
------------------------------

- Tone buffer word: the two occasions of one tone index are merged in one word. A write
  that is still pending is forwarded to a read of the same address, so the result is as
  if the tones were handled one at a time.
- Covariance against inverter: a refresh reads both words of a sub-band in consecutive
  cycles. An update of sub-band b waits while a refresh is pending, or is active and has
  not yet read b. A refresh therefore sees the covariance after every update of the slot
  that triggered it and before any update of the next one. A trigger during a refresh
  sets one pending flag and never restarts the refresh. Because the next slot's updates
  wait, one pending flag is enough.
- Factor bank against whitening: the inverter writes the idle bank and swaps banks only
  between whitening passes. A swap also waits while a closed slot that is still to be
  whitened needs the current bank, whether that slot waits in the extractor's queue or
  in the correlator. A closed slot is therefore whitened with the factors of the last
  refresh triggered at or before its close, and no later one, so the result does not
  depend on timing.
- Root tables against lanes: an APB root write or read waits for a cycle in which no
  lane load reads the tables. A load in progress may see old or new values, so root
  tables should be changed only while no slot is in the correlator.
- Profile buffers against search: each profile SRAM holds two buffers. Job j accumulates
  into buffer j mod 2 while the search reads the other. The lanes wait before a last
  pass whose buffer is still being searched, so a held report stalls the lanes and,
  through the held tone bank, ``tone_ready``.

Budgets
-------

.. table:: Throughput at one lane, core cycles from a slot's last tone to its end-of-slot report

   ===================================================================== ======
   Step                                                                  Cycles
   ===================================================================== ======
   refresh of 24 sub-bands, when the slot has an empty occasion          800
   whitening pass, 139 tones, both occasions                             2,240
   64 transforms at about 690 each (3 passes of 128 and a last pass of   44,200
   256, with the next load under the last pass)
   last job's search and reports                                         300
   total, against 80,000 / L                                             47,540
   ===================================================================== ======

A refresh must take no more than 120 cycles per sub-band from covariance read to factor
write, and all 24 must be written within 3,000 cycles of the last tone of the slot that
triggered them. A trigger can wait for one refresh in progress, so the refresh itself is
sized at about 800 cycles and the worst case is about 1,600.

A refresh never waits for a held bank swap. A swap is held only while an older closed
slot still needs the current factors, and until that slot is whitened it and the slot
that triggered the held refresh occupy both tone banks. The older slot keeps its bank
until the last load of its last job, and the later slot keeps its own at least until
the correlator takes it, which is after the older slot. No further slot can open and
trigger before the swap goes through. Note that the slot just before a trigger can
still be waiting for its whitening, because held reports stall the correlator on an
earlier slot after that slot has released its bank.

A held swap waits for the older slot's whitening, which follows the rest of the slot
ahead of it in the correlator. The wait is therefore bounded by the time for which
``report_ready`` is held at 0, plus that remainder and one whitening pass. It delays no
slot, since the slot whose factors the swap brings in is taken by the correlator only
after the older slot, so the slot budget of 80,000 / L cycles is unchanged.

The figure is measured in the register ``REFRESH_MAX_CYCLES``. A measurement starts at
the last tone of a slot with an empty occasion and ends at the last factor write of the
refresh that the slot's close triggers. A slot that a front-end reset aborts never
triggers its refresh, so in every core cycle in which the reset is asserted in the core,
the measurements whose refresh has not been triggered by the end of that cycle are
dropped. Without this, the next slot's trigger would take the aborted slot's measurement
and report a time from the wrong slot (release 1.0 reported 11,566 cycles for a refresh
of 813). Note that a slot whose close had already reached the covariance unit when the
reset arrived still writes every covariance update of the slot, then refreshes and
counts in ``REFRESHES``, but its refresh is not measured when its trigger comes after
the reset reached the core. A slot whose close had not reached the covariance unit does
not refresh, and its updates that were not yet being written when the reset arrived are
dropped.

Every SRAM output is registered before any logic (the fakeram clock-to-output is 218 ps,
plus the 10% derate of a view that exists only at the typical corner), and every
multiplier takes at least two pipeline stages.

Clock trees
-----------

The core tree starts at the clock mux placed just south of the PLL output and runs as
an H-tree of ``BUFx12`` cells down to leaf buffers of at most 20 sinks within 25 um.
Every register sits exactly one stage below such a leaf, behind either a clock gate or
a free leaf buffer, so that gated and free registers see the same structure:

- A clock gate that is clocked by another gate is lifted onto the outer gate's clock
  and takes the AND of both enables, which passes the same edges, because both latches
  close in the same low phase of the clock.
- Every clock gate is split into copies of at most 12 sinks within 20 um, placed among
  their sinks and sized to ``ICGx5``. Only the root nets get tree buffers, and the
  gates are the tree's sinks.
- Once the tree is built, the free registers on each leaf net are grouped the same way
  behind a ``BUFx4f``, whose rise delay into 12 registers (39 ps at the slow corner)
  is close to that of ``ICGx5`` (41 ps).
- The SRAM clock pins are taken off before the tree and hung one tree level above the
  nearest leaf after it, each behind a buffer of its own, since the SRAM pin's load and
  wire make it arrive about 50 ps after the registers of the same leaf.
- The tree builder balances its own sinks only coarsely, and the leaf stages differ by
  their load. Once the tree is built, every leaf stage that arrives early against the
  95th percentile of all leaf stages is slowed by a weaker size or by one or two tree
  buffers in front of it, and late leaf buffers take a stronger size.
- A weaker size can leave an SRAM's own buffer on a busy tree net with too much slew
  at the SRAM's clock pin. The timing ECO puts a ``BUFx4f`` in front of each clock pin
  that is its net's only load and has more than 56 ps of slew at the typical corner,
  on fill sites beside the pin, and routes only its two nets again.

The ``fe_clk`` and ``apb_clk`` trees stay local to their logic.

.. table:: Clock tree targets at each corner, over every register and macro clock pin

   ========= ================ ===========
   Clock     Insertion delay  Skew
   ========= ================ ===========
   core_clk  500 ps           100 ps
   fe_clk    1,017 ps         203 ps
   apb_clk   5,000 ps         1,000 ps
   ========= ================ ===========

The skew target gives the tree 10% of the period beyond the 30 ps setup uncertainty.
The insertion delay is held to half the period, so that the 5% early and late derates
charge a path at most 5% of the period. The clock slew at register clock pins must stay
under 60 ps at the typical corner.

Floorplan
---------

The outline was frozen at RTL freeze. The first routed layout held 41,722.7 um2 of
cells (21,979.0 um2 of standard cells and 19,743.7 um2 of macros), so at 52%
utilization and 1.6:1 the core is 358.128 x 223.830 um once snapped down to the M5
pitch and the row height, and the die with 2.16 um margins is 362.448 x 228.150 um
(82,693 um2, against the 82,800 um2 limit).

The macros are placed from the data flow so that the logic spreads over the core:

- The tone buffers are the hub of the front half of the data flow, so they form the
  south-west row next to the tone pins. Each antenna's two banks face each other across
  a channel that holds that antenna's accumulation logic.
- The lane stores stand in a column east of the tone buffers, and the two profile SRAMs
  against the east edge face them across a 61 um channel that holds the lane and
  detector logic.
- The four root tables stand in the north-east, above the lane column, as two facing
  pairs with 14 um channels, because the correlator reads them and the lane stores in
  the same cycle.
- The covariance and factor SRAMs face each other across the inverter's 40 um channel
  north of centre, 12.15 um off the north edge so that the channel opens at both ends.
  The inverter, the largest block, then settles in the middle of the north half, and
  the covariance and front-end logic takes the north-west corner.
- The PLL sits against the north edge off center, at 0.6 of the width between the
  factor SRAM and the root tables, over its own supply bumps, with a 3 um cell keep-out
  and no M1 to M6 routing over it. The core clock root is placed just south of it.

The placements that were tried, with their wire and slack, are in the run record of the
floorplan.

The fakeram pins are all on one side edge on M4, so every macro faces a channel and no
macro is rotated by 90 degrees. The south edge carries the tone and report pins in the
front end's order (see the interface specification), and APB and scan pins are on the
west edge.

Power grid and bumps
--------------------

At the workload the block draws 105.9 mW (run ``signoff_l1_d``), which is 151 mA from
the 0.7 V supply, or 1.8 uA/um2 over the core. Each rail may drop 2% (14 mV). The first
layout fed each rail from bumps 50 um apart and dropped 3.72% on VDD and 2.12% on VSS,
worst 40 um from the nearest VDD bump along the north edge, where that pattern left a
strip with no VDD bump. The drop between bumps grows with the square of their spacing,
so halving the spacing to 25 um and covering the edges brings it to about a quarter of
3.72%, under 1%, with room for the local drop in the lower layers.

.. table:: Grid layers

   ====== ========= ========= =================================================
   Layer  Width     Pitch     Use
   ====== ========= ========= =================================================
   M1, M2 0.018 um  0.54 um   follow-pins on every row
   M5     0.12 um   5.4 um    straps, and over every SRAM at 2.7 um
   M6     0.288 um  5.4 um    straps
   M7     0.544 um  10.8 um   straps
   M8     1.6 um    24.8 um   rows, VDD and VSS alternating every 12.4 um
   M9     1.6 um    25.2 um   columns, VDD and VSS alternating every 12.6 um
   ====== ========= ========= =================================================

A bump site is a 1.6 x 16 um pin on an M9 column wherever it crosses an M8 row of the
same net, so each rail has a bump about every 25 um in both directions. The widths stay
at 1.6 um because M9 may be at most 2 um wide. The rows and columns are an even number,
centred on the core, so that VDD reaches the south and west edges and VSS the north and
east edges first. One more row and column of the other net, 2 um inside each edge, then
gives both nets a strap within 3 um of every edge, for 148 VDD and 148 VSS sites. The PLL
has its own VDDA and VSSA straps on M7 to M9 and one 1.6 x 8 um bump per rail, and the
core straps stop 1 um short of it.

Departures from the architecture plan
-------------------------------------

- The factor exponent is held in registers beside the factor SRAM, since the 256-bit word
  has no room for it and a whitening factor without it would scale each sub-band's noise
  differently.
- A slot opens only on repetition 0, tone 0 of occasion 0, and the tone that reveals a
  sequence error is examined as a possible start. Opening on any repetition-0 tone could
  lock onto the middle of a slot forever when N = 1.
- A slot is whitened with the factors of its own refresh, and the next slot's covariance
  updates wait for that refresh, so that the reports can be predicted exactly.
- Configuration crosses to the core as one bundle by handshake and is captured per slot,
  so a write never changes a slot in flight.
- A front-end reset aborts every slot in the core, not only the one being accumulated,
  so that no slot is reported as good after its detections were flushed.
- A front-end reset drops the refresh measurements that have not been triggered, so that
  ``REFRESH_MAX_CYCLES`` only ever holds the time of a refresh measured from its own slot.
- The slot sequence number restarts at 0 after every reset, which makes the first
  reports after a reset predictable.

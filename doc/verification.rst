Verification plan
=================

The reference model in ``model/maizet_model`` is a bit-exact Python model of the
specification. It writes every test case of the top-level testbench into
``tests/cases``. The testbench ``tb/maizet_prach_tb.sv`` drives the ports of
``maizet_prach`` from a case, checks every report and register read against the case,
and knows nothing of the RTL's inside. Unit benches under ``tests/unit`` check single
RTL units against the model's arithmetic functions.

Case files
----------

A case is one file, ``tests/cases/NAME.hex``, read with ``$readmemh``. Each line is one
operation of 192 bits (48 hex digits). Bits 191:184 hold the operation code and the rest
its operands. The testbench runs the operations in order. Tones go into a queue that a
driver sends with random gaps, and every other operation first waits until every queued
tone has been taken.

.. table:: Operations

   ==== ================ =======================================================================
   Code Name             Operands
   ==== ================ =======================================================================
   0x00 END              the case ends once every expected report has arrived; then BENCH PASS
   0x01 APB_WRITE        [43:32] address, [31:0] data, [48] 1 if ``apb_pslverr`` is expected
   0x02 APB_READ         [43:32] address, [31:0] expected data, [95:64] mask of the bits compared,
                         [48] 1 if ``apb_pslverr`` is expected (data is then not compared),
                         [50] 1 to repeat the read until the compared bits match (a poll),
                         [113:112] the orders that expect it (0 for every order)
   0x03 TONE             [141:0] {empty, occasion, symbol[3:0], index[7:0], data[127:0]}
   0x04 REPORT           [63:0] the next expected report, in order, [65:64] the orders that
                         expect it (0 for every order)
   0x05 SYNC             wait until every expected report so far has arrived, then [31:0] more
                         ``clk_fe`` cycles
   0x06 RESET            [2:0] resets to pulse (bit 0 ``rst_core_n``, bit 1 ``rst_fe_n``, bit 2
                         ``rst_apb_n``), [47:16] length in ps; all named resets are asserted
                         together, and any report still expected is dropped from the scoreboard
   0x07 PLL_START        write ``PLL_CONTROL.ENABLE`` = 1 and poll ``PLL_CONTROL.CORE_READY``
                         until it reads 1, at most [31:0] microseconds, with [32] 1 if the
                         queued tones wait at the port (the usual wait for them is skipped)
   0x08 READY_MODE       [1:0] ``report_ready`` pattern: 0 always 1, 1 random with 50% ones,
                         2 held at 0 for [47:16] ``clk_fe`` cycles then always 1, 3 at 1 in one
                         ``clk_fe`` cycle out of every [47:16] (2 or more), starting after
                         [79:48] ``clk_fe`` cycles with ``report_ready`` at 1
   0x09 FIGURE           [7:0] figure: 0 starts the ``slot_cycles`` timer at the next tone's
                         transfer, 1 stops it at the next end-of-slot report, 2 reads
                         ``REFRESH_MAX_CYCLES`` and prints it as ``refresh_cycles``
   0x0A TONE_MODE        [1:0] gaps between tones: 0 none, 1 random with 50% valid
   0x0B APB_READ_RANGE   [43:32] address, [31:0] least and [95:64] greatest value accepted,
                         unsigned, [49] 1 if 0 is also accepted, [48] 1 if ``apb_pslverr`` is
                         expected (the value is then not compared), [50] 1 if the least value
                         is raised to the figure of the last poll less [111:96] core cycles,
                         [113:112] the orders that expect it (0 for every order)
   0x0C RESET_AFTER_TONE as RESET, but placed after the last queued tone: the resets are asserted
                         in the ``clk_fe`` cycle that begins [63:48] rising edges after the edge
                         on which that tone was taken (0 is that edge's own cycle), or, with
                         [96] set, exactly [95:64] ps after that edge
   0x0D ORDERS           [1:0] the orders that are live from here (bit 0 order 0, bit 1 order 1)
   0x0E RESET_OFFER      as RESET, but it returns once the resets are asserted, and the tones
                         queued after it are held back until [79:48] ps (signed) after the
                         resets end, so a negative time offers them while the resets are held
   ==== ================ =======================================================================

RESET starts a random time of up to 10 ns after the operation is reached when the seed is
not 0. RESET_AFTER_TONE starts at a random point inside its ``clk_fe`` cycle when the seed
is not 0, and 0.1 ns after the cycle's edge otherwise. It makes its own wait for the last
tone, because the usual wait can end a cycle after the transfer.

Where the specification lets two events inside the core come in either order, and the
reports or reads depend on it, a case gives the expectations of both orders. ORDERS makes
both orders live, and each REPORT and read then names the orders that expect it. The
testbench keeps one queue of expected reports per order. A report or read that fits some
live orders and not others rules the others out, and the testbench prints the order that
remains. It fails only when a report or read fits no live order, or when an order has
received all of its reports and another still expects some, which rules the other out.
The orders then stay as they are until the next ORDERS, and operations that name every
order are checked against the live ones.

APB_READ_RANGE checks a register whose value depends on the timing of the crossings and so
cannot be predicted to the cycle. The generator uses it for ``REFRESH_MAX_CYCLES`` wherever a
case reads the status counters. Until a refresh has been measured after the last core
reset, the register must read 0. From then on it must lie between 24 and 3,000. The lower
bound holds because a refresh writes 24 factor words through the single port of the factor
SRAM, and the upper bound is the refresh deadline of the specification, section "Budgets".
A measurement starts only at a slot's last tone, so a slot with an empty occasion that is
closed by an error is not measured. A front-end reset that the generator marks as not
settled (reports may still be in flight) can reach the core before or after the last
slot's refresh is triggered, so the model cannot tell whether that refresh was measured.
If no earlier measurement since the core reset is certain, the read then accepts 0 as well
as 24 to 3,000.

A poll gives the range a stronger lower bound for one slot. Right after the last tone of a
slot with an empty occasion, the generator polls ``STATUS`` until bit 1 (a refresh is
active or pending) reads 0. The testbench keeps the time, in core cycles, from that tone's
transfer to the start of the last read that still showed bit 1. The next range read of
``REFRESH_MAX_CYCLES`` must then be at least that figure less 32 cycles, unless a reset
came in between. The bound rests on these facts:

- A core register is read from the core domain (interface specification, section
  "Registers"), so its value is taken after the read has begun. A read that shows bit 1
  at 1 proves that a refresh was still active or pending after that read began.
- Refreshes run in trigger order, so whichever refresh held bit 1, the slot's own refresh
  ended later.
- The read crosses by the four-phase handshake of "RTL structure", section "APB slave and
  core access". The request is raised in the access phase and passes a two-stage
  synchronizer, and the core takes the value in the following core cycle, about 23 ns
  after the read begins. The acknowledge passes a two-stage synchronizer back, and
  ``apb_pready`` follows, so a read takes 6 APB cycles. The testbench starts the next
  read one APB cycle later and polls every 70 ns. The figure therefore falls 23 to 93 ns
  short of the fall of bit 1.
- The allowance of 32 cycles covers two delays that no document gives in cycles. The
  measurement starts when the tone reaches the core through the tone FIFO (5 to 7 ns on
  the RTL). Bit 1 falls with the bank swap, which follows the last factor write at once
  when no whitening pass is running and no closed slot still needs the current factors
  (2 cycles on the RTL).

A timer started by FIGURE 0 stops at the end-of-slot report of the slot that the next
tone belongs to, and the testbench prints ``FIGURE slot_cycles N`` with N the elapsed time
in core cycles (1.000 ns).

A case can go on with further parts, each of which checks one rule on its own. A part
begins with a comment ``// part NAME: ...``, asserts all three resets together at the
APB minimum length, sets ``report_ready`` to always 1 and starts the PLL again, so it
finds the block as at power-up. The generator gives each part a random stream of its
own. The parts before it therefore keep their stimulus and expected reports, and the part
is the same operation for operation as it would be as a case of its own.
``tests/model/check_cases.py`` checks that every case holds the parts listed for it.

Top-level runs
--------------

The testbench runs one case per run, named by ``+case=NAME``, with ``+seed=N`` for the
random gaps. ``tests/bench/run.sh`` builds the testbench from ``rtl/`` and runs the cases
that you name (``NAME`` or ``NAME:SEED``). To run it on a patched copy of the RTL, set
``RTL_DIR`` to the copy's ``rtl`` folder and ``BENCH_WORK`` to a build folder of its own.

The sign-off bench (``design.json``) takes at most twelve runs, and all of them together
must take under 40 s of simulation on the RTL, because the gate-level simulations and the
mutation check repeat them. ``tests/bench/run.sh`` prints each run's wall time. A new
check therefore goes into an existing case of the same theme as a further part. The
sign-off bench runs every case with seed 1, and ``resets`` a second time with seed 0. Seed
0 is the only run in which every reset starts without a random delay, right after the
operation before it. The twelfth run used to be ``crossing`` with seed 2. It differed from
the seed 1 run only in its random streams (the tone gaps, the start of each reset and the
clock phases), so it sampled the same resets at other points of their crossings.
``refresh_reset`` took its place, because it places a front-end reset at each ``clk_fe``
cycle around one crossing, which is a denser sample of that kind.

.. table:: Runs

   ============= =============================================================================
   Case          What it checks
   ============= =============================================================================
   workload      sustained slots with eight roots, empty occasions and interference;
                 prints ``FIGURE slot_cycles``, ``FIGURE lanes`` and ``FIGURE refresh_cycles``
   basic         one slot per occasion with detections, occasions interleaved tone by tone
                 (review R7), all eight roots written and read back (R8)
   empty         core reset, then one occasion empty and the other occupied (R2), and
                 back-to-back empty occasions with N = 1 (R10), then a lightly loaded
                 refresh (LOAD_SHIFT 10) whose pivots need the largest reciprocal square
                 root shift; part ``interference``: preambles at the noise level under a
                 rank-1 interferer 30 dB above the noise, learned at ``LOAD_SHIFT`` 10; part
                 ``factor_shift``: two factors whose W30, real part in one and imaginary
                 part in the other, lies just below 2^16 before the shift, so that g = 1
   sequence      a missing tone, an out-of-order tone, a core reset in mid-slot, and a
                 resynchronization at tone 58 with N = 1 (R3), with random ``report_ready``
   backpressure  ``report_ready`` held low for long stretches while every window detects (R4),
                 then released for one cycle in 48 with an odd window count, so that the
                 report FIFO waits full at each of its pointer values; part
                 ``report_hold``: ``report_ready`` held for about 55 us while closed slots
                 queue behind a slot whose reports are held, then once more with a random
                 start and length
   fullscale     full-scale peaks on all four antennas (R5)
   resets        each reset alone in mid-traffic, an access in the first cycle after each
                 reset, resets at minimum length alone and together, an APB reset in
                 mid-traffic (R6)
   crossing      a reset in each cycle of a transfer between clocks
   config        a configuration write during a slot, register error responses; part
                 ``config_reset``: a slot of N = 2 offered during a core reset, in the first
                 cycle after it, 30 ns after it, and while the PLL relocks after a clear and
                 set of ENABLE and after a new ``PLL_CONFIG``
   abort         a front-end reset while a slot's detections wait in the report FIFO
   refresh_reset a minimum-length front-end reset at each ``clk_fe`` cycle from a slot's last
                 tone to past its close, each followed by a clean slot and a range read of
                 ``REFRESH_MAX_CYCLES``, then two back-to-back slots whose second refresh
                 waits behind the first, bounded from below by a poll of ``STATUS``; part
                 ``close_reset``: a front-end reset while an empty slot's close passes to the
                 covariance unit, then an occupied slot whose reports and ``REFRESHES`` must
                 fit one of the two orders that the specification allows
   ============= =============================================================================

.. table:: Rules and the parts that check them

   =============================================== ============= ==============
   Rule                                            Case          Part
   =============================================== ============= ==============
   Interface specification, "Configuration" and    config        config_reset
   "Resets": every slot after a core reset or a
   PLL relock opens with the registers' bundle,
   and a tone offered in the first cycle after the
   reset is taken
   Specification, "Ordering rules inside the       refresh_reset close_reset
   core" and "Budgets": a refresh sees every
   update of the slot that triggered it, also when
   a front-end reset follows the slot's close
   Specification, "Ordering rules inside the       backpressure  report_hold
   core" and "Budgets": a closed slot is whitened
   with the factors of the last refresh triggered
   at or before its close, also while reports are
   held
   Specification, "Inverter": W A W^H is close to  empty         interference
   the identity for the loaded covariance, so a
   30 dB interferer is rejected
   Specification, "Inverter": g is the smallest    empty         factor_shift
   shift that brings every entry of W into 16
   bits, also where one part of W30 alone lies
   within 8 below 2^16
   =============================================== ============= ==============

Assertions in the RTL check that no profile SRAM is asked for two accesses in one cycle
(R1) and that a refresh takes at most 120 cycles per sub-band (R10). The PLL model flags
any configuration change while it is enabled (R6).

Mutants that the ports cannot show
----------------------------------

The sign-off mutation check can draw mutants that change nothing at the ports, and no test
can catch them. With each of the following, every run gives the same log as without it,
including the time of every operation and the ``refresh_cycles`` figure.

- The inverter front's clock gate is fed the inverted clock. The front's data registers
  then load on the falling edge, half a cycle early, but the rising-edge control takes
  their results only after they have settled, so the factors and their timing do not
  change.
- The chip enable of a profile SRAM or of the factor SRAM is stuck at 1. The SRAM then
  also reads in idle cycles, and no unit registers the words of those reads.
- The inverter's third refresh measurement never opens (``meas_open == '0`` stuck at 0
  in the loop's third pass). A third measurement is needed only when a slot's last tone
  comes while one refresh is still writing and the next is pending. That slot's
  covariance updates wait for the pending refresh, and on the RTL they hold its last tone
  back, so traffic does not get there. The mutation check on release 1.1 no longer draws
  this mutant, and it was judged by hand on copies of both releases. On release 1.1 the
  twelve runs, and ``refresh_reset`` with seeds 1 to 16, give the same logs with it as
  without it. Probes saw at most two measurements open at once, in the pair at the end
  of ``refresh_reset``, and at most one in every other run. On release 1.0 the twelve
  runs also give the same logs. ``refresh_reset`` fails there with or without it,
  because the resets leave measurements open, and with seeds 3, 6, 8, 10 and 15 the
  mutant changes reads that come after the first failing one. It therefore shows at the
  ports only where the design is already wrong, and release 1.1 removes that state.

The mutation check of the sign-off command (groups lock, design, bench, coverage and
mutants) leaves the survivors below. It catches 93.3% of the drawn mutants and 95% of the
control mutants, and counts five more as equivalent.

.. table:: Survivors of the mutation check

   ======== ================================================== ==============================
   Survivor Change, as the check gives it                      Why no run catches it
   ======== ================================================== ==============================
   27       ``maizet_clock_gate.sv`` line 9: the clock         the front's data registers
            inverted at pin CLK of the inverter front's clock  load half a cycle early and
            gate (``u_inverter.u_front.u_gate.u_gate``)        have settled before the
                                                               control takes them
   29       ``maizet_sram_256x32.sv`` line 11: chip enable of  the SRAM also reads in idle
            profile SRAM 0 (``u_detector.u_profile0``) stuck   cycles, and no unit registers
            at 1                                               those words
   95       ``maizet_inverter.sv`` line 354:                   as for 29, with the factor
            ``u_inverter.sram_ce``, the factor SRAM's chip     SRAM
            enable, stuck at 1 (control)
   ======== ================================================== ==============================

The survivor numbers are the check's own and change when the RTL changes. A hand-made
mutant with which a trigger can bind a measurement that is already triggered is not
caught: the last read of ``refresh_reset`` gives 1,606 cycles, which lies inside the bound
and under 3,000.

Refresh measurements and the front-end reset
---------------------------------------------

The case ``refresh_reset`` checks that a front-end reset drops every refresh measurement
whose refresh has not been triggered (specification, sections "What each reset does" and
"Budgets"). The configuration keeps its reset value (one repetition, one root), and only
the last slot has an occupied occasion, so a run takes about one second. For each offset N
from 0 to 11 the case sends a slot and asserts ``rst_fe_n`` for the minimum length of 8
``clk_fe`` cycles, N cycles after the slot's last tone is taken (RESET_AFTER_TONE). It then
waits 1,600 ``clk_fe`` cycles (3,255 core cycles), sends a clean slot, waits 2,000
``clk_fe`` cycles after that slot's report and reads ``REFRESH_MAX_CYCLES``, which must lie
between 24 and 3,000. A measurement that the reset left open would be closed by the clean
slot's refresh and read above 3,000.

The window was found with probes on the inverter's measurements in a scratch copy of the
testbench, on the RTL with the fix, for offsets 0 to 24 and seeds 1 to 16. The committed
testbench does not reach inside ``dut``. The last tone's measurement starts 5.0 to 7.0 ns
after the tone is taken at the port, and the refresh is triggered 8 to 15 core cycles
later. A front-end reset reaches the core up to 1 ns after ``rst_fe_n`` falls.

.. table:: Where the reset lands, by offset (counts over seeds 1 to 16)

   ====== ====================================================================================
   Offset The slot's measurement
   ====== ====================================================================================
   0      never starts, because the tone FIFO is emptied before the last tone crosses (16)
   1      never starts (13), or starts and is never triggered (3)
   2      starts and is never triggered (14), or never starts (2)
   3      is triggered after the reset reaches the core (13), or is never triggered (3)
   4 to 7 is triggered after the reset reaches the core (16)
   8      is triggered after the reset reaches the core (11), or before it (5)
   9      is triggered after the reset reaches the core (4), or before it (12)
   10, 11 is triggered before the reset reaches the core (16)
   ====== ====================================================================================

The window therefore spans offsets 1 to 9, and offsets 0, 10 and 11 are margin. The fixed
RTL drops the measurement wherever it has started and has not been triggered when the
reset reaches the core. Release 1.0 goes wrong only where the refresh is never triggered,
which needs the reset to reach the core within one core cycle of the measurement's start,
before the slot's close has reached the covariance unit. Where the trigger comes after the
reset, release 1.0 binds the slot's own measurement and reads a correct time.

.. table:: ``tests/bench/run.sh refresh_reset:1`` to ``refresh_reset:16``

   ============================== ================ ===============================================
   RTL                            Seeds 1 to 16    ``REFRESH_MAX_CYCLES``
   ============================== ================ ===============================================
   release 1.0 (``rtl/`` with     15 fail,         first failing read 5,160 to 5,302, at offset 1
   ``eco/rtl.patch``)             seed 13 passes   (seeds 6, 7 and 15) or offset 2 (the others)
   release 1.1 (also              16 pass          807 to 810 at the twelve reads after the resets
   ``eco/refresh_reset.patch``)
   ============================== ================ ===============================================

Seed 13 passes on release 1.0 because none of its resets reaches the core in that
one-cycle span: at offset 2 the last tone had not yet crossed, and at offset 3 the close
had already reached the covariance unit. The frozen ``rtl/`` fails the case with seed 1 as
release 1.0 does (the read after the reset at offset 2 gives 5,208 cycles).

A refresh that waits
~~~~~~~~~~~~~~~~~~~~

After the twelve offsets the case applies a core reset, because the aborted slots leave
the covariance unknown, and loads root table 0. It then sends two slots without gaps, the
first with both occasions empty and the second with occasion 0 empty and occasion 1
occupied. The second slot's last tone comes 278 ``clk_fe`` cycles (566 core cycles) after
the first's, while the first refresh is still writing, so the second refresh waits about
245 cycles (810 less 566) and its measurement is the longest of the case. Occasion 1 of
the second slot is occupied because the updates of an empty occasion 1 would wait for the
first refresh to read sub-bands 12 to 23, and on the RTL they hold the slot's last tone
back until that refresh has ended. The only slot to whiten waits for the second refresh,
so no whitening pass delays its bank swap. Right after the second slot the case polls
``STATUS`` bit 1, and after the slot's reports it reads ``REFRESH_MAX_CYCLES`` with the
least value raised by the poll (section "Case files").

The specification's worst case of about 1,600 cycles would need the second slot's last
tone at the start of the first refresh. A slot of one repetition takes 566 core cycles at
the tone rate, so two slots cannot come closer than this pair.

.. table:: The last read of ``refresh_reset``, seeds 1 to 16

   ========================= ============== =========== =========== ========================
   RTL                       Read           Poll figure Least value Verdict
   ========================= ============== =========== =========== ========================
   release 1.1               1,040 to 1,042 987 to 989  955 to 957  16 pass
   release 1.1 with mutant 4 810            987 to 989  955 to 957  16 fail
   release 1.0               1,042          988         956         seed 13 passes, the
                                                                    others stop at eight
                                                                    errors before it
   ========================= ============== =========== =========== ========================

Mutant 4 of the mutation check on release 1.1 (``maizet_inverter.sv`` line 427, the drop
condition ``!abort_n && !meas_triggered[k]`` stuck at 1) clears measurement 1 in every
cycle in which a trigger does not bind it. Measurement 1 opens only when a slot's last tone
comes while measurement 0 is busy, which no other run does, so the second slot's time is
lost and the register keeps the first slot's 810 cycles. That lies within 24 to 3,000, and
the mutant passed all twelve runs before this part was added. On a scratch case with the
same pair the mutated sign-off build reads 810 where release 1.1 reads 1,042. A copy of
release 1.1 with the change made by hand in the loop's second pass reads the same, while
the change in the first pass leaves the register at 0 and fails eight of the twelve runs.
The table's mutant row is that copy. The same part also catches a hand-made mutant that
ends a measurement at any refresh's last write (the tag comparison stuck at 1), which had
passed all twelve runs as well. A scratch copy of the case that polls bit 0 instead of bit
1, so that the slot's time in the correlator is taken for its refresh, fails on release
1.1 with a least value of 6,346 cycles.

On release 1.0 every sign-off run but ``refresh_reset`` passes, and on release 1.1 all
twelve pass. With the part above, two repeats of the twelve runs took 8.1 and 6.8 s on
release 1.0 and 8.7 and 7.1 s on release 1.1, and building the testbench took about 31 s
more. On ``rtl/`` every other case passes, ``crossing`` with seed 2 included, and a
scratch case with the pair alone passes on ``rtl/`` and on release 1.0 (1,042 read,
least value 955).

A front-end reset after a slot's close
--------------------------------------

A front-end reset that comes just after a slot's last tone can reach the core before or
after the slot's close reaches the covariance unit (specification, sections "Ordering
rules inside the core" and "Budgets"). In the first order the slot does not refresh and
``REFRESHES`` does not count it. In the second every covariance update of the slot is
written, then the refresh runs and is counted. Any other outcome, such as a refresh that
misses the slot's last update, is an error.

The part ``close_reset`` of the case ``refresh_reset`` has four rounds, each after a core
reset and the identity refresh that follows it. The configuration is N = 1, one root,
``LOAD_SHIFT`` 4, gain 8, threshold 0x400 and 16 windows of 16. A slot X with both
occasions empty is sent at one tone per ``clk_fe`` cycle, and ``rst_fe_n`` is asserted for
8 ``clk_fe`` cycles, 4, 5 or 6 cycles after X's last tone is taken, at a point inside the
cycle that the seed picks. In the fourth round X follows another empty slot without a gap,
so that X's occasion 1 updates wait for that slot's refresh, and the reset comes exactly
10 ns after X's last tone. Each round then waits 2 us, sends a slot Z with one preamble in
each occasion, and reads ``REFRESHES``.

Z has no empty occasion, so it is whitened with the factors of X's refresh in the second
order and with the factors before it in the first (the identity, or the refresh of the
slot before X). The generator follows both orders in the model from the reset on (ORDERS),
and Z's reports and ``REFRESHES`` differ between them in every round. In the first order the
covariance holds an unknown part of X's updates, so the generator stops if a refresh
would read it before the next core reset.

Interference rejection
----------------------

The part ``interference`` of the case ``empty`` checks that the whitening rejects a strong
interferer. Its root
tables hold the Zadoff-Chu roots u = 1, 2, 3, 5, 7, 11, 13 and 17 (TS 38.211, section
6.3.3.1) at amplitude 16,000, and the configuration is N = 2, eight roots, ``LOAD_SHIFT``
10, gain 8, threshold 0x1000 and 8 windows of 32. Every tone carries Gaussian noise of 300
per I and Q on each antenna and a rank-1 interferer 30 dB above it (31.6 times the noise
amplitude, with one random phase per antenna). Four slots with both occasions empty train
the covariance, and six slots follow with one preamble in each occasion, of a random root
and cyclic shift, at the noise level.

The expected reports are the model's. The generator also requires the model to detect at
least 10 of the 12 preambles at their root and window, and otherwise writes no
``empty.hex``, so ``model/generate_cases.py --check`` fails while the model's factor
cannot whiten the interferer. A committed ``empty.hex`` without the part fails
``tests/model/check_cases.py``.

Factor shift just below 2^16
----------------------------

The part ``factor_shift`` of the case ``empty`` checks the choice of g in the factor format
(specification, section "Inverter") where it is closest to going wrong: a part of W30 whose
20-bit value lies in [65528, 65535]. Such a value needs g = 1. A range test that also took
it for a value that needs g = 2 would store the factor shifted once more, with an exponent
one higher, and the whitened tones of that sub-band would lose their least significant
bits. The configuration is N = 1, one root, ``LOAD_SHIFT`` 8, gain 8, threshold 0 and 64
windows of 4, so that an occupied occasion reports the peak of every window.

An empty slot carries noise of 300 per I and Q, except in sub-bands 5 and 8 of occasion 0.
There antennas 0 to 2 carry independent Gaussian tones of one level, and antenna 3 receives
antenna 0's tone through a coupling gain, plus noise of its own at a fifth of that level.
The coupling makes W30 the largest entry of the factor. For each of the two sub-bands the
generator raises the level from 1,000 in steps of 2 x 10^-5 until the model's refresh gives
g = 1 with the chosen part of W30 in the window. A slot with one preamble in each occasion
follows, with coupled tones of the same levels added to the two sub-bands, which keeps their
whitened samples large.

.. table:: The two factors of ``factor_shift``

   ======== ============= ======= ==================== ======== ==============================
   Sub-band Coupling      Level   W30 in the factor    Exponent Reports that change with one
                                  word, g = 1                   more shift of the factor
   ======== ============= ======= ==================== ======== ==============================
   5        -2.2 + 0.3j   1,407.9 32765 - 3640j (real  8        11 of 129
                                  part 65530 or 65531)
   8        0.3 - 2.2j    1,795.9 -4161 + 32767j       7        16 of 129
                                  (imaginary part
                                  65534 or 65535)
   ======== ============= ======= ==================== ======== ==============================

The generator writes no ``empty.hex`` unless the model's factor of each sub-band hits the
window and the occupied slot's reports change when either factor is shifted once more.
``tests/model/check_cases.py`` fails a committed ``empty.hex`` without the part.

The bench was run with ``-40'sd65528`` for ``-40'sd65536`` in the test of flag 2 of
``negated_over`` (``maizet_inverter_engine.sv``), on three scratch copies of ``rtl/``. The
mutation check draws this change in the call for the imaginary part of W30 (``prod[1]``)
and catches it in the run of ``empty``.

.. table:: ``tests/bench/run.sh empty`` with flag 2 of W30 mutated

   ============================= ====== ===============================================
   Mutated call                  Result First failing report
   ============================= ====== ===============================================
   both calls (the line changed) fail   report 34, window 10, peak 112,500 for 112,505
   imaginary part only           fail   report 34, window 10, peak 112,500 for 112,505
   real part only                fail   report 56, window 25, peak 134,689 for 134,758
   none (``rtl/``)               pass
   ============================= ====== ===============================================

Each failing run stops at eight errors. With one call mutated, every report received there
equals the model's with the factor of sub-band 8 (imaginary part) or sub-band 5 (real part)
shifted once more.

Configuration after a core reset
--------------------------------

The part ``config_reset`` of the case ``config`` sets ``SLOT_CONFIG`` to 0x8472 (N = 2,
eight roots), ``DETECT_THRESHOLD`` to 0x180 and ``DETECT_WINDOW`` to 16 windows of 16, and
loads all eight roots. It then sends five slots of N = 2 with both occasions occupied, one tone per
``clk_fe`` cycle, each after a core reset of 8 ``clk_fe`` cycles or a PLL relock:

- offered from the reset's start, so the first tone waits at the port (RESET_OFFER with
  the negative length),
- offered in the first cycle after the reset ends, and 30 ns after it,
- waiting at the port while ``PLL_CONTROL.ENABLE`` is cleared, ``CORE_READY`` has read 0
  and ENABLE is set again (PLL_START with the queued tones waiting),
- waiting at the port after a write of a new ``PLL_CONFIG``, from the read of
  ``CORE_READY`` at 0 until the PLL has locked again.

Every slot must give the model's reports for the registers' bundle. The PLL model locks
2 us after its enable, so the relock slots take the same path as a real relock. The bundle
crosses into the core 36 to 46 ns after the core leaves reset, so a slot that opens
before it shows at its first end-of-slot report, which then gives N = 1.

Held reports and the factor bank
--------------------------------

The part ``report_hold`` of the case ``backpressure`` follows a core reset with N = 1, eight
roots, threshold 0x400 and 16 windows of 16. Slot A has both occasions occupied, B has occasion 0 empty and
twelve preambles of root 6 on occasion 1, C has both occasions empty, S both occupied
and R both empty, all sent one tone per ``clk_fe`` cycle. ``report_ready`` is held at 0
for 27,000 ``clk_fe`` cycles (54.9 us) from 23,500 cycles after A's last tone, which is
just after A's last report. B's twelve detections of root 6 fill the report FIFO in its
seventh job, after its last load has freed its tone bank. S then fills that bank and
closes while the correlator cannot hand over C's end-of-slot item, and R fills C's bank,
closes and triggers a refresh. Every slot must give the model's reports, which whiten S
with the factors of C's refresh, the last one triggered at or before its close. The five
slots are then sent once more with a hold whose start and length are drawn from the range
that stops release 1.1 (starts of 20,000 to 33,000 cycles, lengths of 12,000 or more).

A slot that never reports ends the run through the report time-out of SYNC: no report
for 200 us fails the run, which then stops.

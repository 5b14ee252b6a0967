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
                         [50] 1 to repeat the read until the compared bits match (a poll)
   0x03 TONE             [141:0] {empty, occasion, symbol[3:0], index[7:0], data[127:0]}
   0x04 REPORT           [63:0] the next expected report, in order
   0x05 SYNC             wait until every expected report so far has arrived, then [31:0] more
                         ``clk_fe`` cycles
   0x06 RESET            [2:0] resets to pulse (bit 0 ``rst_core_n``, bit 1 ``rst_fe_n``, bit 2
                         ``rst_apb_n``), [47:16] length in ps; all named resets are asserted
                         together, and any report still expected is dropped from the scoreboard
   0x07 PLL_START        write ``PLL_CONTROL.ENABLE`` = 1 and poll ``PLL_CONTROL.CORE_READY``
                         until it reads 1, at most [31:0] microseconds
   0x08 READY_MODE       [1:0] ``report_ready`` pattern: 0 always 1, 1 random with 50% ones,
                         2 held at 0 for [47:16] ``clk_fe`` cycles then always 1, 3 at 1 in one
                         ``clk_fe`` cycle out of every [47:16] (2 or more)
   0x09 FIGURE           [7:0] figure: 0 starts the ``slot_cycles`` timer at the next tone's
                         transfer, 1 stops it at the next end-of-slot report, 2 reads
                         ``REFRESH_MAX_CYCLES`` and prints it as ``refresh_cycles``
   0x0A TONE_MODE        [1:0] gaps between tones: 0 none, 1 random with 50% valid
   0x0B APB_READ_RANGE   [43:32] address, [31:0] least and [95:64] greatest value accepted,
                         unsigned, [49] 1 if 0 is also accepted, [48] 1 if ``apb_pslverr`` is
                         expected (the value is then not compared), [50] 1 if the least value
                         is raised to the figure of the last poll less [111:96] core cycles
   0x0C RESET_AFTER_TONE as RESET, but placed after the last queued tone: the resets are asserted
                         in the ``clk_fe`` cycle that begins [63:48] rising edges after the edge
                         on which that tone was taken (0 is that edge's own cycle)
   ==== ================ =======================================================================

RESET starts a random time of up to 10 ns after the operation is reached when the seed is
not 0. RESET_AFTER_TONE starts at a random point inside its ``clk_fe`` cycle when the seed
is not 0, and 0.1 ns after the cycle's edge otherwise. It makes its own wait for the last
tone, because the usual wait can end a cycle after the transfer.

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

Top-level runs
--------------

The testbench runs one case per run, named by ``+case=NAME``, with ``+seed=N`` for the
random gaps. Runs stay short, because the gate-level and mutant checks repeat them.
``tests/bench/run.sh`` builds the testbench from ``rtl/`` and runs the cases that you name
(``NAME`` or ``NAME:SEED``). To run it on a patched copy of the RTL, set ``RTL_DIR`` to the
copy's ``rtl`` folder and ``BENCH_WORK`` to a build folder of its own.

The sign-off bench (``design.json``, at most twelve runs) runs every case with seed 1, and
``resets`` a second time with seed 0. Seed 0 is the only run in which every reset starts
without a random delay, right after the operation before it. The twelfth run used to be
``crossing`` with seed 2. It differed from the seed 1 run only in its random streams (the
tone gaps, the start of each reset and the clock phases), so it sampled the same resets at
other points of their crossings. ``refresh_reset`` took its place, because it places a
front-end reset at each ``clk_fe`` cycle around one crossing, which is a denser sample of
that kind.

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
                 root shift
   sequence      a missing tone, an out-of-order tone, a core reset in mid-slot, and a
                 resynchronization at tone 58 with N = 1 (R3), with random ``report_ready``
   backpressure  ``report_ready`` held low for long stretches while every window detects (R4),
                 then released for one cycle in 48 with an odd window count, so that the
                 report FIFO waits full at each of its pointer values
   fullscale     full-scale peaks on all four antennas (R5)
   resets        each reset alone in mid-traffic, an access in the first cycle after each
                 reset, resets at minimum length alone and together, an APB reset in
                 mid-traffic (R6)
   crossing      a reset in each cycle of a transfer between clocks
   config        a configuration write during a slot, register error responses
   abort         a front-end reset while a slot's detections wait in the report FIFO
   refresh_reset a minimum-length front-end reset at each ``clk_fe`` cycle from a slot's last
                 tone to past its close, each followed by a clean slot and a range read of
                 ``REFRESH_MAX_CYCLES``, then two back-to-back slots whose second refresh
                 waits behind the first, bounded from below by a poll of ``STATUS``
   ============= =============================================================================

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

.. table:: Survivors of the mutation check on release 1.1

   ======== ==================================================== ============================
   Survivor Change                                               Outcome
   ======== ==================================================== ============================
   4        ``maizet_inverter.sv`` line 427: measurement 1 is    caught by the last read of
            cleared in every cycle in which no trigger binds it  ``refresh_reset`` (run
                                                                 ``refresh_source``)
   27       the inverter front's clock gate takes the inverted   no change at the ports
            clock
   29       profile SRAM 0 chip enable stuck at 1                no change at the ports
   95       factor SRAM chip enable stuck at 1                   no change at the ports
   ======== ==================================================== ============================

Run ``refresh_source`` (the sign-off groups lock, design, bench, coverage and mutants of
the release 1.1 configuration, with the extended case) caught mutant 4 and left 27, 29
and 95. A hand-made mutant with which a trigger can bind a measurement that is already
triggered is not caught: the last read gives 1,606 cycles, which lies inside the bound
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

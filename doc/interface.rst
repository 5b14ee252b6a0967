Maizet-PRACH interface specification
====================================

This is what you see at the ports and registers of ``maizet_prach``. It is complete
enough to verify the block from, and the reference model follows it. The arithmetic that
produces the reports is defined in the specification, section "Arithmetic".

Ports
-----

.. table:: Tone ingress and report egress (``clk_fe``, south edge)

   ================= === ===== ================================================
   Port              Dir Width Meaning
   ================= === ===== ================================================
   ``clk_fe``        in  1     front-end clock, 491.52 MHz
   ``rst_fe_n``      in  1     front-end reset, active low
   ``tone_valid``    in  1     a tone is offered
   ``tone_ready``    out 1     the block takes the tone in this cycle
   ``tone_data``     in  128   antenna a at bits 32a+31:32a, I in the low half,
                               Q in the high half, 16-bit two's complement
   ``tone_index``    in  8     tone index k, 0 to 138
   ``tone_symbol``   in  4     repetition r, 0 to 11
   ``tone_occasion`` in  1     occasion o
   ``tone_empty``    in  1     the occasion carries no preamble
   ``report_valid``  out 1     a report is offered
   ``report_ready``  in  1     the front end takes the report in this cycle
   ``report_data``   out 64    report, see "Reports"
   ================= === ===== ================================================

A transfer happens on a rising edge of ``clk_fe`` where valid and ready are both 1. Once
``report_valid`` is 1 it stays 1, with ``report_data`` unchanged, until the transfer,
unless ``rst_fe_n`` or ``rst_core_n`` is asserted. ``tone_ready`` may change in any
cycle, and ``tone_valid`` may fall before its transfer.

.. table:: APB, resets and scan (west edge) and PLL reference (north edge)

   =============== === ===== =========================================
   Port            Dir Width Meaning
   =============== === ===== =========================================
   ``clk_apb``     in  1     APB clock, 100 MHz
   ``rst_apb_n``   in  1     APB reset, active low
   ``rst_core_n``  in  1     core reset, active low
   ``apb_paddr``   in  12    byte address; bits 1:0 are ignored
   ``apb_psel``    in  1     APB select
   ``apb_penable`` in  1     APB access phase
   ``apb_pwrite``  in  1     1 for a write
   ``apb_pwdata``  in  32    write data
   ``apb_prdata``  out 32    read data, valid when ``apb_pready`` is 1
   ``apb_pready``  out 1     access complete
   ``apb_pslverr`` out 1     access failed, with no effect
   ``clk_scan``    in  1     scan shift clock, 100 MHz
   ``scan_mode``   in  1     1 in shift mode; 0 in functional mode
   ``scan_en``     in  1     scan shift enable
   ``scan_in``     in  8     chain inputs
   ``scan_out``    out 8     chain outputs
   ``clk_ref``     in  1     PLL reference, 122.88 MHz
   =============== === ===== =========================================

``scan_mode`` and ``scan_en`` must be 0 in functional operation.

South edge pin order
--------------------

The front end's pin order is frozen. From west to east the south edge carries
``tone_data[0]`` to ``tone_data[127]``, ``tone_index[0]`` to ``tone_index[7]``,
``tone_symbol[0]`` to ``tone_symbol[3]``, ``tone_occasion``, ``tone_empty``,
``tone_valid``, ``tone_ready``, ``clk_fe``, ``rst_fe_n``, ``report_valid``,
``report_ready`` and ``report_data[0]`` to ``report_data[63]``: 212 pins on M5 at a
1.008 um pitch, centered on the edge. ``flow/pins/south.txt`` lists them in this order,
and both the pin placement and the floorplan check read that file.

Tone stream
-----------

The order of tones within a slot, and what the block does with a tone that breaks it, is
given in the specification, section "Tone stream and slots". In short, a slot is
accepted only as repetition 0 to N-1, tone 0 to 138, occasion 0 then 1 for each tone,
and opens only on (0, 0, 0).

Reports
-------

Every report is 64 bits. Bits 63:62 give its kind.

.. table:: Detection report (kind 0)

   ===== ===============================
   Bits  Field
   ===== ===============================
   63:62 0
   61:56 slot sequence number
   55    occasion
   54:52 root
   51:46 window
   45:38 bin of the peak, 0 to 255
   37:32 0
   31:0  peak value of the delay profile
   ===== ===============================

.. table:: End-of-slot report (kind 1)

   ===== ===============================================================
   Bits  Field
   ===== ===============================================================
   63:62 1
   61:56 slot sequence number
   55    1 if the slot closed on a sequence error; detection was skipped
   54    occasion 1 empty (0 if the slot closed before its tone (0, 0, 1))
   53    occasion 0 empty
   52:49 repetitions N of the slot
   48:38 number of detection reports of the slot
   37:0  0
   ===== ===============================================================

The slot sequence number counts slots opened since the last reset of any domain that
reaches the core (``rst_core_n``, ``rst_fe_n``, or loss of PLL lock), starting at 0 and
wrapping at 64. A slot aborted by a reset sends no report at all. Every slot that closes,
good or not, sends exactly one end-of-slot report, after its detection reports. Reports
of one slot come before those of the next.

Registers
---------

Registers are 32 bits wide on word addresses. Unlisted bits read 0 and ignore writes. An
access to an unlisted address, a write to a read-only register, and a write of a value
outside a field's range end with ``apb_pslverr`` and no effect. Registers marked core
are read from the core domain, and an access to them while the core is in reset ends
with ``apb_pslverr``.

.. table:: Register map

   ======= ====================== ==== =================================================================== ============================================================
   Address Name                   Side Reset                                                               Fields
   ======= ====================== ==== =================================================================== ============================================================
   0x000   ``ID``                 RO   0x4D5A0101 [31:16] 0x4D5A, [11:8] TRANSFORM_LANES, [7:0] revision 1
   0x004   ``PLL_CONTROL``        RW   0                                                                   [0] ENABLE, [1] LOCKED (read only), [2] CORE_READY (read
                                                                                                           only: the core is out of reset); writes to LOCKED and
                                                                                                           CORE_READY are ignored
   0x008   ``PLL_CONFIG``         RW   0x208D                                                              [15:10] integer and [9:0] fraction of the feedback divider
   0x010   ``SLOT_CONFIG``        RW   0x8401                                                              [3:0] REPETITIONS (1 to 12), [6:4] ROOTS minus 1,
                                                                                                           [11:8] LOAD_SHIFT, [15:12] WHITEN_GAIN
   0x014   ``DETECT_THRESHOLD``   RW   0x400                                                               [15:0] SCALE, unsigned, 8 fractional bits
   0x018   ``DETECT_WINDOW``      RW   0x400004                                                            [8:0] WIDTH (1 to 256), [22:16] COUNT (1 to 64)
   0x020   ``ROOT_ADDRESS``       RW   0                                                                   [7:0] tone index (0 to 255), [9:8] table
   0x024   ``ROOT_DATA_LOW``      RW   0                                                                   bits 31:0 of the staged root word
   0x028   ``ROOT_DATA_HIGH``     RW   0                                                                   bits 63:32 of the staged root word
   0x030   ``STATUS``             core 0                                                                   [0] a slot is open or in the correlator or detector,
                                                                                                           [1] a refresh is active or pending, [2] current factor bank;
                                                                                                           the identity refresh sets bits 1 and 2 after the core leaves
                                                                                                           reset
   0x034   ``SLOTS_GOOD``         core 0                                                                   end-of-slot reports sent without the error flag
   0x038   ``SLOTS_ERROR``        core 0                                                                   end-of-slot reports sent with the error flag
   0x03C   ``DETECTIONS``         core 0                                                                   detection reports sent
   0x040   ``REFRESHES``          core 0                                                                   refreshes completed, the identity refresh after a core reset
                                                                                                           included
   0x044   ``REFRESH_MAX_CYCLES`` core 0                                                                   [15:0] longest time, in core cycles, from the last tone of a
                                                                                                           slot with an empty occasion to the last factor write of its
                                                                                                           refresh, saturating; a front-end reset keeps the value and
                                                                                                           drops every measurement not yet triggered
   ======= ====================== ==== =================================================================== ============================================================

The reset value of ``SLOT_CONFIG`` gives one repetition, one root, a loading shift of 4
and a whitening gain of 8. The counters ``SLOTS_GOOD`` to ``REFRESHES`` are 32 bits wide
and wrap, and they return to 0 on a core reset only. Reports are counted as they enter
the report FIFO, so reports that ``rst_fe_n`` empties from it are counted.

Configuration
~~~~~~~~~~~~~

``SLOT_CONFIG``, ``DETECT_THRESHOLD`` and ``DETECT_WINDOW`` are copied to the core as one
bundle after every write to any of them, and after the core leaves reset. The bundle's
request rises on the ``clk_apb`` edge that completes the write, and the core loads the
bundle on the third ``core_clk`` edge after the request rises. A write that arrives while
the previous bundle is still crossing waits, with ``apb_pready`` at 0, until the
handshake is done, at most six ``core_clk`` cycles and six ``clk_apb`` cycles after the
request rose, and completes two ``clk_apb`` edges after that. A slot opens, taking the
bundle that the core holds then, on the ``core_clk`` edge on which its tone (0, 0, 0)
leaves the tone FIFO with a tone bank free, which can be long after the port took that
tone. So a write applies from the first slot that opens after the core has loaded it,
and never changes a slot in flight. After a core reset no slot opens until the first
copy is done: its request rises within four ``clk_apb`` cycles after the core leaves
reset and the core loads it three ``core_clk`` edges later, and tones that arrive before
then wait. Each of these counts grows by one cycle where a synchronizer samples a level
as it changes.

PLL control
~~~~~~~~~~~

``PLL_CONTROL.ENABLE`` requests the PLL, and ``PLL_CONFIG`` holds the divider that it is
to use. The block sequences the PLL pins so that its configuration pins never change
while its enable pin is 1: a write that changes ``PLL_CONFIG``, or a clear of ENABLE,
first drops the enable pin for at least one APB cycle, the configuration pins then load,
and the enable pin rises again, if ENABLE is 1, at least one APB cycle later. An APB
reset drops the enable pin on its first timed edge and loads the default configuration
one cycle later. The enable pin is also 0 whenever ``scan_mode`` is 1. The PLL locks
within 20 us of its enable, and the core leaves reset 20 to 40 core cycles after lock.
The default configuration, 8 + 141/1024, is the nearest setting to 1.0 GHz from
122.88 MHz.

Root tables
~~~~~~~~~~~

The root tables are written and read through a 64-bit staging register. To write, set
``ROOT_ADDRESS``, write ``ROOT_DATA_LOW``, then write ``ROOT_DATA_HIGH``: the second write
commits the 64-bit word to table ``ROOT_ADDRESS.TABLE`` at the tone index, and then adds 1
to the tone index, wrapping from 255 to 0 within the table. To read, set ``ROOT_ADDRESS`` and read ``ROOT_DATA_LOW``: that read
fetches the word into the staging register and returns its low half. A read of
``ROOT_DATA_HIGH`` returns the staged high half and adds 1 to the tone index, wrapping from 255 to 0 within
the table. Word k of
table m holds root 2m in bits 31:0 and root 2m+1 in bits 63:32, each with I in the low 16
bits. A root table access waits for a cycle in which no lane reads the tables, so change
the tables only while ``STATUS`` bit 0 is 0.

Resets
------

The effect of each reset is given in the specification, section "Clocks, modes and
resets". You must hold each reset for at least its minimum length.

.. table:: Minimum reset lengths

   ============== =============================================================================== ===================================================================
   Reset          Minimum                                                                         What it must clear
   ============== =============================================================================== ===================================================================
   ``rst_fe_n``   8 fe_clk                                                                        the front-end synchronizer and its timed register (3 fe_clk edges),
                  cycles         then the core's copy of it (3 core_clk edges) and one more cycle of each side so that both FIFO sides are in reset together
   ``rst_core_n`` 8 fe_clk                                                                        the core synchronizer (3 core_clk edges) and its copy in the
                  cycles         front-end domain (3 fe_clk edges) with one cycle of overlap
   ``rst_apb_n``  8 apb_clk                                                                       the APB synchronizer (3 apb_clk edges), the enable pin drop and
                  cycles         the configuration load one cycle later, with margin
   ============== =============================================================================== ===================================================================

With fe_clk at 2.0345 ns, 8 fe_clk cycles are 16.3 ns, which also covers 16 core cycles.
No port takes a transfer while the logic behind it is in reset: ``tone_ready`` is 0 while
the tone FIFO's write or read side is in reset, ``report_valid`` is 0 while either side
of the report FIFO is, and ``apb_pready`` is 0 while the APB slave is. A transfer offered
in the first cycle after a reset ends is taken once the logic behind the port is out of
reset.

=============================
Road-clutter engine interface
=============================

The engine (``clutter_engine``) is seen from outside through four interfaces: a chirp strobe, an
ego-motion stream in, a map stream out and an AHB-Lite slave for the tables, the accumulators and the
registers. Everything except the AHB-Lite slave runs on the core clock ``clk`` (1.0 GHz). The AHB-Lite
slave runs on the fabric clock ``hclk`` (400 MHz), which is asynchronous to ``clk``. This note gives
what a testbench needs to check the engine at its ports. The arithmetic and the chirp sequence are in
*Road-clutter engine specification*.

Cycles of ``clk`` are counted from an event named in each rule. The strobe cycle is the ``clk`` cycle in
which ``chirp_start`` is high at the port, and it is cycle 0 of its chirp.


Ports
=====

Budgets are the external input or output delay, as a time after the clock edge at the port. Inputs are
registered at the port and outputs come from registers, except where the description says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 5 5 7 9 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - north
     - Core clock, 1.0 GHz in functional mode, 200 MHz in scan shift.
   * - ``hclk``
     - in
     - 1
     -
     -
     - north
     - Fabric clock, 400 MHz in functional mode, 200 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - north
     - Core reset, active low. ``ego_tready`` and ``map_tvalid`` fall with it at once. Assertion and
       release are synchronized to ``clk`` by two flops. ``rst_n`` must stay low for at least three
       ``clk`` cycles.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1.25 ns
     - north
     - Fabric reset, active low, used as a synchronous reset of the bridge's ``hclk`` end. It must be
       low for at least two ``hclk`` edges and must be released on an ``hclk`` edge.
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hready``
     - in
     - 1, 2, 1
     - ``hclk``
     - 1.25 ns
     - north
     - Transfer qualifiers. An address phase is taken at an ``hclk`` edge with ``ahb_hsel``,
       ``ahb_htrans[1]`` and ``ahb_hready`` high.
   * - ``ahb_haddr[15:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``
     - in
     - 16, 1, 3
     - ``hclk``
     - 1.25 ns
     - north
     - Address phase.
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - 3, 4
     - ``hclk``
     - 1.25 ns
     - north
     - Ignored. A burst is served as a sequence of single transfers.
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``hclk``
     - 1.25 ns
     - north
     - Write data, held by the master through the wait states of its data phase.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1.25 ns
     - north
     - Registered from a decode of ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready`` and the bridge state.
       High while ``hresetn`` is low.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1.25 ns
     - north
     - High for ERROR. Low while ``hresetn`` is low.
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``hclk``
     - 1.25 ns
     - north
     - Read data, valid in the cycle that completes a read with OKAY. Zero from the first ``hclk`` edge
       with ``hresetn`` low until a transfer next completes through the core.
   * - ``ego_tvalid``, ``ego_tdata[63:0]``
     - in
     - 1, 64
     - ``clk``
     - 0.45 ns
     - west
     - Ego-motion beat (AXI4-Stream slave).
   * - ``ego_tready``
     - out
     - 1
     - ``clk``
     - 0.45 ns
     - west
     - Port register ANDed with ``rst_n`` and with the inverse of the core reset, so it falls as soon as
       ``rst_n`` falls and no beat is accepted while the core is in reset.
   * - ``chirp_start``
     - in
     - 1
     - ``clk``
     - 0.5 ns
     - west
     - Chirp strobe. Every cycle in which it is high counts as one strobe.
   * - ``map_tvalid``
     - out
     - 1
     - ``clk``
     - 0.4 ns
     - east
     - Port register ANDed with ``rst_n`` and with the inverse of the core reset, so it falls as soon as
       ``rst_n`` falls and no beat is offered while the core is in reset.
   * - ``map_tdata[255:0]``, ``map_tlast``
     - out
     - 256, 1
     - ``clk``
     - 0.4 ns
     - east
     - Map beat and end-of-map flag (AXI4-Stream master).
   * - ``map_tready``
     - in
     - 1
     - ``clk``
     - 0.4 ns
     - east
     - Selects the skid register of the map output and pops its FIFO. It does not go into a port
       register.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - both
     - 2.0 ns
     - south
     - Scan shift enable (opens every clock gate) and scan mode (``rst_n`` also asserts the core reset
       directly, and its release still passes the two synchronizer flops). Both are low in functional
       mode.
   * - ``scan_in[23:0]``
     - in
     - 24
     - both
     - 2.0 ns
     - south
     - Chain inputs. Chains 0 to 22 are clocked by ``clk`` and chain 23 by ``hclk``.
   * - ``scan_out[23:0]``
     - out
     - 24
     - both
     - 2.0 ns
     - south
     - Chain outputs. Tied low in the RTL and connected when the chains are stitched after placement.

The scan budgets are 40% of the 5 ns shift period.


Resets at the ports
===================

The two resets act on their own domains only. A reset of one domain leaves the other running.

Core reset (``rst_n``)
----------------------

``rst_n`` must stay low for at least three ``clk`` cycles. When ``rst_n`` falls, ``ego_tready`` and
``map_tvalid`` go low without waiting for a clock edge. Two ``clk`` flops synchronize the reset, so every
core register is reset at the third ``clk`` edge after ``rst_n`` falls, or at the fourth if it falls
within the setup window of an edge, and all of them at the same edge. The core runs on until then, so a table write that it has begun may complete. A chirp in
progress is abandoned, and a map stream that was cut short ends without ``map_tlast``. The patch tables
keep their contents, and no table word changes other than that of a write in progress. All registers
return to their reset values, and the sequencer clears the accumulators in its CLEAR state after the
reset.

If ``rst_n`` rises in cycle *c*, the core leaves reset at the edge that starts cycle *c* + 2. That cycle
is the first cycle out of reset and is numbered cycle 0 below. If ``rst_n`` rises within the setup
window of an edge, the release can come one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Interface
     - Behaviour after the core reset
   * - ``ego_tready``
     - Low in cycle 0, high from cycle 1. A beat offered in cycle 0 is taken in cycle 1.
   * - ``chirp_start``
     - A strobe while the core is in reset is ignored. The sequencer spends cycles 0 to 255 in CLEAR, so
       a strobe in cycles 0 to 254 is an overrun. A strobe from cycle 255 on starts a chirp if the arm
       bit is set.
   * - ``map_tvalid``
     - Low until the first chirp reaches its map output.
   * - AHB-Lite
     - Every access ends in ERROR from the time the bridge learns of the reset until the link between
       its two ends is up again. The link is up no later than 12 ``hclk`` cycles after cycle 0. An access
       that was in progress when ``rst_n`` fell ends in OKAY if the core had completed it, or else in
       ERROR, and a write that ends in ERROR this way may or may not have taken effect.

Fabric reset (``hresetn``)
--------------------------

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low, and address phases are not
taken. The core, the streams and any chirp in progress are not affected. An access that the core had
already started is completed in the core, so a write may take effect, but no response is given on the
bus.

The address phase at the first ``hclk`` edge at which ``hresetn`` is high is taken. It completes
normally, with at most the wait states given under AHB-Lite below.


Chirp strobe
============

A strobe is registered at the port and reaches the sequencer in cycle 1. The outcome depends on the
sequencer state in cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sequencer in cycle 1
     - Outcome
   * - IDLE, arm bit set
     - The chirp starts.
   * - IDLE, arm bit clear
     - The strobe is ignored. It is not an overrun.
   * - CLEAR, LOAD, RUN, DRAIN or OUT
     - Overrun. The strobe is dropped, the overrun status bit is set and the overrun count increments.
       The chirp in progress is not affected.

The arm bit stays set until software clears it, so an armed engine runs one chirp for each strobe. At
the rig's rate of one strobe every 4,000 cycles, no strobe is an overrun as long as no chirp is longer
than 4,000 cycles.

A chirp ends in the cycle in which its last beat is accepted (cycle *t*). The sequencer is IDLE from
cycle *t* + 2. A strobe in cycle *t* is therefore an overrun, and a strobe in cycle *t* + 1 starts the
next chirp.


Ego-motion stream
=================

The stream is an AXI4-Stream slave without ``tlast`` or ``tkeep``. A beat is accepted at a ``clk`` edge
at which ``ego_tvalid`` and ``ego_tready`` are high. ``ego_tready`` is high in every cycle out of reset
except cycle 0 after the core reset, so the stream does not back-pressure in normal operation.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - [15:0]
     - vx
     - Signed Q8.7, m/s.
   * - [31:16]
     - vy
     - Signed Q8.7, m/s.
   * - [47:32]
     - yaw rate
     - Signed Q3.12, rad/s.
   * - [63:48]
     -
     - Ignored.

Each accepted beat replaces all three ego shadows at the end of the following cycle. A chirp uses the
shadows as they stand at its snapshot (see Parameter snapshot). Several beats between two strobes are
allowed and the last one before the snapshot counts.


Map stream
==========

The map stream is an AXI4-Stream master. A beat is transferred at a ``clk`` edge at which ``map_tvalid``
and ``map_tready`` are high. Once ``map_tvalid`` is high it stays high, with ``map_tdata`` and
``map_tlast`` stable, until the beat is transferred. Each chirp sends exactly 512 beats, numbered *j* =
0 to 511, in order, and ``map_tlast`` is high on beat 511 only. No beat is sent outside a chirp.

Beat *j* carries eight 32-bit bins. Bits [128\ *h* + 32\ *i* + 31 : 128\ *h* + 32\ *i*], with *h* = 0 or 1
and *i* = 0 to 3, hold the bin at

* range *r* = 4 (*j* >> 4) + 2 (*j* & 1) + *h*,
* Doppler *d* = 4 ((*j* >> 1) & 7) + *i*.

Each bin is the unsigned sum of the amplitudes that landed in it during the chirp, added to the value
that the accumulator held before the chirp (zero unless it was written over AHB), and saturated at
2\ :sup:`32` - 1.

``map_tready`` may be held low for any number of cycles. The engine then holds its beat and stops reading
the map, and no beat is lost or repeated. With ``map_tready`` held high, the 512 beats leave in 512
consecutive cycles once the first beat is valid.


AHB-Lite slave
==============

The slave takes 32-bit single transfers. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a SEQ
transfer is treated like a NONSEQ one. Writes are not posted, so the response of a write is given only
after the write has taken effect in the core, and any access can end in ERROR.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Address phase
     - Response
   * - ``ahb_hsel`` low, or ``ahb_htrans`` IDLE or BUSY
     - OKAY without wait states.
   * - ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not zero
     - ERROR after one wait state. Nothing is done.
   * - A transfer while the link to the core is down (core in reset, or the link not yet back up)
     - ERROR after one wait state, or two for the address phase at the first ``hclk`` edge after
       ``hresetn`` rises. Nothing is done.
   * - An address from 0x802C to 0xFFFF (0x8028 to 0xFFFF before release 1.2)
     - ERROR after the core has decoded it. Nothing is done.
   * - Accumulator window while the sequencer is not IDLE at the start of the access
     - ERROR. Nothing is done.
   * - Write to a read-only register
     - OKAY. The write is ignored, except that a write to CHIRP_LENGTH_MAX clears it.
   * - Any other transfer
     - OKAY after wait states.

An ERROR takes two cycles. ``ahb_hresp`` is high in both, with ``ahb_hreadyout`` low in the first and high
in the second. An OKAY ends with one cycle in which ``ahb_hreadyout`` is high and ``ahb_hresp`` is low.

Every transfer to the engine's address space has wait states, because it crosses to the core and back.
With the core out of reset and the link up, a transfer completes within 24 wait states. This includes
the first transfer after ``hresetn`` rises and a transfer that directly follows another. Table and
accumulator accesses take longer than register accesses, because a 32-bit write is a read-modify-write
of a 128-bit SRAM word and the table port serves the patch fetch first.


Register map
============

All registers are 32 bits wide. Bits that are not listed are reserved, read as zero and ignore writes.
Reset values apply after a core reset. The fabric reset does not change any register.

.. list-table::
   :header-rows: 1
   :widths: 10 17 7 9 57

   * - Address
     - Name
     - Access
     - Reset
     - Fields and behaviour
   * - 0x0000 to 0x3FFF
     - patch tables
     - rw
     - none
     - Patch *p* at 8\ *p* (bits [31:0]) and 8\ *p* + 4 (bits [63:32]). See Patch tables.
   * - 0x4000 to 0x7FFF
     - accumulators
     - rw
     - 0
     - Bin (*r*, *d*) at 0x4000 + 4 (32\ *r* + *d*). Only while IDLE. See Accumulators.
   * - 0x8000
     - CTRL
     - rw
     - 0
     - [0] arm.
   * - 0x8004
     - STATUS
     - ro, w1c
     - 0x13
     - [0] busy (the sequencer is not IDLE). [1] clear (the sequencer is in CLEAR). [2] overrun, sticky,
       cleared by writing 1. [6:4] sequencer state.
   * - 0x8008
     - CHIRP_LENGTH
     - ro
     - 0
     - [15:0] length of the last completed chirp in ``clk`` cycles, saturating at 0xFFFF.
   * - 0x800C
     - CHIRP_COUNT
     - ro
     - 0
     - [15:0] completed chirps, wraps.
   * - 0x8010
     - OVERRUN_COUNT
     - ro
     - 0
     - [15:0] overruns, wraps.
   * - 0x8014
     - BIN_FACTOR
     - rw
     - 0
     - [15:0] Doppler bins per m/s, unsigned Q4.12.
   * - 0x8018
     - REFLECTOR0
     - rw
     - 0
     - Reflector 0. [7:0] range offset in bins, signed. [13:8] Doppler offset in bins, signed. [23:16]
       coefficient, Q0.8. [24] enable.
   * - 0x801C
     - REFLECTOR1
     - rw
     - 0
     - Reflector 1, fields as REFLECTOR0.
   * - 0x8020
     - EGO_VELOCITY
     - ro
     - 0
     - [15:0] vx, [31:16] vy, the ego shadows as they stand.
   * - 0x8024
     - EGO_YAW
     - ro
     - 0
     - [15:0] yaw rate, the ego shadow as it stands.
   * - 0x8028
     - CHIRP_LENGTH_MAX
     - ro, wc
     - 0
     - [15:0] length of the longest chirp completed since the core left reset or since the last write
       to this register, in ``clk`` cycles, saturating at 0xFFFF. A write of any value clears it. From
       release 1.2.

The sequencer state codes in STATUS [6:4] are 0 IDLE, 1 CLEAR, 2 LOAD, 3 RUN, 4 DRAIN and 5 OUT. The reset
value of STATUS is that of CLEAR, which the sequencer enters when the core leaves reset. An overrun sets
the bit at the end of cycle 2 of its strobe, and a clearing write that takes effect in the core in that
cycle or earlier leaves it set.

CHIRP_LENGTH, CHIRP_COUNT and CHIRP_LENGTH_MAX change together when a chirp ends, and OVERRUN_COUNT
changes when an overrun is counted. A read returns the value before or after such a change, not a
mixture of the two.

CHIRP_LENGTH_MAX takes the length of an ending chirp when that length is greater than its value. A write
to it sets it to zero, so a test case can clear it at its start and read it at its end to see whether
any of its chirps ran past the 3,900-cycle budget. Releases 1.0 and 1.1 have no such register, and
answer an access to 0x8028 with ERROR.

The three chirp registers change at the end of cycle *t* + 1, where *t* is the cycle in which the last
beat is accepted (see Chirp strobe). A clearing write that takes effect in the core at or before that
edge leaves the ending chirp's length in CHIRP_LENGTH_MAX. One that takes effect later leaves zero. At
the ports this reads as follows. A clearing write whose OKAY completed at an ``hclk`` edge before the
start of cycle *t* leaves the chirp's length. A clearing write whose address phase was taken at an
``hclk`` edge after the end of cycle *t* + 1 leaves zero. For a write between these two either value
is correct.


Patch tables
============

The four patch tables hold 2,048 patches of 64 bits. Patch *p* lies in table (*p* >> 1) & 3, word *p*
>> 3, half *p* & 1 of the 128-bit table word. The patch fields are given in *Road-clutter engine
specification*, section Data formats and arithmetic. Bits [63:57] are stored and read back but are not
used by the lanes, and software should write them as zero.

The tables are not cleared by any reset and hold unknown values after power-up, so every patch must be
written before the first chirp. A table access is allowed at any time while the link is up, chirps
included. A 32-bit write reads the 128-bit word, replaces its 32 bits and writes the word back, and no
other patch in the word changes.


Accumulators
============

Bin (*r*, *d*), with range bin *r* = 0 to 127 and Doppler bin *d* = 0 to 31, is read or written at
0x4000 + 4 (32\ *r* + *d*). A read returns the 32-bit sum. A write sets the bin to the written value,
which lets a test preload a bin, for example close to saturation, before a chirp. The chirp adds onto
the preloaded value, streams the result and clears the bin.

An accumulator access is served only if the sequencer is IDLE in the core cycle in which the access
reaches the register unit. Otherwise it ends in ERROR and does nothing. The sequencer leaves IDLE at the
end of cycle 1 of a chirp, so an access that reaches the register unit in cycle 1 or earlier is served.
A served access uses bank cycles that the chirp does not need and completes before the chirp's first
accumulator update, so a written value is part of that chirp's map and a read returns the value before
the chirp. At the ports, an access is served if the sequencer is IDLE in every core cycle from its address
phase to its completion, ends in ERROR if it is IDLE in none of them, and may end either way otherwise.

Every bin reads as zero once CLEAR has finished after the core reset, and after each chirp's map
output.


Parameter snapshot
==================

Each chirp uses one set of parameters: vx, vy and yaw rate from the ego shadows, and BIN_FACTOR,
REFLECTOR0 and REFLECTOR1 from the register shadows. The same rule decides which value of the arm bit
a strobe sees.

* An ego beat accepted in or before the strobe cycle belongs to this chirp. A beat accepted in cycle 1
  or later belongs to the next chirp.
* A register write that takes effect in the core in or before the strobe cycle belongs to this chirp. A
  write that takes effect in cycle 1 or later belongs to the next chirp.

Because ``hclk`` is asynchronous, the cycle in which an AHB write takes effect cannot be seen at the
ports. At the ports the rule reads as follows. A write whose OKAY completed at an ``hclk`` edge before
the start of the strobe cycle belongs to this chirp. A write whose address phase was taken at an ``hclk``
edge after the end of the strobe cycle belongs to the next chirp. A write between these two may belong to
either, and the testbench must accept both.

Parameter changes after the snapshot do not affect the chirp in progress.


Chirp length
============

The length of a chirp is the number of ``clk`` cycles from the strobe cycle to the cycle in which its
last beat is accepted, both included, so a chirp that took no time beyond its strobe cycle would have a
length of 1. Stalls and map back-pressure count, since the cycle counter is never held. CHIRP_LENGTH
shows the length of the last completed chirp, and the testbench reports its longest chirp as
``FIGURE chirp_cycles N``.

The target is a length of at most 3,900 cycles with ``map_tready`` held high. The budget holds for any
road-surface grid of 2,048 patches sorted by range, as any sensor of the emulator sees the road (heading,
field of view, ego motion and bin factor are free), with both reflectors enabled at any offsets, at every
legal ``LANES`` value.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ego beat and strobe in the same cycle
     - The beat belongs to this chirp.
   * - Ego beat in the cycle after the strobe
     - The beat belongs to the next chirp. This chirp uses the previous beat.
   * - Register write (BIN_FACTOR, REFLECTOR0, REFLECTOR1 or CTRL) and strobe close together
     - As the parameter snapshot rule. Near the strobe either outcome is correct.
   * - Table write during a chirp
     - Allowed. The chirp sees the written 32 bits either entirely or not at all. A patch rewritten by two
       writes during a chirp may be seen with one half old and one half new. Other patches are not
       affected.
   * - Table access and patch fetch on the same table in one cycle
     - The fetch goes first. The access gets more wait states.
   * - Accumulator access against a strobe
     - If the sequencer is IDLE when the access reaches the register unit, it is served and lands before
       the chirp accumulates. Otherwise it ends in ERROR. At the ports, an access is served if the
       sequencer is IDLE in every core cycle from its address phase to its completion, ends in ERROR if it
       is IDLE in none of them, and may end either way otherwise.
   * - Accumulator access during CLEAR, LOAD, RUN, DRAIN or OUT
     - ERROR. Nothing is done.
   * - Strobe while busy or in CLEAR
     - Overrun. The chirp in progress continues unchanged.
   * - Strobe in the cycle in which the last beat is accepted
     - Overrun.
   * - ``chirp_start`` high for two cycles while IDLE and armed
     - The first cycle starts a chirp and the second is an overrun.
   * - Arm bit cleared during a chirp
     - The chirp runs to its end. Later strobes are ignored.
   * - Overrun and a write of 1 to STATUS [2] close together
     - An overrun sets the bit at the end of cycle 2 of its strobe, and a clearing write that takes effect
       in the core in that cycle or earlier leaves it set.
   * - A write to CHIRP_LENGTH_MAX that takes effect in the core in cycle *t* + 1 of a chirp's end, the
       cycle at whose end the chirp registers change
     - CHIRP_LENGTH_MAX holds the length of the chirp that ended. No chirp is lost to the clear.
   * - Core reset alone, in mid-traffic
     - CHIRP_LENGTH_MAX is zero from the edge at which the core registers are reset, as every core
       register. The chirp in progress is abandoned and does not count.
   * - Fabric reset alone, in mid-traffic
     - CHIRP_LENGTH_MAX is not changed by the reset, and a chirp in progress counts when it ends. A
       clearing write that was in progress when ``hresetn`` fell may or may not take effect.
   * - Read of CHIRP_LENGTH_MAX as the first access after the core reset ends
     - ERROR until the link is up again, then OKAY with zero, or with the length of a chirp that has
       since ended.
   * - Read of CHIRP_LENGTH_MAX as the first access after ``hresetn`` rises
     - The address phase is taken and the read returns the register's value as it stood in the core.
   * - ``map_tready`` held low across the next strobe
     - The chirp stays in OUT, so the strobe is an overrun. No beat is lost. The chirp ends when its last
       beat is accepted, and its length includes the time ``map_tready`` was low.
   * - AHB access while the core is in reset
     - ERROR. Nothing is done.
   * - AHB access in progress when ``rst_n`` falls
     - OKAY if the core completed it before the reset, or ERROR. A write that ends in ERROR may or may not
       have taken effect.
   * - AHB access in progress when ``hresetn`` falls
     - No response. A write may take effect, and does if the core had already started it.
   * - Ego beat while the core is in reset
     - Not accepted, because ``ego_tready`` is low.
   * - Strobe while the core is in reset
     - Ignored. It is not an overrun.
   * - First cycle after the core reset
     - ``ego_tready`` is still low. A strobe is an overrun. An AHB access ends in ERROR.
   * - First ``hclk`` cycle after ``hresetn`` rises
     - The address phase is taken and the transfer completes normally.

=================================
Road-clutter engine specification
=================================

The engine projects a stored grid of 2,048 road-surface patches into a 128 x 32 range-Doppler power map
once per chirp. A chirp strobe arrives every 4,000 core cycles (4 us at 1.0 GHz). On each strobe we take
the ego motion, the Doppler bin factor and two reflectors, send each patch along its direct path and its
enabled bounce paths through the lanes, add each result into four accumulator banks, and stream the
finished map out while clearing it. A chirp, map output included, must end within 3,900 cycles for any
road-surface grid of 2,048 patches sorted by range, as any sensor of the emulator sees the road, with
both reflectors enabled at any offsets, at every legal ``LANES`` value (*Road-clutter engine interface*,
section Chirp length).

The engine is one flat ASAP7 block with three lanes and eight 256 x 128 SRAMs. The requirements name
about 50,000 placed cells, and three lanes came nearest to that figure. The merge buffers hold most of the
flops, so the design is about twice that size (see Area). A flat block is within what
the flow handles at this size, and it keeps the two hardest nets, the shared parameters and the stall,
out of partition budgets. The ports, registers and their timing are in *Road-clutter engine interface*,
which this note does not repeat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - top module
     - ``clutter_engine``
   * - clocks
     - ``clk`` (core, 1.0 GHz) and ``hclk`` (AHB fabric, 400 MHz, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core) and ``hresetn`` (fabric), active low
   * - modes
     - ``func`` and ``shift`` (both clocks at 200 MHz). SDC clock names equal the clock port names.
   * - port prefixes
     - ``ego_``, ``chirp_``, ``map_``, ``ahb_``, ``scan_``
   * - parameters
     - ``LANES`` (default 3, legal 3 to 5), ``ENTRIES`` (merge-buffer depth, default 28),
       ``SCAN_CHAINS`` (24, a local parameter of the top)
   * - SRAM
     - ``fakeram_256x128`` behind the wrapper ``sram_256x128``
   * - core reset
     - ``core_reset``, synchronous and active high, from ``reset_sync``


Chirp sequence
==============

The sequencer runs through the states below. Cycle 0 is the cycle in which the strobe is at the
``chirp_start`` port. The lengths are those of the RTL at its default sizes.

=======  ========================================  ==============================================
state    length                                    work
=======  ========================================  ==============================================
CLEAR    256 cycles                                Writes zero to words 0 to 255 of all four banks
                                                   after every core reset. Counts as busy.
IDLE     open                                      Waits for a strobe. Serves AHB accesses to the
                                                   accumulators.
LOAD     4 cycles (cycles 2 to 5)                  Copies the shadows into the active copy of each
                                                   lane and reads the first two table rows.
RUN      3 x ceil(2048 / ``LANES``) + 1, stalls    Deals the patches to the lanes, three paths each.
DRAIN    about 11 cycles                           Waits until the lanes and merge buffers are empty
                                                   and the last bank write has landed.
OUT      515 cycles with ``map_tready`` high       Reads and clears the map and streams it out.
=======  ========================================  ==============================================

Start
-----

The strobe is registered at the port and reaches the sequencer in cycle 1. If the sequencer is IDLE in
cycle 1 and the arm bit is set, it enters LOAD at the end of cycle 1. In any other state, CLEAR
included, the strobe is an overrun. It is dropped, the sticky overrun bit is set and the overrun counter
increments. A strobe while IDLE and not armed is ignored.

The snapshot edges are chosen so that a change made in or before cycle 0 belongs to this chirp and a
change made in cycle 1 or later belongs to the next one.

* The bin factor and both reflectors are copied into every lane at the edge that ends cycle 1, the cycle
  in which the sequencer also reads the arm bit. A register write that ``regs`` completes in cycle *c*
  changes its shadow at the edge that ends cycle *c*, so writes completed up to cycle 0 are taken and a
  write completed in cycle 1 is not.
* The ego values are copied into every lane at the edge that ends cycle 2, the first LOAD cycle. A beat
  accepted at the port in cycle *c* is registered at the end of *c* and written into the shadows at the
  end of *c* + 1, so beats accepted up to cycle 0 are taken and a beat accepted in cycle 1 is not.

The lane root gate opens on the strobe register for the first copy. LOAD lasts four cycles (2 to 5). The
fetch reads table rows 0 and 1 in its first two cycles, so the first patches are dealt in cycle 6, the
first RUN cycle.

RUN
---

The fetch deals patches in order 0 to 2047. In each lane step, lane *i* takes patch *n* + *i*, and *n*
advances by ``LANES`` every three un-stalled cycles. A patch stays in its lane for three cycles, for
path 0 (direct), path 1 (reflector 0) and path 2 (reflector 1). A path that is disabled or dropped is a
bubble. In the last lane step, lanes without a patch carry bubbles. RUN ends after the last lane step has
issued its three paths.

DRAIN and OUT
-------------

DRAIN waits until the lane stages, the bank request register and the merge buffers are empty. An entry
stays in its buffer until its write has landed, so the last bank write has landed then. OUT then reads
and clears the map (see Map output). The chirp ends in the cycle in which the beat with ``map_tlast`` is
accepted. ``map_tx`` reports it with a registered pulse in the next cycle, and the sequencer is IDLE one
cycle after that.

The chirp length is counted by a 16-bit counter that counts from cycle 0, is never held and saturates.
A chirp whose last beat is accepted in cycle *t* has the length *t* + 1. Stalls and map back-pressure
are included.

Cycle budget
------------

=====================================  ===========  ===========  ===========
phase                                  LANES = 3    LANES = 4    LANES = 5
=====================================  ===========  ===========  ===========
strobe and LOAD (cycles 0 to 5)        6            6            6
dealing without stalls                 2,049        1,536        1,230
last deal to empty buffers             10           12           10
empty buffers to last beat accepted    517          517          517
total without stalls                   2,582        2,071        1,763
stall allowance to 3,900               1,318        1,829        2,137
=====================================  ===========  ===========  ===========

The totals are the reference model's road-scene lengths, which do not stall, and the testbench measures
the same 2,582 cycles at three lanes. A dealt patch passes five lane stages and the bank request
register, so the first request reaches the merge buffers in cycle 12. The row for the last writes
depends on their frame phase. After the buffers are empty the sequencer needs two cycles to enter OUT,
and the first beat is accepted five cycles after the buffers are empty.

The banks set the stall count. Each bank completes one read-modify-write every two cycles, so four banks
give two per cycle. If no request merged, the 6,144 requests of a chirp (2,048 patches, three paths)
would need 3,072 cycles even with perfectly balanced banks, close to the 3,367 cycles of RUN and
allowance at three lanes. Range-sorted patches keep the banks far from balanced, so merging must carry
the budget.


Data formats and arithmetic
===========================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Bits
   * - patch, 64 bits
     - [6:0] range bin, [18:7] amplitude (unsigned), [30:19] ux and [42:31] uy (signed Q1.10), [54:43]
       yaw lever (signed Q6.5), [55] bounce on reflector 0, [56] bounce on reflector 1, [63:57] unused
   * - patch storage
     - Patch *p* is in table (*p* >> 1) & 3, word *p* >> 3, half *p* & 1. One address read from all four
       tables gives patches 8\ *w* to 8\ *w* + 7.
   * - ego motion
     - vx and vy signed Q8.7, yaw rate signed Q3.12, 16 bits each
   * - bin factor *k*
     - unsigned Q4.12, 16 bits
   * - reflector *m* (0 or 1)
     - range offset *dr* (signed, 8 bits), Doppler offset *dd* (signed, 6 bits), coefficient *c* (Q0.8, 8
       bits), enable bit
   * - accumulator
     - bank *r* mod 4, word address {*r*\ [6:2], *d*\ [4:2]}, bin *i* = *d*\ [1:0] at bits [32\ *i* + 31 :
       32\ *i*] of the 128-bit word, 32-bit unsigned sum saturating at 2\ :sup:`32` - 1

Lane arithmetic
---------------

Each of the three products vx ux, vy uy and yaw lever is a signed 16 x 12 product of 28 bits with 17
fraction bits (Q10.17), so they add without shifts. Their sum *S* is held in 30 bits, signed. The largest
product magnitude is 2\ :sup:`26`, so *S* needs only 29 bits and cannot overflow.

The Doppler bin is

    *d* = ((-*S* *k* + 2\ :sup:`28`) >> 29) mod 32.

Only the low 34 bits of -*S* *k* matter, so the lane forms (-*S* mod 2\ :sup:`34`) times *k* modulo
2\ :sup:`34`, adds 2\ :sup:`28` modulo 2\ :sup:`34` and takes bits [33:29]. The 2\ :sup:`28` rounds half
up, toward plus infinity, at half a bin, and taking five bits wraps the bin modulo 32, as the sensor
aliases it.

==============  ==========  ============  ========================  ======================
vx              ux          *k*           -*S* *k* / 2\ :sup:`29`   *d*
==============  ==========  ============  ========================  ======================
1280 (10 m/s)   1024 (1.0)  6144 (1.5)    -15.0                     17
128 (1 m/s)     1024 (1.0)  10240 (2.5)   -2.5                      30 (rounded up to -2)
-128 (-1 m/s)   1024 (1.0)  10240 (2.5)   +2.5                      3 (rounded up to 3)
==============  ==========  ============  ========================  ======================

In these examples vy, yaw and the lever are zero.

Paths
-----

Path 0 always exists, at range *r*, Doppler *d* and amplitude *a*. Path *m* + 1 (reflector *m*, *m* = 0
or 1) exists when the reflector's enable bit and the patch's bounce bit *m* are both set. It lands at range
*r* + *dr*\ :sub:`m`, Doppler (*d* + *dd*\ :sub:`m`) mod 32 and amplitude (*a* *c*\ :sub:`m`) >> 8,
truncated. A path whose range falls outside 0 to 127 is dropped. A path with amplitude zero issues no
request, which covers a patch with *a* = 0 and a reflector with *c* = 0.

A request carries valid, bank = *r*\ [1:0], word = {*r*\ [6:2], *d*\ [4:2]}, bin = *d*\ [1:0] and a 12-bit
amplitude.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Unit
     - Clock
     - Job
   * - ``bus_bridge``
     - ``hclk``, ``clk``
     - AHB-Lite slave. Carries each access to the core by a four-phase handshake and brings the response
       back (see Bridge).
   * - ``regs``
     - ``clk``
     - Control, status and counters, the bin factor and reflector shadows, and the AHB access port to
       the tables and accumulators. A 32-bit table or accumulator write is a read-modify-write of the
       128-bit word.
   * - ``ego_rx``
     - ``clk``
     - Stream slave into the ego shadows.
   * - ``sequencer``
     - ``clk``
     - Chirp state machine, overrun detection, chirp cycle counter, accumulator clear after reset, map
       read order.
   * - ``patch_fetch``
     - ``clk``
     - Reads the four tables, holds two words from each, deals patches to the lanes, and serves the AHB
       table port in cycles in which it does not read.
   * - ``lane`` x ``LANES``
     - ``clk``
     - Active parameter copy, velocity, Doppler bin, paths, lane request register.
   * - ``request_combine``
     - ``clk``
     - Bank request register. Adds the lane requests for one word together, one slot for each lane.
   * - ``merge`` x 4
     - ``clk``
     - Merge buffer of one bank and its term of the stall.
   * - ``bank`` x 4
     - ``clk``
     - Read-modify-write engine, clear, read and clear for the map, and the AHB accumulator port.
   * - ``map_tx``
     - ``clk``
     - Output FIFO, skid register, stream master.
   * - wrappers
     -
     - ``sram_256x128``, ``clock_gate`` (kit ICG with test enable), ``gated_register`` (register behind
       leaf gates of at most 32 flops each), ``sync_cell`` (two-flop synchronizer), ``reset_sync``
       (asynchronous assertion, synchronous release, see Resets)

Unit connections
----------------

All signals below are in the ``clk`` domain and active high. They are registered at the producer unless
the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Signals and rules
   * - bridge to ``regs``
     - ``cmd_valid`` (one-cycle pulse), ``cmd_write``, ``cmd_addr[15:2]``, ``cmd_wdata[31:0]``, stable
       from the pulse until ``rsp_done``. Back: ``rsp_done`` (pulse, any later cycle), ``rsp_error``,
       ``rsp_rdata[31:0]``. Size and alignment errors are found at the ``hclk`` end and do not reach
       ``regs``.
   * - ``regs`` to ``patch_fetch``
     - ``tbl_request`` (level, held until ``tbl_done``), ``tbl_write``, ``tbl_select[1:0]``,
       ``tbl_address[7:0]``, ``tbl_wdata[127:0]``. Back: ``tbl_done`` (pulse), ``tbl_rdata[127:0]``
       (valid with ``tbl_done``).
   * - ``regs`` to banks
     - ``acc_request`` (level until ``acc_done``), ``acc_write``, ``acc_bank[1:0]``,
       ``acc_address[7:0]``, ``acc_wdata[127:0]``. Back: ``acc_done`` (pulse), ``acc_rdata[127:0]``.
       ``regs`` raises ``acc_request`` only if it saw ``seq_idle`` when the access arrived.
   * - ``regs`` to top
     - ``access_pending``, high from one cycle before ``tbl_request`` or ``acc_request`` rises until
       the access is done. It opens the table and bank root clock gates.
   * - ``regs`` to sequencer and lanes
     - ``arm``, ``bin_factor[15:0]``, ``reflector0[24:0]``, ``reflector1[24:0]``
   * - ``ego_rx`` to lanes
     - ``ego_vx[15:0]``, ``ego_vy[15:0]``, ``ego_yaw[15:0]``
   * - sequencer and fetch to lanes
     - ``load_settings`` and ``load_ego`` (copy the settings or the ego values), ``deal_valid`` (one bit a
       lane), ``deal_first`` (path 0), ``deal_path[2:0]`` (one-hot), ``deal_patch`` (64 bits a lane), all
       decoded from registered state
   * - lanes to ``request_combine``
     - ``request_bank[3:0]`` (one-hot, zero for no request), ``request_word[7:0]``, ``request_bin[1:0]``,
       ``request_amplitude[11:0]``
   * - ``request_combine`` to merge
     - ``slot_bank[3:0]``, ``slot_word[7:0]`` and four bin sums ``slot_sum`` of ``SLOT_BITS`` (14 bits
       at three lanes) for each slot, and ``next_bank`` (the slot banks of the next cycle, not
       registered), from which each merge buffer registers its word matches a cycle ahead
   * - merge to all stalled units
     - ``full[3:0]``, one term a bank, not registered. Each unit forms the stall from them itself.
   * - merge and bank
     - To the bank: ``waiting``, ``serve_word[7:0]`` and ``write_sum`` (the four sums of the entry
       written next, not registered). Back: ``select`` and ``write_next``, decoded from the frame phase
       and ``waiting``.
   * - sequencer to ``regs``
     - ``seq_idle``, ``seq_clear``, ``seq_state[2:0]``, ``overrun_pulse``, ``chirp_length[15:0]``,
       ``chirp_count[15:0]``, ``overrun_count[15:0]``. The sticky overrun bit lives in ``regs``.
   * - banks to ``map_tx``
     - ``beat_valid``, ``beat_data[255:0]``, ``beat_last``. Back: ``beat_room`` (a read may be issued
       this cycle), ``map_done`` (pulse after the beat with ``map_tlast`` is accepted).

The top instantiates the root clock gates and gives each unit its group clock. Units instantiate their
leaf gates, so each unit with leaf gates takes ``scan_en`` and ``core_reset``.


Patch fetch and lanes
=====================

The fetch reads one row (one address in all four tables) for every eight patches. It holds two rows, so
a lane step can take patches from both when eight patches do not divide evenly into lane steps, as at
three and five lanes. It reads the next row at the edge that ends the first path of a lane step that
crosses into a new row, so the data has landed before that step begins. At three lanes a row lasts eight
cycles, so the table port is free in at least seven cycles of every eight for AHB accesses.

Read data is captured on the edge after each read, whatever the stall, because the SRAM drives its
output unknown after any edge without a read. Only the dealing to the lanes stalls.

Each lane holds an active copy of vx, vy, yaw, *k* and both reflectors (see Start). Shared parameters
therefore never fan out beyond one lane. The lane has five register stages, and the bank request
register follows them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Contents
   * - 1
     - Input register: path, valid, and the patch, which loads on path 0 only.
   * - 2
     - The three 16 x 12 products as radix-4 rows, reduced to four words by a carry-save tree. The path
       range *r* + *dr*, the amplitude (*a* or (*a* *c*\ :sub:`m`) >> 8) and the Doppler offset of the
       path.
   * - 3
     - Negated sum -*S*, 30 bits, with the negation folded into the one sum. The range drop and the
       zero-amplitude drop clear the valid bit here.
   * - 4
     - The truncated product (-*S*) *k* modulo 2\ :sup:`34` as a sum word and a carry word.
   * - 5
     - Lane request register. The Doppler offset and the half-bin rounding join the sum at bits 29 and
       28, so *d* = (-*S* *k* + 2\ :sup:`28` + *dd* 2\ :sup:`29`) [33:29], and bank, word and bin
       follow from *r* and *d*.
   * - 6
     - Bank request register (``request_combine``). Requests of different lanes to one word of one
       bank are added per bin into one slot, so the slots of a cycle hold distinct words.

Each stage sits behind leaf clock gates enabled by the inverse of the stall, so a stalled lane holds all
its stages.


Merge buffers, banks and the stall
==================================

Merge entries
-------------

Each bank has a merge buffer of ``ENTRIES`` entries, allocated and served in order as a circular buffer.
An entry holds a word address (8 bits), four partial sums and its state. A partial sum is as wide as the
most that one bin can collect while its entry merges: 20 bits at three lanes and 28 entries (see Merge
sum width).

A partial sum is kept as a 14-bit low part, a 6-bit high part and one pending carry. The stored value is
(high + carry) 2\ :sup:`14` + low. A merge adds only into the low part and keeps its carry, which the next
update adds into the high part, so the entry adder is 14 bits long. The low part is as wide as a slot sum,
which holds 3 x 4,095 at three lanes. The sums go to the bank with the pending carries added, and the
bank widens them to 32 bits for its saturating add.

Taking requests
---------------

In a cycle without stall, the buffer of bank *b* takes every slot of the bank request register whose
bank is *b*.

* A slot whose word has an entry that is waiting, or whose read address is at the SRAM in this cycle, is
  added into that entry's partial sums.
* A slot for any other word takes a new entry. This includes a word whose entry was read in the previous
  cycle or is in its write cycle.

An entry therefore closes to merges once its word has been read, and there is at most one entry per word
that can still merge.

Bank engine
-----------

A bank has one SRAM port. During RUN and DRAIN it works in four-cycle frames, R(a) R(b) W(a) W(b), on the
two oldest waiting entries. The frame counters of the four banks start at phase 0 in the first RUN cycle
and run in step. An entry is selected from registered state, so an entry allocated at edge *e* can be
selected at edge *e* + 1 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Entry a
     - Entry b
   * - *s*
     - Selected at edge *s*, read address at the SRAM. Last cycle that merges.
     -
   * - *s* + 1
     - SRAM reads at edge *s* + 1. Closed.
     - Selected, read address at the SRAM. Last cycle that merges.
   * - *s* + 2
     - Read data and the entry's sums registered at edge *s* + 2. Write data is their saturating sum per
       bin.
     - SRAM reads. Closed.
   * - *s* + 3
     - Written at edge *s* + 3, then free.
     - Read data and sums registered. Write data formed.
   * - *s* + 4
     -
     - Written at edge *s* + 4, then free.

The bank registers the sums beside the read data, so the write cycle only adds and saturates. The entry
must therefore be closed after its read cycle. A request for word a in cycle *s* + 1 or *s* + 2 takes a new
entry, allocated at edge *s* + 2 or later. For either entry of the frame this is after both selection
edges of the frame (*s* and *s* + 1), so the new entry is read in a later frame, after the write of the
closed entry. Read-after-write order thus holds without a bypass.

The read data is registered before use because it arrives about 240 ps after the edge. The 32-bit adds
of the write cycle are formed by bytes with the carries selecting, ahead of the SRAM setup.

The bank port also serves other work.

* CLEAR writes zero to words 0 to 255.
* OUT reads and clears (see Map output).
* An AHB accumulator access uses any cycle in which the port is not needed by CLEAR, OUT or the update
  engine. Only an access accepted while the sequencer was IDLE is issued (see Accumulator access).

The read data register loads only on the edge after a read, for the same reason as in the fetch.

Accumulator access
------------------

``regs`` accepts an accumulator access only if the sequencer is IDLE in the cycle in which the command
arrives. The sequencer leaves IDLE at the end of cycle 1 of a chirp, so an access that arrives in cycle 1
is still accepted. The access does not wait for any state. Its read reaches the SRAM three cycles after
the command and its write four cycles after the read, in cycles in which the bank port is free, so even
the latest accepted access has written by cycle 8. The first merge entry of a chirp reaches the SRAM in
cycle 14 at the earliest, and the update engine claims the port only from then on. A strobe in the same
cycle or later therefore cannot block an accepted access or overtake it, and the access lands before the
chirp accumulates.

Stall
-----

For each bank *b* the merge buffer counts the new words among this cycle's slots to *b*, that is the slots
without an entry to merge into. The bank is full if that count exceeds its free entries. An entry is
occupied from its allocation up to and including its write cycle. The stall is the OR of the four full
terms.

In a stall cycle no merge buffer takes anything, including a bank that has room. The lane registers, the
bank request register, the fetch's dealing, the patch and path counters, the registered word matches and
all merge-entry updates hold. The bank engines, the SRAM read capture, the closing of an entry in its read
cycle, entry release after a write and the chirp cycle counter run on. A match to an entry that closed
during the stall no longer hits, so the slot takes a new entry once the stall ends.
Because all buffers hold, the frozen slots present the same requests again in the next cycle and no
request is counted twice.

The requirement is one cycle from the registered bank requests to the enable of every lane register. To
meet it the decision starts from registers only.

* Each merge buffer registers, a cycle ahead, which entries hold the word of each slot. The match is taken
  from the lane request words that become the slot words at the same edge.
* The free count is compared with 1 to ``LANES`` ahead of time, and the comparisons are registered.
* The next free count is formed both with and without the cycle's new entries, and the stall only
  selects between the two.

Each stalled unit forms its own OR of the four full terms, and the stall drives clock gate enables rather
than data multiplexers. A stall gate covers at most 32 flops, and the stall reaches about 410 gate
enables, of which 352 are on merge entries (release 1.0; 322 and 264 with the 88-bit entries of release
1.1). A simpler rule that stalls whenever any bank has fewer than
``LANES`` free entries could be decided a cycle early, and is the fallback if the path fails with the
clock tree. It costs ``LANES`` entries of depth.

Merge sum width
---------------

Release 1.0 kept 25-bit partial sums, enough for a whole chirp on one bin. An entry merges only for a
bounded number of cycles, and the bits above that bound never changed: bits 5 to 10 of every high part,
about 2,100 flops, and the reason why one drawn mutant of the sign-off run survived (see Verification).
Release 1.1 derives the width from the parameters instead. ``clutter_pkg`` computes it with the same
formulas, so another ``LANES`` or ``ENTRIES`` gets a safe width.

Here cycle *k* is the cycle that starts at edge *k*. An entry allocated at edge *e* takes its first addend
in cycle *e* - 1, and its last in its read cycle *s*, the cycle after the edge *s* that selects it (see
Bank engine). Its span is the number of cycles from the first to the last, *s* - *e* + 2. A stall cycle
counts in the span, though it adds nothing.

**Most per cycle.** Each lane issues at most one request per cycle, for one bin of one word, with an
amplitude of at most 4,095 (``AMPLITUDE_MAX``): a direct path's amplitude is 12 bits, and a reflector
path's product is scaled back to 12 bits and is smaller. The bank request register holds one slot per
word, with equal words of a cycle already combined, so one bin of one entry takes at most ``LANES`` x
4,095 in a cycle, which is why a slot sum is ``SLOT_BITS`` = ceil(log2(``LANES`` x 4,095 + 1)) wide.

**Selections waited for.** Let *n* be the number of selections that the entry waits for, its own
included: the entries ahead of it in the ring that are not yet selected, plus one. Selection edges come
in pairs on adjacent edges, one pair per four-cycle frame, so the four edges *e* - 3 to *e* hold exactly
two of them. An entry selected at edge *y* is written at edge *y* + 3, so the entries selected at those
two edges still count as occupied in the free count that decides the allocation at edge *e*.

* Both selections of the pair were taken. The ring then holds the new entry, the *n* - 1 ahead of it and
  the two selected entries, and allocation needs a free entry (see Stall), so *n* <= ``ENTRIES`` - 2.
* One of them, at edge *x*, found no entry waiting. Every entry that waits at *e* was then allocated at
  edges *x* to *e*, at most four edges of ``LANES`` entries each, and an entry allocated at *x* is taken
  by the other selection of the pair if that comes later. So *n* <= 4 ``LANES`` - 1. This is the case of
  a buffer that ran empty and refilled within four cycles, as at the start of RUN or between two rings.

**Cycles waited.** At every selection edge after the allocation the oldest waiting entry is taken, since
the entry itself waits, so the entry is selected at the *n*-th selection edge after *e*. From the second
edge of a pair, the *n*-th selection edge falls at *e* + 2 *n* for even *n* and *e* + 2 *n* + 1 for odd
*n*; from the first edge, at *e* + 2 *n* and *e* + 2 *n* - 1. The other two phases give one or two cycles
less. The span is therefore at most 2 *n* + 3, and 2 *n* + 2 for even *n*:

* with both selections taken, 2 ``ENTRIES`` - 2 for even ``ENTRIES`` and 2 ``ENTRIES`` - 1 for odd, 54
  cycles at 28 entries, reached from either edge of a pair;
* with one idle, at most 8 ``LANES`` - 1, 23 cycles at three lanes (*n* = 11, from the first edge of a
  pair).

``merge_span`` takes the larger of the two. The second case binds only when ``ENTRIES`` <= 4 ``LANES``,
which no configuration of the chirp budget uses.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Figure
     - Value
   * - longest span (``merge_span``)
     - the larger of 2 ``ENTRIES`` - 2 (even ``ENTRIES``) or 2 ``ENTRIES`` - 1 (odd) and 8 ``LANES``
       - 1: 54 cycles at three lanes and 28 entries, and at four and five lanes as well
   * - most per bin and cycle
     - ``LANES`` x 4,095: 12,285 at three lanes
   * - largest bin sum
     - 54 x 12,285 = 663,390 at three lanes (884,520 at four, 1,105,650 at five)
   * - partial sum width (``merge_sum_bits``)
     - ceil(log2(largest bin sum + 1)): 20 bits at three and four lanes, 21 at five. The low part is
       ``SLOT_BITS`` wide (14, 14 and 15 bits) and the high part holds the rest (6 bits each).

A reflector path's amplitude is at most 4,095 x 255 / 256 = 4,079, and a bin reaches 54 full-amplitude
addends only if all three paths of each patch land on it, so the bound is not reached exactly: the hot
run reaches a span of 54 cycles and a bin sum of 661,662 (see Verification).

The bound holds from a core reset, in every state and mode of the function.

* Stalls. A stall freezes allocation, merges and the registered word matches, but not the bank
  engines, and an entry still closes in its read cycle (see Stall). Selections go on at every frame, so
  a stall only removes addends from the span.
* Map back-pressure. ``map_tready`` acts only in OUT, which the sequencer enters once every merge buffer
  is empty. The overrun of a strobe changes no state of the buffers.
* Update mode. Selections happen only in RUN and DRAIN. Lanes issue requests only in RUN and in the few
  DRAIN cycles that empty their pipelines, and DRAIN ends only with every buffer empty, so no entry waits
  outside the two states. The frame counters of all banks restart at phase 0 with RUN.
* AHB access to a bank. An access is accepted only while the sequencer is IDLE and is issued only in a
  cycle that the bank engine leaves free (see Accumulator access). Selection never waits for it, also when
  it comes during a chirp or against a strobe, and an accumulator word that it writes reaches only the
  bank's 32-bit saturating add, never an entry.
* Core reset in mid-chirp. The ring state, the open and valid bits and the frame counters return to
  reset, and every entry's sums and carries are loaded afresh when it is next allocated. The span counts
  again from the first allocation after the reset.
* Fabric reset. It returns only the bridge's ``hclk`` end to idle. The core end finishes or drops its
  access as in Resets, and the merge buffers are not touched.
* Scan mode. Shifting loads any state into the entries, their ring pointers and the free counts, and
  capture cycles run the logic from it, so the bound does not hold in scan mode, and nothing in the
  block enforces a reset after it. The chip must pulse ``rst_n`` after scan and before the next chirp
  (*Integration notes*, section Scan), and the bound holds from that reset. Scan chains are also shorter
  than in release 1.0, so the two releases agree at the ports in functional mode only.

For simulation only, each merge buffer carries two assertions, outside synthesis. An entry is open from
its allocating edge through its read cycle. One that is still open in a cycle past its span of
``merge_span`` cycles fails, and so does a bin whose exact sum, kept beside the entry from its merge
enable, passes 2\ :sup:`SUM_BITS` - 1. The buffer prints the longest span and the largest bin sum of a
written entry whenever they grow. A failed assertion ends a simulator run with an error, and a bench run
with an error fails in the sign-off command. ``make bound-checks`` runs ``test=hot`` on the RTL, which
must pass and reach the longest span, and on two planted faults in copies of the RTL, each of which
must fail with its own assertion: the sum width cut by one bit, and a bank that selects only once a
frame.

Merge-buffer sizing
-------------------

Range-sorted rings are the hard case. A ring is a set of patches at one range bin, so all of its direct
paths go to one bank, and the next ring goes to the next bank. When both reflector range offsets are
multiples of 4, all three paths of a ring land in the same bank, on up to 24 distinct words when the ring
spans all 32 Doppler bins. At three lanes a ring of 16 patches takes 16 lane cycles, and the same bank
sees a new ring every 64 cycles. Its 24 read-modify-writes take 48 cycles, so the banks carry this case
if the repeated requests to a word merge.

A buffer smaller than that working set fails steeply, and the order of the patches within a ring decides
how soon. An entry closes at its read, and a bank reads its oldest entry as soon as it can. When the
Doppler spread of a ring wraps round the 32 bins, as for a side-looking sensor, the 16 patches of a ring
visit each word of a path twice, about eight patches apart. With fewer entries than words, the older
entries are read before the second visit, each repeat takes a new entry and a further read-modify-write,
and while that bank is full the stall freezes every lane and leaves the other three banks idle. Grids
whose rings all fall in one bank (rings at every fourth range bin, both offsets multiples of 4) load a
single bank with the whole chirp, so merging alone carries the budget there. A deeper buffer keeps an
entry open longer behind the ones ahead of it, and merges more.

The reference model measures the chirp length for each depth (*Merge buffer sizing*). The cases are the
road scenes of the workload, the all-Doppler ring scenes, the side-looking sensor's grid of the workload
run (road_side) and 800 seeded road grids (road_grids), each at three to five lanes. At three lanes:

=======================  ======  ======  ======  ======  ======  ======
case                     E=20    E=22    E=24    E=26    E=28    E=32
=======================  ======  ======  ======  ======  ======  ======
road, road_offset4       2,582   2,582   2,582   2,582   2,582   2,582
all-Doppler rings        4,174   3,223   2,590   2,590   2,590   2,590
road_side                6,110   5,630   2,591   2,591   2,591   2,591
road grids, worst        7,815   5,719   3,782   3,358   3,278   3,091
=======================  ======  ======  ======  ======  ======  ======

A depth qualifies when every road case ends within 3,700 cycles, which leaves 200 cycles of margin to the
budget. The smallest such depth is 26 at three lanes and 24 at four and five. The RTL takes 28 entries at
three lanes, two above it, because the grids sample the class of road scenes and do not bound it. At 28
entries the worst grid takes 3,278 cycles at three lanes, 2,878 at four and 2,654 at five. A different
order of patches within the table, such as feeding each lane from its own ring, was not taken, because it
ties the engine to one ring length and table order, while a deeper buffer holds for any order.


Map output
==========

In OUT the banks work in pairs. Banks 0 and 1 read word *a* while banks 2 and 3 write zero to the word
they read in the previous cycle, and in the next cycle the roles swap. Beat *j* carries word *a* = *j* >>
1 of banks 0 and 1 (bank 0 in [127:0], bank 1 in [255:128]) when *j* is even, and of banks 2 and 3 when
*j* is odd. Each 128-bit word holds Doppler bins 4 (*a* & 7) to 4 (*a* & 7) + 3 of range bin 4 (*a* >> 3)
plus the bank number. A pair writes zero to its word in the cycle after the read, whatever the other pair
does.

``map_tx`` holds a FIFO of four beats, an output register and a skid register. The FIFO's head moves into
the output register when that is free or taken, and otherwise into the empty skid register, so
``map_tready`` reaches only the output register's load select and the valid flags. A read is issued only when these can hold the beats already stored, the
beats of the reads still in the two-cycle read latency and the new one, so a low ``map_tready`` loses no
beat. ``map_tvalid`` is the output register's valid ANDed with ``rst_n`` and with the inverse of
``core_reset``, so it falls with ``rst_n`` and is low while the core is in reset.


Clocks, resets and crossings
============================

Clocks
------

========  ==========  =======  =========================
clock     functional  shift    uncertainty (setup, hold)
========  ==========  =======  =========================
``clk``   1.0 GHz     200 MHz  30 ps, 8 ps
``hclk``  400 MHz     200 MHz  75 ps, 75 ps
========  ==========  =======  =========================

The two clocks are asynchronous. Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The two
``reset_sync`` flops sample ``rst_n`` like any asynchronous level, so ``core_reset`` rises two ``clk`` edges
after ``rst_n`` falls and falls two edges after it rises. The output is

    ``core_reset`` = ``held`` OR (``scan_mode`` AND NOT ``rst_n``),

with ``held`` the second flop. In functional mode ``core_reset`` therefore changes only just after a
``clk`` edge, and its tree reaches every register it resets within the cycle, as a timed path. All of
them take their reset values at the same edge. A reset that rose within a cycle would meet some
registers at one edge and others at the next, and a table command register could then hold a reset
address beside a live write enable, which the SRAM acts on at the next edge. In scan mode the pin
asserts ``core_reset`` at once, and the release still passes the two flops. The OR form is needed
because synthesis built a plain select between the pin and ``held`` with a consensus term that let
``rst_n`` past the synchronizer in functional mode.

``ego_tready`` and ``map_tvalid`` are also ANDed with ``rst_n``, so that they fall with the pin and no
transfer is taken in the two cycles before ``core_reset`` rises.

The bridge's ``hclk`` end takes ``hresetn`` directly as its synchronous reset, because AHB releases it on
an ``hclk`` edge and a transfer may start on the next one.

A reset of one domain alone returns that domain to its idle state while the other runs on.

* Core reset alone. All core registers return to their reset values, a chirp in progress is abandoned and
  the sequencer spends 256 cycles in CLEAR. ``ego_tready`` and ``map_tvalid`` are their registers ANDed
  with ``rst_n`` and the inverse of ``core_reset``, the only outputs that do not come straight from a
  register. They fall with ``rst_n``, so no transfer is taken while the logic behind them is in reset or
  about to be. A strobe while in reset is ignored. The tables keep their contents. The bridge's core end sets ``link_down``, and AHB
  accesses end in ERROR until the link handshake below has finished.
* Fabric reset alone. The ``hclk`` end returns to idle with ``req`` low. The core end completes any access
  it had already started and returns to idle without answering it. The core, the streams and the chirp
  are not affected. The first transfer after ``hresetn`` rises is taken at once and completes after the
  usual wait states.

Bridge
------

The bridge uses a four-phase level handshake between ``req`` (from the ``hclk`` end) and ``ack`` (from the
core end). The command (address, write flag and write data) is held in ``hclk`` registers that
``hresetn`` does not clear, so it is stable whenever ``req`` can be seen high. The response (read data and
error flag) is held in core registers until ``req`` falls.

1. The ``hclk`` end takes the address phase, loads the command registers and raises ``req``. It raises
   ``req`` only while its synchronized ``ack`` is low and after ``req`` has been low for at least three
   ``hclk`` cycles.
2. The core end sees its synchronized ``req`` high while idle and the link is up. It copies the command
   into core registers and passes it to ``regs``.
3. When ``regs`` answers, the core end loads the response registers and raises ``ack``, but only if its
   synchronized ``req`` has stayed high during the whole access. If ``req`` fell, the request was abandoned
   by a fabric reset and the response is discarded without ``ack``.
4. The ``hclk`` end sees its synchronized ``ack`` high, copies the response, drops ``req`` and completes the
   transfer with OKAY or ERROR.
5. The core end sees ``req`` low and drops ``ack`` in the next cycle.

Size and alignment errors and accesses while the link is down are answered at the ``hclk`` end without a
request.

Link handshake after a core reset
---------------------------------

A core reset must not make the core end execute an old command again. With a toggle handshake, a short
``rst_n`` pulse could clear the core end while the ``hclk`` end still held its last request, and the core
would then execute the held command a second time. We avoid this with a link handshake.

1. ``core_reset`` sets ``link_down`` and clears ``ack`` and the core end's state.
2. The ``hclk`` end sees ``link_down`` through a ``sync_cell``. It aborts any pending access with ERROR,
   drops ``req`` and raises ``link_clear``. It answers ERROR to all accesses while it sees ``link_down``
   high.
3. The core end, once out of reset, clears ``link_down`` only when it sees ``link_clear`` high and ``req``
   low together through its synchronizers. Until then it takes no request.
4. The ``hclk`` end sees ``link_down`` low and drops ``link_clear``. The link is up.

``rst_n`` must stay low for at least three ``clk`` cycles. The outcome does not depend on the width of
``rst_n`` from that least width up. Even a pulse too short for the ``hclk`` end to see directly leaves ``link_down`` set until the ``hclk`` end has answered it, and by then ``req`` is low and the
old command has been answered with ERROR. The link is up within 12 ``hclk`` cycles after the core leaves
reset.

Fabric reset and a stale acknowledge
------------------------------------

A fabric reset drops ``req`` while the core end may be about to raise ``ack``. If the ``hclk`` end then
raised a new ``req`` before that ``ack`` had passed through its synchronizer, it would take the stale
``ack`` as the answer to the new request and return the old response. Two rules exclude this.

* The core end raises ``ack`` only while its synchronized ``req`` is high, and drops it in the cycle after
  it sees ``req`` low. The constraints bound the ``req`` and ``ack`` crossings to 500 ps each. ``req``
  reaches the core's synchronizer within 500 ps of its fall, two flops and the ``ack`` register take at
  most three core edges (3 ns) after that, and ``ack`` reaches the ``hclk`` synchronizer within 500 ps
  more. A stale ``ack`` is therefore gone from that synchronizer's input no later than 4 ns after ``req``
  fell. In the 1.2 GHz grade three core edges take 2.5 ns, and the bounds are 750 ps each.
* ``req`` stays low for at least three ``hclk`` cycles (7.5 ns) before it rises again, after a reset
  included, and rises only while the synchronized ``ack`` is low. A stale ``ack`` must be high at an
  ``hclk`` edge to be seen. The last edge at which it can be high comes 2.5 ns after ``req`` fell (the next
  one comes at 5 ns, 1 ns after the ``ack`` is gone), so it shows at the synchronizer output from 5 ns to
  7.5 ns. That is the cycle in which the earliest new request would be decided, and the ``ack`` blocks it.
  The margin is the 1 ns before the 5 ns edge.

The sample at 2.5 ns counts only if ``hresetn`` has risen by then. When ``hresetn`` is low for two ``hclk``
edges, the ``ack`` synchronizer is cleared at 2.5 ns as well, and the first edge that samples ``ack`` is
the one at 5 ns. The bounds keep a stale ``ack`` 1 ns clear of that edge. At the two 1,000 ps bounds of
one core period each, the ``ack`` could still be high at 5 ns and answer the next read with the old
data.

Crossings
---------

The only crossings are these:

* ``req`` (``hclk`` to ``clk``) and ``link_clear`` (``hclk`` to ``clk``), each through a ``sync_cell``,
* ``ack`` (``clk`` to ``hclk``) and ``link_down`` (``clk`` to ``hclk``), each through a ``sync_cell``,
* the held command words (``hclk`` to ``clk``), qualified by the synchronized ``req``,
* the held response words (``clk`` to ``hclk``), qualified by the synchronized ``ack``,
* ``rst_n`` through ``reset_sync``, in both directions.

A held word is stable for at least two destination cycles before its qualifier is seen, so its paths are
given a maximum delay of one destination period, with that reason written next to the constraint.


Clock gating and idle power
===========================

Gating is done at two levels. In the ``clk`` domain a gated flop sits under one root gate and one leaf
gate, so the gated flops share one gate depth.

==================  ==================================================================
root gate           enabled when
==================  ==================================================================
lanes               strobe register set, LOAD, RUN or DRAIN
fetch with tables   LOAD or RUN, ``access_pending``, or a table access in progress
merge with banks    CLEAR, RUN, DRAIN or OUT, ``access_pending``, or an accumulator access
                    in progress
map output          DRAIN or OUT
ports and control   always
==================  ==================================================================

The root enables are the registered sequencer state bits, so a group receives the edges that end the
cycles of its states. The lanes also open on the strobe register to copy the bin factor and reflectors
at the end of cycle 1, and the map group opens in DRAIN so that its read credit is settled before the
first read. ``access_pending`` rises one cycle before a request reaches an SRAM, so AHB accesses while
idle find the table and bank clocks running. SRAM clock pins sit below their group's root gate.

The leaf gates are the stall gates on lane stages, the bank request register and merge-entry updates,
and data-enable gates on the shadows, register banks, merge entries and the output FIFO. Port registers
sit behind leaf gates under the always-enabled root gate, so their clock arrives at the same depth as the
bulk of the flops.

Every gate, root and leaf, is forced open while its domain's reset is asserted (enable = functional
enable OR reset), so the synchronous reset reaches all flops. The test enable of each gate is
``scan_en``.

Only the ``reset_sync`` flops, the strobe register, the sequencer state and the chirp cycle counter are
never gated off. In the routed netlist of release 1.1 these are 28 flops, and the other 14,364 of the
14,392 flops sit behind a clock gate (release 1.0: 16,572 of 16,600), against the target of at least
92%. The ECO of release 1.2 adds 16 gated flops, 14,380 of 14,408. The sequencer's registers hang on
ungated ``clk`` leaves through their own gate, with no root gate above it.

With no chirp armed and AHB quiet, only the clock tree down to the root gates and the always-enabled
leaves, the free-running flops and leakage draw power. The target is a standard-cell power in this state
of at most 15% of full load, measured on the sustained workload's idle and full-load windows. Gating high
in the tree adds latency on the same clock branches that the stall must reach, so the leaf gates on lane
stages stay close to their flops.


Scan
====

Flops are replaced by scan flops (SDFH) after the floorplan. The RTL declares the scan ports and ties
``scan_out`` low. Each chain shifts on one clock.

The chains are stitched twice, on the same 24 ports and clocks. After global placement they are stitched
gate by gate. The walk takes the flops of one clock gate together, in a serpentine by location, and
orders the gates by their centre. The tree builder then moves flops between gates that share an enable,
so after the clock tree the chains are dealt again leaf by leaf, by the net at each flop's CLK pin, before
hold repair. A link between two leaves can see more skew at FF than the SI hold margin, and each such
link takes hold buffers. On the layout of run 06 a trial of the second stitch cut the links between
leaves from 3,300 to 768 and the hold buffers from 3,625 to 2,538. The scan shift simulation reads the
chain file written after the clock tree.

* ``SCAN_CHAINS`` is 24. In run 08 (release 1.1) the 14,390 scan flops form 23 ``clk`` chains of 620 or
  621 flops and one ``hclk`` chain of 109 flops, which runs from ``scan_in[23]`` to ``scan_out[23]``. One
  load shifts in 3.1 us at 200 MHz. Release 1.0 had 16,598 scan flops in chains of 716 or 717. The ECO
  of release 1.2 adds its 16 flops to chain 4, which then holds 637 flops, so a load shifts in 3.2 us.
* The two ``reset_sync`` flops are plain scan flops, scanned like the others.
* The SDFH output is QN, so a chain inverts at every stage.
* ``scan_en`` opens all clock gates. In scan mode ``rst_n`` asserts ``core_reset`` directly (see Resets).


SRAM macro
==========

``fakeram_256x128`` is a single-port SRAM of 256 words of 128 bits without a write mask, with a typical-only
Liberty view. Its abstract is 16.72 um wide and 84 um high, with all signal pins on one long edge and
supply bars on M4 across the macro. It blocks M1 to M4. The Liberty view gives a read delay of 218 ps, about
240 ps with the 10% derate we apply to a typical-only view, and 50 ps setup and 50 ps hold on its inputs.
Figures that rest on this view are estimates.

The design needs an ordinary write that replaces the word. The kit's behavioural model instead ORs the
write data into the stored word and starts with unknown contents, so a clear would leave the word
unchanged and a read-modify-write would OR instead of add. The simulator therefore uses a model of the
macro kept with the testbench. It replaces the word on a write, returns the old word on the read port and
drives the read port unknown after an edge without a read, as the kit's model does.


Floorplan and power grid
========================

Area
----

The requirements estimate the block at about 50,000 placed cells. We keep ``LANES`` at 3, the smallest
accepted lane count, but the road grids need merge buffers of 28 entries (see Merge-buffer sizing), and
these make the design about twice that estimate. The planned size is therefore about 105,000
synthesized cells.

The flop counts below come from the synthesis of release 1.4 (three lanes, 28 entries, 20-bit partial
sums), beside those of release 1.1 (22 entries, 19-bit sums).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Unit
     - Flops 1.4
     - Flops 1.1
     - Contents
   * - merge buffers and banks (4)
     - 12,212
     - 9,444
     - 3,053 a bank, of which 28 entries of 92 bits take 2,576. The rest are the ring state, the
       registered word matches and the bank's read and sum registers.
   * - lanes (3)
     - 1,470
     - 1,470
     - 490 a lane, five stages and the active parameters
   * - ``request_combine``
     - 204
     - 204
     - three slots, each a bank, a word and four 14-bit sums
   * - ``patch_fetch``
     - 1,084
     - 1,084
     - two 128-bit words from each table (the 112 unused patch bits removed), access read word
   * - ``map_tx``
     - 1,555
     - 1,555
     - FIFO of four beats, output and skid registers, 257 bits each
   * - ``regs``, ``ego_rx``, sequencer, bridge, ``reset_sync``
     - 635
     - 635
     - shadows, counters, read-modify-write word, command and response
   * - total
     - 17,160
     - 14,392
     - 1.4: 104,652 cells and 554 clock gates; 1.1: 87,638 cells and 482 clock gates

The ECO of release 1.2 adds 16 flops to the sequencer, and the 1.2 GHz grade's synthesis of the same RTL
gives 17,176 flops and 107,359 cells.

The size follows from the flops. The netlist has about six cells for each flop, so the 17,160 flops plan
as about 105,000 cells. At that ratio the requirements' estimate allows about 8,300 flops, fewer than the
12,212 that the merge buffers alone hold (71% of the flops). A further entry in each bank adds about 390
flops, and fewer entries break the chirp budget on the road grids (see Merge-buffer sizing). The buffer
depth therefore sets the size, and the lane count is already at its floor.

==================================  ============================
figure                              cells
==================================  ============================
requirements' estimate              about 50,000 placed
planned size                        about 105,000 synthesized
synthesized, release 1.1            87,638
routed, release 1.1 (run 08)        100,980
synthesized, release 1.4            104,652
routed, release 1.4, 1.0 GHz        123,324 (ECO layout)
routed, release 1.4, 1.2 GHz        136,256
==================================  ============================

The sign-off limits plan 100,000 cells, and the size check allows 1.5 times that figure.

The eight SRAMs take 8 x 16.72 x 84 = 11,236 um\ :sup:`2`. The outline was fixed at the RTL freeze of
release 1.0. At its floorplan the standard cells took 14,300 um\ :sup:`2`, and at the starting utilization
of 54%, counted over cells and SRAMs,

    core area = (14,300 + 11,236) / 0.54 = 47,289 um\ :sup:`2`,

which rounds to whole rows and sites as a core of 276.4 x 171.2 um (634 rows of 5,118 sites, 47,309
um\ :sup:`2`, 54.0%). The die is 1.6 wide by 1 high with a 2.16 um margin around the core for the pins,
280.7 x 175.5 um (49,261 um\ :sup:`2`). Release 1.1 keeps that outline: the floorplan takes the rows and
sites as fixed figures, and its 12,755 um\ :sup:`2` of standard cells start at 50.7%. In run 07 the
utilization was 59.5% after the clock trees, hold repair and routing, and 55.9% in run 08.

Macro placement
---------------

The eight SRAMs stand upright in one row along the south edge of the core, the four tables at the west
end and the four banks at the east end. Each group is made of two facing pairs. The two SRAMs of a pair
turn their pin edges towards each other across a channel of about 20 um, and the channel opens north
into the logic, so no net has to cross an SRAM. The two pairs of a group stand back to back. The fakeram
pins lie on the west edge in R0, so the west SRAM of each pair is mirrored (MY).

=========  ===========  =========  ============================================
SRAM       orientation  x (um)     to the next SRAM east
=========  ===========  =========  ============================================
table 0    MY           2.160      21.08 um channel
table 1    R0           39.960     0.074 um, back to back
table 2    MY           56.754     20.49 um channel
table 3    R0           93.960     58.9 um of logic between the groups
bank 0     MY           169.560    20.49 um channel
bank 1     R0           206.766    0.074 um, back to back
bank 2     MY           223.560    21.08 um channel
bank 3     R0           261.360
=========  ===========  =========  ============================================

Every SRAM stands on the bottom of the core (y = 2.16 um) and is 84 um high. Between the groups the
logic reaches down to the south edge, and above the SRAM row it takes the whole core width of 276.4 um
over about 86 um. Two SRAMs back to back stand one site further apart than their width rounds to,
because their M4 blockages break the spacing rule when they come closer.

The M1 and M2 rails are only 18 nm wide, so a row that ends beside an SRAM must end close to an M5
strap. Six SRAMs therefore stand on the 5.4 um lattice of the M5 straps (x = core left + 5.4 *k*), and a
strap stands 2.44 um beyond each of their edges that face rows. Table 2 and bank 1 follow their back
neighbour off the lattice, and their strap stands 1.85 um beyond the edge. A first trial with the SRAMs
off the lattice read a 1.0% drop at a rail stub of 4.6 um between the last strap and an SRAM, against
0.39% on the lattice.

Runs 04 and 05 also stood the SRAMs in facing pairs along the south edge, with 14 um channels and the
two pairs of a group abutting. The run record Columns of SRAMs traced their overflow to nets that crossed
table 3 on M6. The present layout differs from them in three ways:

* channels of about 20 um,
* scan chains dealt again by clock leaf after the tree (see Scan),
* the stream ports on the side edges.

A trial of this layout overflowed on 68 gcell edges at global routing, against 121 for run 06. The
routed figures are in the run record Facing pairs on the south edge.

The channels and the middle are open to standard cells, and no unit is fenced. Fences that held the bank
registers in the bank channels made timing worse at the first placement (see the run record First
placement), so they were not kept.

Pins
----

Every interface keeps the edge that the requirements give it. The pin script gives each interface a
region of its edge, and the pin placer puts each pin near the logic it serves within that region, at
least two tracks (0.096 um) from the next.

=====  ==========================================================  ====  =====  ================  ======================
edge   ports                                                       pins  layer  region (um)       placed in run 08 (um)
=====  ==========================================================  ====  =====  ================  ======================
north  ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite (97)    101   M5     x 10 to 270.7     x 10.1 to 270.6
west   ego-motion stream, ``chirp_start``                          67    M4     y 88.3 to 165.5   y 88.3 to 165.4
east   map stream                                                  259   M4     y 88.3 to 165.5   y 88.3 to 113.1
south  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``       50    M5     x 112.8 to 167.4  x 112.9 to 167.3
=====  ==========================================================  ====  =====  ================  ======================

The side pins stand above the SRAM row, and the scan pins use the south edge between the two groups, at
least 2.16 um clear of them. No port therefore opens onto a macro. The east edge is the densest: its
259 pins fill 24.8 um at the two-track spacing, with 77 um of region left. Most AHB pins lie between x 145
and 167 um, and the unread inputs at the ends of the region. The clock ports sit within a 10 um span in
the middle of the north edge, so the trees start equally far from the two groups.

Power grid
----------

Signals route on M2 to M7. M8 and M9 belong to the chip grid.

=================  ==========  ==========================================================
layer              pitch       use
=================  ==========  ==========================================================
M1, M2             0.27 um     rails along the cell rows, 18 nm wide
M5                 5.4 um      straps on the SRAM lattice, offset 2.96 um from the core's
                               left edge
M5 over each SRAM  2.7 um      straps that cross every M4 supply bar and join M6
M6                 10.8 um     straps
M7                 10.8 um     straps that form the block's supply pins
=================  ==========  ==========================================================

The requirements allow a static IR drop of 3% of the supply on each rail. In a hierarchy they share that
limit out between the levels, because the drops of the levels add. We split it as follows.

===========================  ==================================  =====  ==========
level                        path                                share  at 0.7 V
===========================  ==================================  =====  ==========
chip grid on M8 and M9       bumps to the block's M7 pins        2.0%   14 mV
block                        M7 pins to the cells                1.0%   7 mV
===========================  ==================================  =====  ==========

The chip grid carries the current of all four engines and their SRAMs over longer distances, on the two
top layers only, from bumps about 50 um apart. By our estimate its drop at a bump pitch of that order lies
between 1.3% and 2.7%, depending on how the bumps land on its straps, so it takes the larger share. That
budget is owned by the chip team.

The block needs much less. Run 06 dropped at most 0.31% with M5 and M6 both at 5.4 um (sign-off, run record
Columns of SRAMs). A trial of the present floorplan read 0.39% with M6 at 5.4 um and 0.55% with M6 at
10.8 um. The trial figures come from the flow's own grid analysis with the instance power of the sign-off
run and are estimates, and the sign-off command measures the final figure. M6 therefore runs at 10.8 um,
and half of the tracks that its straps took at 5.4 um go to signals.

The power analysis counts 3 mW for each SRAM at full rate (24 mW for the eight), and the standard-cell
share comes from the sustained workload. The sign-off configuration holds the block to its 1.0% share
with a goal on ``ir_drop_pct``, while the 3% of the sign-off limits remains the bar that fails the run.


Timing budgets
==============

* Stall. The period of 1,000 ps, less 30 ps of uncertainty and the 5% derate, less the clock gate's
  enable setup and the delay from the leaf gate to its flops, must hold the registered word matches and
  open bits, the new-word count of each bank against its registered free thresholds, the OR of four banks
  and the fan-out to about 410 gate enables.
* Merge entries. A merge adds 14 bits, with the upper half formed for both carries of the lower half.
* Lane arithmetic. The products leave stage 2 as four carry-save words, which stage 3 adds with the
  negation folded in. The bin-scaling product leaves stage 4 as a sum and a carry word, of which stage 5
  needs only the carry into bit 28 and the top six bits.
* SRAM. Read data arrives about 240 ps after the edge and is registered first, beside the entry's sums.
  The write cycle holds only the saturating 32-bit adds, formed by bytes, and the write data must arrive
  50 ps before the edge. The 50 ps hold on the SRAM inputs needs hold buffers at FF.
* Ports. Port registers must lie within the port skew limit of the mean clock arrival (5% of the period
  or 30 ps), so they sit at the same gate depth as the bulk of the flops. ``map_tready`` arrives 400 ps
  after the edge and has 600 ps less setup to reach the output register's load select. ``ego_tready`` and
  ``map_tvalid`` include one AND gate with ``core_reset`` after their port registers.

The routed setup, hold and port-register figures of the present floorplan are in the run record Facing
pairs on the south edge.


Verification
============

The reference model (*Models*) gives the expected map of each case, the cycle-level chirp length and the
merge-buffer sizing (*Merge buffer sizing*). Its cycle model follows the RTL's latencies, and its road
chirp equals the testbench's. The merge and bank pipeline is model-checked in Murphi at two lanes, two
banks, two words a bank and two entries a buffer, so that one bank can stall while the other could take
a request. The model, its broken variants and their results are in *Models*, section Murphi model.

The self-checking testbench is written from this note and *Road-clutter engine interface*, independently
of the RTL. Every run compares each map bin by bin with the testbench's own model, CHIRP_LENGTH and the
counters with its own counts, and every AHB transfer with the protocol. The runs are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Contents
   * - ``test=workload``
     - The road scene with its full-load and idle windows, the road scene at reflector range offsets +4
       and +8, the road rings seen by a sensor moving sideways, so that every ring spans all 32 Doppler
       bins, and, with a table of its own, the side-looking sensor's road grid (road_side, offsets +4
       and +8), whose Doppler spread brings each word of a ring back half a ring later. It prints
       ``FIGURE road_chirp_cycles``, ``r10_chirp_cycles``, ``s2_chirp_cycles``, ``side_chirp_cycles``
       and ``chirp_cycles``, the longest of the four.
   * - ``test=random +seed=1``
     - Random scenes with range, Doppler and amplitude corners, random map back-pressure, parameter
       writes and ego beats near the strobe, table writes during chirps.
   * - ``test=stress``
     - Merge and stall patterns (one word for every request, new words of one bank beside merges into
       another, a hot word among random words, random words of two banks) and accumulators preloaded
       close to saturation.
   * - ``test=hot``
     - Full-amplitude patches of one word of bank 1 whose bounce paths land on the same word, dealt after
       enough new words of that bank to fill its merge buffer, so that the hot entry stays open as long
       as any entry can. The hot word then takes entry after entry over stale copies of itself. Three
       more chirps move the bounce paths to the other banks and bins. Ahead of this, a lead round of the
       first chirp after the core reset places twelve full-amplitude patches on bin 0 of merge entry 16
       of bank 1, so that entry's high part counts through 4 to 7.
   * - ``test=backpressure``
     - ``map_tready`` random, toggling and low across a strobe, overruns in LOAD, RUN and OUT and at the
       last beat, the sticky overrun bit, the arm bit cleared during a chirp.
   * - ``test=bus``
     - Reset values, reserved bits, size, alignment and address errors, pipelined transfers, table and
       accumulator access while idle, accumulator access during a chirp and against a strobe.
   * - ``test=resets``
     - Core resets in mid-chirp with accesses and strobes during the reset, in the first cycles after it
       and during CLEAR, 2 ns core reset pulses around an arm write, fabric resets in mid-transfer each
       followed at once by a write and a read.
   * - ``test=length_max``
     - From release 1.2, added by ``eco/tb.patch``. CHIRP_LENGTH_MAX after chirps of 2,578, 3,777 and
       3,139 cycles (map back-pressure, reflectors on and off), clear and re-arm, clearing writes swept
       across eight chirp ends and each outcome checked against the interface's rule at the ports, two
       fabric resets and a clear cut by one during a chirp held past 0xFFFF cycles, a core reset in
       mid-chirp with the first accesses after it, and ERROR at 0x802C. The same patch moves
       ``test=bus``'s unmapped register address from 0x8028 to 0x803C.

``tb/reset_race_tb.sv`` (``make reset-race``) is a testbench of its own, because it reaches into the
design. It cuts eight table writes with ``rst_n`` falling 20 to 280 ps before the edge that loads the
write into the table command registers, and compares all 1,024 table words after each core reset. A core
reset that rises within a cycle is modelled as reaching the table address register one edge before every
other register, the order that harms the tables. The run must see no such edge and no changed word, and
the planted fault that gives ``reset_sync`` its asynchronous set again must fail it.

Which core cycle takes a clearing write cannot be seen at the ports, so ``test=length_max`` built with
``LENGTH_MAX_PROBE`` reads it from the register unit and checks the outcome of the exact collision
with a chirp end (``make eco-probe``, which must see at least one). The sign-off command runs the bench
on netlists too and refuses a reference into the design, so its bench runs use the build without the
probe, and a design in which the clear wins in that cycle passes them.

In the sign-off bench run on the RTL of commit ``0d1aa9b`` all six runs pass. The road chirp takes 2,582
cycles (``bench_road_chirp_cycles``), the same at offsets +4 and +8, and the all-Doppler rings take
2,587 (``bench_s2_chirp_cycles``). The stress chirps of that run with ``map_tready`` held high take 2,898
to 5,887 cycles against about 2,580 without stalls, so the stall is exercised. On the same RTL
``test=hot`` passes as well, and it is the only run that catches a lost carry in one merge entry of bank 1.

An entry merges from the cycle that allocates it to its read cycle, at most 42 cycles (see Merge sum
width), and the hot run is built to reach that span. In release 1.0 one bin of an entry therefore
collected at most 42 x 12,285 = 515,970, below 2\ :sup:`19`, and bits 5 to 10 of its 11-bit high part
stayed zero. A drawn mutant that held one of these bits at zero survived the sign-off run of release 1.0,
since no run can reach it, and about 2,100 flops held bits that never changed. Release 1.1 removes them
(see Merge sum width). With the simulation-only assertions of the merge buffers in place, all bench runs
pass on the RTL of release 1.4 (28 entries), and ``test=hot`` reaches a span of 54 cycles and a bin sum of
661,662 of the 1,048,575 that 20 bits hold (``make bound-checks``).

On the routed layout of run 08 (release 1.1), as on run 07 before it, the release run of the sign-off
command ran every bench run on the synthesized and the routed netlist from three random starts and
from all ones, and all passed. Its power check and clock check judge the workload's power, clock-pin
slew and port-register arrival. The project's own scripts add the rest (run record Narrow merge sums):

* the scan shift simulation of the routed netlist, which shifts its own pattern through all 24 chains
  and compares every bit at ``scan_out``;
* the four-state reset simulation, in which the six control outputs are known from the second cycle
  after both resets;
* the idle-to-full ratio of standard-cell power at TT, 8.5% (release 1.0: 7.7%), from simulated
  activity of the routed netlist in the workload's two windows, and 99.8% of flops behind clock gates
  (14,364 of 14,392);
* the SLVT share (none), the insertion delay and spread of each clock, and the utilization.


Longest-chirp register (release 1.2)
====================================

CHIRP_LENGTH holds only the last chirp, so software that reads it between test cases cannot tell
whether any chirp of the case ran past the 3,900-cycle budget. From release 1.2 the register
CHIRP_LENGTH_MAX at 0x8028 holds the longest chirp completed since the core left reset or since it was
last written (*Road-clutter engine interface*, section Register map). Releases 1.0 and 1.1 have no such
register.

* The sequencer holds the 16 bits in ``u_chirp_length_max``, a ``gated_register`` beside the chirp
  statistics, so the register changes at the same edge as CHIRP_LENGTH and CHIRP_COUNT. It loads the
  chirp's cycle count when a chirp ends and the count is greater, or when a chirp ends in the cycle of
  a clearing write. A clearing write alone loads zero.
* The register unit decodes the write (``length_max_clear``) in its register cycle, maps word index 10
  and adds the value to its read select. The read crosses to ``hclk`` in the response words of the
  bridge, as every register does, so a read returns one value.
* The core reset clears the register with the rest of the core. The fabric reset does not reach it.

The change is made as a functional ECO on the routed layout of release 1.1, which stays frozen. The RTL
and testbench changes are patches in ``eco/`` that make applies to a copy of ``rtl/`` and ``tb/``.

* Cone. The patched RTL is synthesized with the script of the base. Registers whose next-state logic
  changed are the 16 new flops, ``u_regs.fault`` (the wider map of word indices) and the read data
  flops ``u_regs.rsp_rdata[15:0]``. The fan-in cone of each, up to register outputs and ports, is copied
  from the new netlist into the routed database under new names, and the gates of the old cones that no
  longer drive anything are removed.
* Clock gate. The new register's gate hangs on the leaf of the ungated ``clk`` tree nearest to its flops,
  as the other sequencer gates do (``clknet_leaf_5_clk``, beside the gate of ``u_chirp_statistics``). That
  leaf net is rerouted, and no other clock net changes.
* Scan. The new flops are scan flops, stitched in one run into a chain in front of the nearest flop
  whose gate hangs on the same leaf (a flop of ``u_chirp_statistics``), so no chain changes its clock
  and an even count of inverting links keeps each chain's polarity. The chain file is rewritten.
* Boundary. A copied cone reads each base register, macro output and port through a buffer of its own
  placed at the driver, so base nets keep their load. Logic that the new netlist shares with the base
  but that is not a register, such as the combination of ``rst_n`` and ``scan_mode`` into the core
  reset, is copied as well, and the copy is proved equal by the equivalence checks.
* Placement. Every cell of the base is locked. The new cells, and hold and repair buffers, are placed in
  free sites by the detailed placer, near their pins.
* Routing. Only nets whose pins changed are rerouted, by incremental global and detailed routing.
* Timing. Setup and hold are repaired on the extracted layout with the routed hold target of the base,
  10 ps at FF, at every end, SRAM pins included.
* Sign-off. Its own configuration starts ``[frozen]`` from the routed DEF of release 1.1 and keeps pins,
  pin order, outline, placement and the clock tree, with every removed cell and every added flop and
  gate listed with its reason.


Speed grade at 1.2 GHz (release 1.3)
====================================

The emulator's next synthesizer samples at 300 MS/s, so a second grade of the engine runs its core clock
at four times that rate, 1.2 GHz, a period of 0.833 ns. The grade has the function of release 1.2,
CHIRP_LENGTH_MAX included, and the same ports, pin shapes, pin order and outline, so either grade takes
the same place on the chip. Its limits are the 1.0 GHz grade's except for the core clock's functional
period and the SRAM power at full rate.

What changes
------------

==========================================  ========================  ========================
item                                        1.0 GHz grade             1.2 GHz grade
==========================================  ========================  ========================
``clk`` in ``func``                         1.000 ns                  0.833 ns
``rst_n`` and other crossing bounds         1,000 ps                  833 ps
``req`` and ``ack`` crossing bounds         500 ps                    750 ps
core scan ports in ``func`` (40%)           400 ps                    333.2 ps
SRAM power at full rate                     3.0 mW                    3.6 mW
block's share of the 3% IR drop             1.0%                      0.6% (see Power and IR drop)
the rig's 4 us chirp                        4,000 cycles              4,800 cycles
constraints                                 ``constraints/``          ``constraints/1g2/``
build                                       release 1.1 base, then    from the patched RTL, in
                                            the ECO of release 1.2    ``build/1g2``
sign-off configuration                      ``clutter_engine_eco1``   ``clutter_engine_1g2``
==========================================  ========================  ========================

Everything else stays: the RTL of release 1.2 (``rtl/`` with the patches in ``eco/``), the testbench and
its cases, the corners, the 5% derate, the 30 ps and 8 ps uncertainties, ``hclk`` at 400 MHz with 75 ps,
scan shift at 200 MHz on both clocks, the port delays in ns (the logic outside does not get faster with
our clock), M1 to M7, the 3% IR-drop limit, at most 25% SLVT cells, the idle ratio of 15% with 92% of
flops gated, the one-cycle stall and the 3,900-cycle chirp budget. The die, core rows, pin placement,
power grid and the SRAM positions of the 1.0 GHz floorplan are used as they are.

The crossing and reset bounds keep their reasons at 833 ps. A command word is bounded to one core period
from the ``hclk`` edge that raises request, and the core captures it two or more core edges after its
synchronizer first sees request high, so every bit has settled at least one core period before the
capture, whatever the period. The same holds for the response words in ``hclk``, whose period is longer
still. The bounds are therefore the grade's period, not the 1.0 GHz grade's.

Budget
------

The budget comes from the routed layout of release 1.2 (the ECO layout) with its own extraction, timed with
the grade's constraints at SS for setup and at FF for hold (``scripts/grade_budget.tcl``, which groups
every endpoint's worst path by its start and end). The 1.0 GHz column is the same layout with the 1.0 GHz
constraints. Every class inside ``clk`` loses 167 ps. Ports lose the same, since their external delays
stay in ns, and the core scan ports 100 ps.

===================================================  ============  ============  =========
path class (setup at SS)                             1.0 GHz (ps)  0.833 ns      endpoints
===================================================  ============  ============  =========
bank write-sum register into its SRAM's write data   +96.3         -70.7         512
lane stage 1 to stage 2                              +102.8        -64.2         332
lane request register to the combined slots          +106.3        -60.7         116
combined slots to the merge entries                  +107.1        -59.9         842
register unit read data (the ECO's cones)            +110.8        -56.2         129
merge buffer to merge buffer                         +112.1        -54.9         15,698
lane stage 2 to stage 3                              +127.3        -39.7         79
stall into merge-entry gate enables                  +128.5        -38.5         276
``map_tready`` into the output register              +129.1        -37.9         260
lane stage 4 to the request register                 +132.5        -34.5         561
merge buffer to the fetch's table address            +136.0        -31.0         25
stall into lane gate enables                         +139.7        -27.3         42
lane stage 3 to stage 4                              +139.9        -27.1         83
lane request register to the merge match             +157.9        -9.1          268
stall into the combined slots' gate enables          +159.4        -7.6          7
core reset fan-out                                   +170.7        +3.7          1,469
output ports (``ego_tready``, ``map_*``)             +195.5        +28.5         259
input ports (``chirp_start``, ``ego_*``)             +252.9        +85.9         50
SRAM read data into the bank and fetch registers     +429 or more  +262 or more  1,024
crossings (bounded to one core period)               +639.2        +472.2        87
===================================================  ============  ============  =========

The stall's decision reaches the lane, slot and merge-entry gate enables, and also, as a select, the
fetch's table address and read word (-31.0 ps) and the merge buffers' own valid bits, free counts and
open bits, whose paths lie in the merge-to-merge class (-54.9 ps) beside the entry adds. The table does
not split that class by the stall, so the stall's shortfall is taken as -54.9 ps. Hold at FF is +11.1 ps at
worst on this layout at either period. Hold does not depend on the period, but its repair does cost
setup: the bank write data carries the hold buffers of the SRAM's 50 ps input hold (see Levers).

Per SRAM, the clock lever's room is the read-data slack and the input hold. The last column is the delay
at SS of the hold buffers on the worst write-data path, which the SRAM's 50 ps input hold at FF put
there:

=========  ===========  ===========  ===========  ===========  ==================
SRAM       write data   address and  read data    input hold   hold buffers on
           (ps)         controls     (ps)         at FF (ps)   the write data
=========  ===========  ===========  ===========  ===========  ==================
bank 0     -66.8        +102.9       +274.7       +24.2        2, 58.0 ps
bank 1     -69.7        +102.9       +309.9       +20.2        4, 106.7 ps
bank 2     -63.7        +68.4        +262.2       +20.4        3, 89.3 ps
bank 3     -70.7        +40.7        +301.4       +20.4        4, 120.9 ps
table 0    +302.5       +451.0       +326.3       +21.3        5, 113.3 ps
table 1    +303.9       +455.7       +335.0       +20.9        5, 113.3 ps
table 2    +311.7       +427.8       +384.0       +15.2        5, 113.3 ps
table 3    +316.5       +438.3       +388.7       +17.8        5, 113.3 ps
=========  ===========  ===========  ===========  ===========  ==================

Hold repair therefore takes more from the bank write data than any other lever can give back. It put its
buffers on the shared tail of the write-data cone, next to the pin, where they delay the long bits as
much as the short ones.

The 1.0 GHz layout was repaired only to a setup margin of 50 ps at placement, so its slack says little
about what the same RTL can reach when it is synthesized and repaired for 0.833 ns. The table is the
shortfall that the levers below must cover, and the classes that they are judged by.

Levers
------

We use the levers in this order, and each one only where the one before leaves a class short.

1. Synthesis at the grade's period. Synthesis reads the grade's constraints and maps the lane arithmetic,
   the merge adds and the saturating write sums for 0.833 ns. Cost: more cells and area than at 1.0 ns.
2. Timing repair in LVT at placement, after the tree and on global routes, by sizing, buffering and
   restructuring. Cost: area and switching power, and more cells on the congested south edge.
3. SLVT by threshold swap alone, freed only when LVT repair leaves paths under the margin, so it lands on
   the critical cones. Cost: leakage, which counts most in the idle figure, and the 25% limit.
4. Clock delay at a bank SRAM. A delay of X gives its write data and address X, and takes X from its read
   data and its input hold at FF. The read data has 262 ps or more, but the input hold has only 20 to
   24 ps, and the flow's 10 ps routed hold target leaves 10 to 14 ps. Beyond that, hold buffers would sit
   on the same write-data pins and give the delay back at SS. The lever is worth at most about 10 ps, so
   it is kept in reserve for a last few picoseconds on bank write data.
5. Placing the bank logic in regions lost 76 ps on release 1.1 (design review, finding F2). No new reason
   has come up, so it is not used. The SRAMs stay where the 1.0 GHz floorplan puts them, because no class
   above runs to or from a macro except the bank write data, whose registers already sit in the channel
   beside their SRAM.
6. Hold delay off the long bits. The hold buffers on the bank write data cost 58 to 121 ps at SS on the
   1.0 GHz layout. Repair that is run with the grade's setup target in view, and a candidate that
   shortens the write cycle, must put that delay on the short branches of the cone, ahead of the
   shared tail.

An RTL change is the last lever. It needs a report that shows a path the other levers cannot close, must
keep the function, the four-cycle read-modify-write frame, the cycle counts and the one-cycle stall, and
must pass the locked testbench unchanged. The candidate for each short class is:

* Bank write data. Form, at the read-data register, the upper bits' increment and an all-ones flag of each
  32-bit bin from the SRAM output, whose path has 262 ps to spare. The write cycle then holds only the add
  of the partial sum's width, a carry select of the upper bits and the saturation.
* Lane stage 1 to stage 2. Register the recoded multiplier digits of ``ux`` and ``uy`` in stage 1, so stage
  2 holds only the partial-product tree. The stage count does not change.
* Lane request to combined slots, and slots to merge entries. Register the pairwise word-equality bits of
  the lanes' requests with the request register, from the stage-4 word addresses, so the combine holds
  only the adds.
* Merge buffer to merge buffer. Split each entry's bin add at the carry select that the high part already
  uses, with the carry of the low half registered with the match.
* Stall. Duplicate the four banks' full terms for each group of gates and for the merge buffers' own
  state, so each OR sits next to its loads, and form the fetch's next table address and read word for
  both outcomes of the stall, which then only selects, as the free counts already are. The fallback rule
  (stall while any bank has fewer than ``LANES`` free entries) changes the cycle counts and is not a
  candidate for this grade.
* Lane stages 2 to 3, 3 to 4 and 4 to the request register. Move the boundary between the stages by a
  few gates where the next stage has room (stage 3 to 4 has 12 ps more than 2 to 3 on this layout), which
  keeps the stage count.
* Lane request to the merge match. Register each slot's word match one stage earlier from the stage-4
  word address, as is done for the combine.
* ``map_tready``. Its budget is fixed by the port delay in ns, and it must act on the output register in
  the cycle of the transfer, or a beat is sent twice or lost. No RTL change is therefore a candidate. The
  lever is a balanced buffer tree from the port to the 257 output-register selects, with the output
  register kept beside the east pins.
* Register unit read data. These are the ECO's cones, placed beside a frozen layout. A fresh build places
  them with the rest of the register unit, so no RTL change is foreseen.

Threshold voltage
-----------------

Synthesis maps to LVT alone, and SLVT cells enter only by threshold swap on paths that LVT repair leaves
under the margin, as in the 1.0 GHz flow. The 1.0 GHz layouts have no SLVT cell. We plan for the grade to
need few, and the limit of 25% of cells is a bound, not a target. An SLVT cell leaks several times its
LVT twin at TT, and idle power is mostly the clock tree and leakage, so the idle ratio is the figure that
SLVT would move first.

The bench strobes every 4,000 cycles, 3.33 us at 1.2 GHz, while the rig's chirp of 4 us is 4,800 cycles.
The idle ratio is therefore judged twice: at the bench's spacing, as for the 1.0 GHz grade, and at the
rig's, with full load taken as the full-load window's energy plus the rest of the 4 us chirp at the idle
window's power, over 4 us. With release 1.2's figures (9.425 mW and 0.810 mW) the rig's ratio is 10.1%,
against 8.6% at the bench's spacing. The figures of the routed grade are in its run record, and both
ratios must stay within 15%.

Power and IR drop
-----------------

Each SRAM draws 3.6 mW at full rate at 1.2 GHz, the 3 mW of the 1.0 GHz grade scaled with the access rate,
so the eight draw 28.8 mW. The standard cells' switching power rises with the clock too, by about a fifth,
and the grade has more cells. With the 1.0 GHz standard-cell figure of 9.5 mW scaled by 1.2, an engine
draws about 40 mW at full load, against 33.5 mW at 1.0 GHz, counting each SRAM once.

The chip grid carries four engines. Its drop scales with their current, so our estimate for it of 1.3% to
2.7% at 1.0 GHz becomes about 1.6% to 3.2%. At the top of that range the chip grid alone passes 3%, so the
1.2 GHz grade can be used only with the bump landing of the lower estimate (source points on the straps
under each pad), which the integration notes state. The block's own drop was 0.30% at 1.0 GHz in the
sign-off run of release 1.2, and scales to about 0.36% at the grade's power. We give the block 0.6% of the
3%, which leaves the chip grid 2.4%, and the grade's sign-off configuration holds the block to 0.6% with a
goal on ``ir_drop_pct``. The 3% of the limits remains the bar that fails the run.

===========================  ==================================  =====  ==========
level (1.2 GHz grade)        path                                share  at 0.7 V
===========================  ==================================  =====  ==========
chip grid on M8 and M9       bumps to the block's M7 pins        2.4%   16.8 mV
block                        M7 pins to the cells                0.6%   4.2 mV
===========================  ==================================  =====  ==========

Hand-off
--------

The grade hands off the same views as the 1.0 GHz grade: GDS, LEF, Liberty at SS, TT and FF written one
corner per session from constraints without a driving cell, the routed netlist and its chain file, SPEF
and SDC by mode and corner. Its LEF pins must equal the 1.0 GHz grade's, shape for shape, and the
project's check compares them.


Open points
===========

* Road grids. The depth rests on a seeded sample of 800 road grids in the reference model (worst 3,278
  cycles at 28 entries and three lanes), not on a bound over every grid. The testbench runs the road
  scenes, one all-Doppler ring scene and the side-looking sensor's grid.

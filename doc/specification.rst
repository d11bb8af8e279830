=================================
Road-clutter engine specification
=================================

The engine projects a stored grid of 2,048 road-surface patches into a 128 x 32 range-Doppler power map
once per chirp. A chirp strobe arrives every 4,000 core cycles (4 us at 1.0 GHz). On each strobe we take
the ego motion, the Doppler bin factor and two reflectors, send each patch along its direct path and its
enabled bounce paths through the lanes, add each result into four accumulator banks, and stream the
finished map out while clearing it. A chirp, map output included, must end within 3,900 cycles.

The engine is one flat ASAP7 block of about 50,000 placed cells and eight 256 x 128 SRAMs. A flat block is
within what the flow handles at this size, and it keeps the two hardest nets, the shared parameters and
the stall, out of partition budgets. The ports, registers and their timing are in *Road-clutter engine
interface*, which this note does not repeat.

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
     - ``LANES`` (default 4, legal 3 to 5), ``ENTRIES`` (merge-buffer depth, default 16),
       ``SCAN_CHAINS`` (24, a local parameter of the top)
   * - SRAM
     - ``fakeram_256x128`` behind the wrapper ``sram_256x128``
   * - core reset
     - ``core_reset``, synchronous and active high, from ``reset_sync``


Chirp sequence
==============

The sequencer runs through the states below. Cycle 0 is the cycle in which the strobe is at the
``chirp_start`` port.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - State
     - Work
     - Length
   * - CLEAR
     - Writes zero to words 0 to 255 of all four banks after every core reset. Counts as busy.
     - 256 cycles
   * - IDLE
     - Waits for a strobe. Serves AHB accesses to the accumulators.
     - open
   * - LOAD
     - Copies the shadow snapshots into the active copy of each lane.
     - fixed, 4 to 8 cycles
   * - RUN
     - Deals the patches to the lanes, three paths each.
     - 3 x ceil(2048 / ``LANES``) plus stalls
   * - DRAIN
     - Waits until the lanes and merge buffers are empty and the last bank write has landed.
     - about 15 cycles
   * - OUT
     - Reads and clears the map and streams it out.
     - 512 beats plus about 5 cycles

Start
-----

The strobe is registered at the port and reaches the sequencer in cycle 1. If the sequencer is IDLE in
cycle 1 and the arm bit is set, it enters LOAD at the end of cycle 1. In any other state, CLEAR
included, the strobe is an overrun. It is dropped, the sticky overrun bit is set and the overrun counter
increments. A strobe while IDLE and not armed is ignored.

The snapshot edges are chosen so that a change made in or before cycle 0 belongs to this chirp and a
change made in cycle 1 or later belongs to the next one.

* The register shadows (bin factor, both reflectors) are taken at the end of cycle 1, the cycle in which
  the sequencer also reads the arm bit. A write that the register unit completes in cycle *c* is visible
  from cycle *c* + 1, so writes up to cycle 0 are taken.
* The ego shadows are taken at the end of cycle 2. A beat accepted at the port in cycle *c* is
  registered at the end of *c* and written into the shadows at the end of *c* + 1, so beats up to cycle 0
  are taken.

The snapshot registers then pass through one broadcast register stage into the active copy in each lane.
LOAD has a fixed length between 4 and 8 cycles, which the RTL sets. The fetch reads the first table row
during LOAD, so the first patches are dealt in the first RUN cycle.

RUN
---

The fetch deals patches in order 0 to 2047. In each lane step, lane *i* takes patch *n* + *i*, and *n*
advances by ``LANES`` every three un-stalled cycles. A patch stays in its lane for three cycles, for
path 0 (direct), path 1 (reflector 0) and path 2 (reflector 1). A path that is disabled or dropped is a
bubble. In the last lane step, lanes without a patch carry bubbles. RUN ends after the last lane step has
issued its three paths.

DRAIN and OUT
-------------

DRAIN waits until the lane stages and the merge buffers are empty and the last bank write has
landed. OUT then reads and clears the map (see Map output). The chirp ends in the cycle in which the beat
with ``map_tlast`` is accepted. ``map_tx`` reports it with a registered pulse in the next cycle, and the
sequencer is IDLE one cycle after that.

The chirp length is counted by a 16-bit counter that runs free from cycle 0 and saturates. Stalls do not
hold it, so the reported length includes them.

Cycle budget
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - ``LANES`` = 3
     - ``LANES`` = 4
     - ``LANES`` = 5
   * - strobe to first bank request
     - 15
     - 15
     - 15
   * - RUN without stalls
     - 2,049
     - 1,536
     - 1,230
   * - DRAIN
     - 15
     - 15
     - 15
   * - OUT
     - 517
     - 517
     - 517
   * - total without stalls
     - about 2,600
     - about 2,080
     - about 1,780
   * - stall allowance to 3,900
     - about 1,300
     - about 1,800
     - about 2,100

The first request needs two cycles for the strobe, six for a LOAD of six cycles and seven for the lane
stages. The banks set the stall count. Each bank completes one read-modify-write every two cycles, so four
banks give two per cycle. If no request merged, the 6,144 requests of a chirp (2,048 patches, three paths)
would need 3,072 cycles even with perfectly balanced banks, close to the 3,350 cycles of RUN and allowance
at four lanes. Range-sorted patches keep the banks far from balanced, so merging must carry the budget.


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

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 25 30

   * - vx
     - ux
     - *k*
     - -*S* *k* / 2\ :sup:`29`
     - *d*
   * - 1280 (10 m/s)
     - 1024 (1.0)
     - 6144 (1.5)
     - -15.0
     - 17
   * - 128 (1 m/s)
     - 1024 (1.0)
     - 10240 (2.5)
     - -2.5
     - 30 (rounded up to -2)
   * - -128 (-1 m/s)
     - 1024 (1.0)
     - 10240 (2.5)
     - +2.5
     - 3 (rounded up to 3)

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
     - Chirp state machine, overrun detection, chirp cycle counter, accumulator clear after reset.
   * - ``patch_fetch``
     - ``clk``
     - Reads the four tables, holds two words from each, deals patches to the lanes, and serves the AHB
       table port in cycles in which it does not read.
   * - ``lane`` x ``LANES``
     - ``clk``
     - Active parameter copy, velocity, Doppler bin, paths, bank request register.
   * - ``merge`` x 4
     - ``clk``
     - Merge buffer of one bank and its share of the stall decision.
   * - ``bank`` x 4
     - ``clk``
     - Read-modify-write engine, clear, and read and clear for the map.
   * - ``map_tx``
     - ``clk``
     - Output FIFO, skid register, stream master.
   * - wrappers
     -
     - ``sram_256x128``, ``clock_gate`` (kit ICG with test enable), ``sync_cell`` (two-flop
       synchronizer), ``reset_sync`` (asynchronous assertion, synchronous release, bypassed in scan
       mode)

Unit connections
----------------

All signals below are in the ``clk`` domain, active high and registered at the producer.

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
a lane step can take patches from both when ``LANES`` is 3 or 5 and eight patches do not divide evenly
into lane steps. At four lanes a row lasts two lane steps (six cycles), so the table port is free in at
least four cycles of every six for AHB accesses.

Read data is captured on the edge after each read, whatever the stall, because the SRAM drives its
output unknown after any edge without a read. Only the dealing to the lanes stalls.

Each lane holds an active copy of vx, vy, yaw, *k* and both reflectors, loaded in LOAD. Shared
parameters therefore never fan out beyond one lane. The lane pipeline has seven register stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Contents
   * - 1
     - Input register: patch, path index (0 to 2), valid.
   * - 2
     - The three 16 x 12 products. The reflector amplitudes (*a* *c*\ :sub:`m`) >> 8 are formed in
       parallel from here on.
   * - 3
     - Negated sum -*S*, 30 bits.
   * - 4
     - First half of the truncated 34-bit product (-*S*) *k*.
   * - 5
     - Second half of the product, plus 2\ :sup:`28`.
   * - 6
     - Doppler bin *d*.
   * - 7
     - Bank request register, after the path offsets, the range drop and the amplitude select.

Each lane stage sits behind leaf clock gates enabled by the inverse of the stall, so a stalled lane
holds all its stages.


Merge buffers, banks and the stall
==================================

Merge entries
-------------

Each bank has a merge buffer of ``ENTRIES`` entries, allocated and served in order as a circular buffer.
An entry holds a word address (8 bits), four partial sums of 25 bits and a state (free, waiting or in
flight). The largest sum one bin can collect in a chirp is 6,144 x 4,095 = 25,159,680, below
2\ :sup:`25`, so a partial sum cannot wrap.

Taking requests
---------------

In a cycle without stall, the buffer of bank *b* takes all registered lane requests whose bank is *b*.

* Requests to one word in the same cycle are added together.
* A request whose word has an entry that is waiting, or in flight and not in its write cycle, is added
  into that entry's partial sums.
* A request for any other word takes a new entry. This includes a word whose entry is in its write cycle.

There is therefore at most one entry per word that can still merge.

Bank engine
-----------

A bank has one SRAM port. During RUN and DRAIN it works in four-cycle frames, R(a) R(b) W(a) W(b), on the
two oldest waiting entries.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Entry a
     - Entry b
   * - *s*
     - Selected at edge *s*, read address at the SRAM. Merges allowed.
     -
   * - *s* + 1
     - SRAM reads at edge *s* + 1. Merges allowed.
     - Selected, read address at the SRAM. Merges allowed.
   * - *s* + 2
     - Read data registered at edge *s* + 2. Write data formed from it and the partial sums as they now
       stand, saturating per bin. No merge.
     - SRAM reads. Merges allowed.
   * - *s* + 3
     - Written at edge *s* + 3, then free.
     - Read data registered. Write data formed. No merge.
   * - *s* + 4
     -
     - Written at edge *s* + 4, then free.

A request for word a in cycle *s* + 2 takes a new entry. That entry is younger than a and is read in a
later frame, after W(a) has landed, so read-after-write order holds without a bypass. A second entry for
word a cannot be selected in the same frame, because it did not exist when b was selected.

The read data is registered before use because it arrives about 240 ps after the edge, and the write
cycle then has the whole period for the 32-bit adds and the saturation ahead of the SRAM setup.

Outside RUN and DRAIN the bank port serves other work.

* CLEAR writes zero to words 0 to 255.
* OUT reads and clears (see Map output).
* IDLE serves AHB accumulator accesses.

The read data register loads only on the edge after a read, for the same reason as in the fetch.

Stall
-----

For each bank *b* the merge buffer counts the distinct words among this cycle's requests to *b* that have
no entry to merge into. The bank is full if that count exceeds its free entries. The stall is the OR of
the four full terms, decided in the same cycle from the lane request registers and the registered state
of the merge buffers.

In a stall cycle no merge buffer takes anything, including a bank that has room. The lane registers, the
fetch's dealing, the patch and path counters and all merge-entry updates hold. The bank engines, the
SRAM read capture, entry release after a write and the chirp cycle counter run on. Because all buffers
hold, the frozen lane registers present the same requests again in the next cycle and no request is
counted twice.

The requirement is one cycle from the registered bank requests to the enable of every lane register. To
meet it, each lane computes its own copy of the final OR from the four full terms, and the stall drives
clock gate enables rather than data multiplexers. Each leaf gate covers 16 to 32 flops. With about 1,700
pipeline flops in four lanes and about 110 bits in each merge entry, the stall drives about 350 gate
enables. A simpler rule that stalls whenever any bank has fewer than ``LANES`` free entries can be
decided a cycle early, and is the fallback if the path does not close. It costs ``LANES`` entries of
depth.

Merge-buffer sizing
-------------------

Range-sorted rings are the hard case. A ring is a set of patches at one range bin, so all of its direct
paths go to one bank, and the next ring goes to the next bank. When both reflector range offsets are
multiples of 4, all three paths of a ring land in the same bank. We size on the worst such case:

* 128 rings of 16 patches each, with reflector range offsets +4 and +8,
* each ring spanning all 32 Doppler bins, so each path touches all 8 words of its range bin,
* hence 24 distinct words of one bank per ring.

At four lanes a ring takes 16 / 4 x 3 = 12 lane cycles. The same bank sees a new ring every four rings,
and its 24 read-modify-writes take 48 cycles, which equals the 48 lane cycles of four rings. The banks
therefore carry this case only if all repeated requests to a word merge. The first write of a ring
lands about five cycles after its first request, so the bank has written about four of the 24 words
when the ring's last request arrives. A buffer that holds the rest of the working set, about 20 entries,
merges all repeats.

A smaller buffer fails steeply. The lanes stall when the ring's new words exceed the free entries, and
while they wait the bank writes back the oldest words. The ring's later lane steps hit those words again,
so each such request takes a new entry and costs another read-modify-write. With 8 entries the lanes
would wait for about 16 writes in each ring even without the lost merges, so RUN alone would take about
3,950 cycles against 1,536 without stalls. The lost merges make it worse.

By the same argument 16 entries hold a forward-looking road scene with offsets of +4 and +8, where a
ring spans few Doppler words. For rings that span all eight Doppler words the argument asks for about 20
entries at four lanes. The reference model measures the chirp length for each depth
on these cases, and its figure (to be measured on the final cases) sets the default before RTL freeze.
A different order of patches within the table, such as feeding each lane from its own ring, was not
taken, because it ties the engine to one ring length and table order, while a deeper buffer holds for
any order.


Map output
==========

In OUT the banks work in pairs. Banks 0 and 1 read word *a* while banks 2 and 3 write zero to the word
they read in the previous cycle, and in the next cycle the roles swap. Beat *j* carries word *a* = *j* >>
1 of banks 0 and 1 (bank 0 in [127:0], bank 1 in [255:128]) when *j* is even, and of banks 2 and 3 when
*j* is odd. Each 128-bit word holds Doppler bins 4 (*a* & 7) to 4 (*a* & 7) + 3 of range bin 4 (*a* >> 3)
plus the bank number. A pair writes zero to its word in the cycle after the read, whatever the other pair
does.

``map_tx`` holds a FIFO of four beats, an output register and a skid register. ``map_tready`` selects the
skid register and pops the FIFO. A read is issued only when these can hold the beats already stored, the
beats of the reads still in the two-cycle read latency and the new one, so a low ``map_tready`` loses no
beat. ``map_tvalid`` is gated by the synchronized core reset, so it is low while the core is in reset.


Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Functional
     - Shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1.0 GHz
     - 200 MHz
     - 30 ps, 8 ps
   * - ``hclk``
     - 400 MHz
     - 200 MHz
     - 75 ps, 75 ps

The two clocks are asynchronous. Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

Resets
------

Every flop except the two in ``reset_sync`` has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. ``reset_sync`` asserts ``core_reset`` as soon as ``rst_n`` falls and releases it two
``clk`` edges after ``rst_n`` rises. In scan mode ``core_reset`` follows ``rst_n`` directly. The bridge's
``hclk`` end takes ``hresetn`` directly as its synchronous reset, because AHB releases it on an ``hclk``
edge and a transfer may start on the next one.

A reset of one domain alone returns that domain to its idle state while the other runs on.

* Core reset alone. All core registers return to their reset values, a chirp in progress is abandoned and
  the sequencer spends 256 cycles in CLEAR. ``ego_tready`` and ``map_tvalid`` are ANDed with the inverse
  of ``core_reset``, so they fall with ``rst_n`` and no beat is transferred at the edge that resets the
  logic behind them. A strobe while in reset is ignored. The tables keep their contents. The bridge's core
  end sets ``link_down``, and AHB accesses end in ERROR until the link handshake below has finished.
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

The outcome does not depend on the width of ``rst_n``. Even a pulse too short for the ``hclk`` end to see
directly leaves ``link_down`` set until the ``hclk`` end has answered it, and by then ``req`` is low and the
old command has been answered with ERROR. The link is up within 12 ``hclk`` cycles after the core leaves
reset.

Fabric reset and a stale acknowledge
------------------------------------

A fabric reset drops ``req`` while the core end may be about to raise ``ack``. If the ``hclk`` end then
raised a new ``req`` before that ``ack`` had passed through its synchronizer, it would take the stale
``ack`` as the answer to the new request and return the old response. Two rules exclude this.

* The core end raises ``ack`` only while its synchronized ``req`` is high, and drops it in the cycle after
  it sees ``req`` low. With two synchronizer flops and one cycle for metastability, a stale ``ack`` is gone
  no later than 4 ns after ``req`` fell.
* ``req`` stays low for at least three ``hclk`` cycles (7.5 ns) before it rises again, after a reset
  included, and rises only while the synchronized ``ack`` is low. A stale ``ack`` must be high at an
  ``hclk`` edge to be seen. The last edge at which it can be high comes 2.5 ns after ``req`` fell (the next
  one comes at 5 ns, 1 ns after the ``ack`` is gone), so it shows at the synchronizer output from 5 ns to
  7.5 ns. That is the cycle in which the earliest new request would be decided, and the ``ack`` blocks it.
  The margin is the 1 ns before the 5 ns edge.

Crossings
---------

The only crossings are these:

* ``req`` (``hclk`` to ``clk``) and ``link_clear`` (``hclk`` to ``clk``), each through a ``sync_cell``,
* ``ack`` (``clk`` to ``hclk``) and ``link_down`` (``clk`` to ``hclk``), each through a ``sync_cell``,
* the held command words (``hclk`` to ``clk``), qualified by the synchronized ``req``,
* the held response words (``clk`` to ``hclk``), qualified by the synchronized ``ack``,
* the release of ``rst_n`` through ``reset_sync``.

A held word is stable for at least two destination cycles before its qualifier is seen, so its paths are
given a maximum delay of one destination period, with that reason written next to the constraint.


Clock gating and idle power
===========================

Gating is done at two levels. In the ``clk`` domain a gated flop sits under one root gate and one leaf
gate, so the gated flops share one gate depth.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Root gate
     - Enabled when
   * - lanes
     - LOAD, RUN or DRAIN
   * - fetch with tables
     - LOAD or RUN, or ``access_pending``
   * - merge with banks
     - CLEAR, RUN, DRAIN or OUT, or ``access_pending``
   * - map output
     - OUT
   * - ports and control
     - always

The root enables come from registered sequencer state, raised one cycle ahead of the state that needs the
clock. ``access_pending`` rises one cycle before a request reaches an SRAM, so AHB accesses while idle find
the table and bank clocks running. SRAM clock pins sit below their group's root gate.

The leaf gates are the stall gates on lane stages and merge-entry updates, and data-enable gates on the
shadows, register banks, merge entries and the output FIFO. Port registers sit behind leaf gates under the
always-enabled root gate, so their clock arrives at the same depth as the bulk of the flops.

Every gate, root and leaf, is forced open while its domain's reset is asserted (enable = functional
enable OR reset), so the synchronous reset reaches all flops. The test enable of each gate is
``scan_en``.

Only the ``reset_sync`` flops, the strobe register, the sequencer state and the chirp cycle counter are
never gated off, about 30 flops. The target is at least 92% of flops behind a clock gate, which this
structure meets with a wide margin.

With no chirp armed and AHB quiet, only the clock tree down to the root gates and the always-enabled
leaves, the free-running flops and leakage draw power. The target is a standard-cell power in this state
of at most 15% of full load, measured on the sustained workload's idle and full-load windows. Gating high
in the tree adds latency on the same clock branches that the stall must reach, so the leaf gates on lane
stages stay close to their flops.


Scan
====

Flops are replaced by scan flops (SDFH) after the floorplan and stitched by location after global
placement. The RTL declares the scan ports and ties ``scan_out`` low. Each chain shifts on one clock.

* ``SCAN_CHAINS`` is 24, 23 chains on ``clk`` and one on ``hclk``. At the flop estimate below (about
  13,700 ``clk`` flops) a ``clk`` chain holds about 600 flops, and one load shifts in 3 us at 200 MHz. The
  ``hclk`` chain holds the bridge's ``hclk`` end, about 120 flops. The count may be retuned after the first
  synthesis.
* The SDFH output is QN, so a chain inverts at every stage.
* ``scan_en`` opens all clock gates. ``scan_mode`` bypasses ``reset_sync``.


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

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Unit
     - Flops
     - Basis
   * - lanes (4)
     - 2,150
     - about 540 a lane, seven stages and the active parameters
   * - merge (4)
     - 7,050
     - 16 entries of about 110 bits
   * - banks (4)
     - 1,150
     - read capture and write data, 128 bits each
   * - ``patch_fetch``
     - 1,100
     - two 128-bit words from each table
   * - ``map_tx``
     - 1,550
     - FIFO of four beats, output and skid registers, 257 bits each
   * - ``regs``, ``ego_rx``, sequencer, bridge core end
     - 650
     - shadows, counters, read-modify-write word, command and response
   * - total ``clk``
     - about 13,650
     -

These flop counts are estimates from the widths above. After scan replacement (SDFHx1, 0.36 um\ :sup:`2`)
the flops alone take about 5,000 um\ :sup:`2`. The working figure for all standard cells is 7,000
um\ :sup:`2`, an estimate that the first synthesis replaces. The flop count suggests the synthesized figure
will be higher. Each extra four merge entries a bank add about 1,750 flops.

The eight SRAMs take 8 x 16.72 x 84 = 11,236 um\ :sup:`2`. At the starting utilization of 54%, counted
over cells and SRAMs,

    core area = (7,000 + 11,236) / 0.54 = 33,770 um\ :sup:`2`.

The die is 1.6 wide by 1 high with a 2.16 um margin around the core for the pins. This gives a core of about
234 x 145 um and a die of about 238 x 149 um. At 9,000 um\ :sup:`2` of cells the die would grow to about
251 x 157 um. The outline is fixed at RTL freeze from the synthesized area.

Macro placement
---------------

The SRAMs stand upright along the south edge, the four tables in the south-west and the four banks in
the south-east. Each group is two facing pairs. In a pair one SRAM is mirrored so that both pin edges face
a 14 um channel between them, and the two pairs of a group stand back to back. A group is 3 x 16.74 + 2 x
14.04 + 16.72 = 95 um wide on the site grid, so the two groups take 190 um and leave about 44 um between
them.

A bank channel holds the two banks' read capture and write data registers, about 580 flops or 210
um\ :sup:`2` after scan replacement, with their saturating adders. The channel offers 14 x 84 = 1,176
um\ :sup:`2`, so the logic fits at well under the core utilization and the 2 x 267 signal pins have room
to escape. A table channel holds the fetch's two words of each table, about 510 flops.

Above the SRAMs there are about 61 um of core height across the whole width. The lanes fill the middle,
the merge buffers lie above the bank channels, ``map_tx`` lies on the east edge above the banks,
``ego_rx`` on the west edge above the tables, and the bridge, ``regs`` and the sequencer along the north
edge. Together with the channels and the gap between the groups, about 22,000 um\ :sup:`2` are open to
standard cells, so the estimated 7,000 um\ :sup:`2` sit at about 32% local density.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Ports
     - Pins
     - Room
   * - north
     - clocks, resets, AHB-Lite
     - 101
     - whole edge, about 2.3 um a pin
   * - west
     - ego-motion stream, chirp strobe
     - 67
     - above the tables, about 58 um
   * - east
     - map stream
     - 259
     - above the banks, about 58 um, 0.23 um a pin (about 4.7 M4 tracks)
   * - south
     - scan
     - 50
     - between the groups, about 39 um

Pins are kept off the stretches of edge that border an SRAM, so no port opens onto a macro. Horizontal pins
use M4 and vertical pins use M5.

Power grid
----------

Signals route on M2 to M7. M8 and M9 belong to the chip grid.

* M1 and M2 rails follow the cell rows.
* M5 and M6 straps at a 5.4 um pitch cover the whole core.
* Over each SRAM, M5 straps at a 2.7 um pitch cross all M4 supply bars of the macro and join the core
  grid on M6.
* M7 straps at a 10.8 um pitch form the block's supply pins, where the chip grid on M8 and M9 lands.

The static IR drop limit is 3% of the supply per rail, with 3 mW for each SRAM at full rate (24 mW for
the eight). The standard-cell share comes from the power analysis of the sustained workload. The limit is
for the drop from the block's M7 pins to its cells. The drop in the chip grid above adds to it and belongs
to the chip's budget.


Timing budgets
==============

* Stall. The period of 1,000 ps, less 30 ps of uncertainty and the 5% derate, less the clock gate's
  enable setup and the delay from the leaf gate to its flops, must hold the request register, the word
  compares of each lane request against each entry (64 per bank at 16 entries), the count of new words, its
  compare with the free count, the OR of four banks and the fan-out to the gate enables. That leaves about
  800 ps, of which the fan-out takes the largest share.
* Lane arithmetic. Three 16 x 12 products, a three-input sum, the truncated 30 x 16 product split over
  two stages and the path select fit in seven stages.
* SRAM. Read data arrives about 240 ps after the edge and is registered first. Write data is formed in
  the following cycle and must arrive 50 ps before the edge. The 50 ps hold on the SRAM inputs needs hold
  buffers at FF.
* Ports. Port registers must lie within the port skew limit of the mean clock arrival (5% of the period
  or 30 ps), so they sit at the same gate depth as the bulk of the flops. ``map_tready`` arrives 400 ps
  after the edge and has 600 ps less setup to reach the skid select and the FIFO pop. ``ego_tready`` and
  ``map_tvalid`` include one AND gate with the synchronized reset after their port registers.


Verification
============

The specification and a reference model come first. The model gives the expected map of each case, the
bank-level cycle estimate and the merge-buffer sizing. The self-checking testbench is written from this
note and *Road-clutter engine interface*, independently of the RTL. Its runs cover the
sustained road-scene workload (which prints ``FIGURE chirp_cycles N`` and marks its idle and full-load
windows), random scenes, merge and stall stress, map back-pressure, overruns, AHB accesses and errors,
each reset alone in mid-traffic with an access in the first cycle after it, saturation through
preloaded accumulators, and the range-window and Doppler-wrap corners.

The merge and bank pipeline is model-checked in Murphi before its RTL is written, at two lanes, two
banks, two words a bank and two entries a buffer, so that one bank can stall while the other could take a
request. The model steps cycle by cycle through the frame and the stall and checks for lost or doubled
updates, read-after-write order and deadlock under stall. It keeps sums modulo 4 and leaves out the lane
arithmetic, the fetch, CLEAR and OUT. Its results and each counterexample, turned into a bench case, are
added here when it has run.

Short scripts of the project cover the scan shift simulation through each chain, the four-state reset
check, the idle-to-full power ratio, the share of flops behind gates, the SLVT share (at most 25% of
cells), utilization, skew and insertion delay.


Open points
===========

* Merge-buffer depth. The sizing argument puts the need for rings that span all Doppler words at about
  20 entries at four lanes, above the default of 16. The reference model's figure decides the default.
* Cell area. The 7,000 um\ :sup:`2` estimate sets the outline until the first synthesis. The flop
  estimate points higher.
* Stall path. Its closure at 1.0 GHz is known only after the first clock tree. The fallback rule of the
  Stall section is ready if it fails.

=============
Design review
=============

The architecture plan was reviewed before any design work (R1 to R12). The design was reviewed again
after the bridge handshake and the merge-buffer depth changed (S1 and S2), and S3 was found while the
bridge was specified. Each row gives the failing case, its severity, the fix and what covers it. A test
is named once it exists, and until then the last column says what is planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 0 has one free entry and two lanes ask it for new words, so the lanes stall. Bank 1 still adds
       lane 2's amplitude of 1,000 into word C, and since the frozen request repeats, a stall of *n* cycles
       leaves (*n* + 1) x 1,000 in C.
     - serious
     - In a stall cycle no merge buffer takes anything. Merge-entry updates are gated by the stall like the
       lane registers.
     - planned: the Murphi model of the merge and bank pipeline at two banks, and a stall-stress run with
       one bank full while another receives merges
   * - R2
     - Entry a is selected at *s* and read at *s* + 1, and the sum was registered at *s* + 2. A request
       for word a in cycle *s* + 1 merged after the adder had read the partial sum, so W(a) wrote 700
       instead of 800.
     - serious
     - The read data is registered and the write data is formed in the write cycle from the partial sum as
       it then stands. A request in the write cycle takes a new entry, read after W(a).
     - planned: the Murphi model, and a directed case with a request to a busy word in each cycle of its
       read-modify-write
   * - R3
     - Tables are loaded and accumulators preloaded while the sequencer is idle, when the table and bank
       root gates are closed, so the SRAMs saw no edge and the writes were lost.
     - serious
     - ``access_pending`` from ``regs`` opens both root gates one cycle before a request reaches an SRAM.
     - planned: runs that load the tables and preload and read back accumulators while idle, then run a
       chirp on them
   * - R4
     - The SRAM drives its output unknown after an edge without a read. A read followed by a stall froze
       the fetch's capture register, which later took unknown data for eight patches in an ordinary chirp.
     - serious
     - Table read data is captured on the edge after each read, whatever the stall. Only the dealing to the
       lanes stalls.
     - planned: the stall-stress run with reads next to stall onsets, and gate-level simulation from
       random starts
   * - R5
     - The sequencer reaches IDLE at the first reset edge and the root gates close, so gated groups keep
       random valid bits and pointers. A stale merge entry then writes a random sum after the clear has
       passed its word.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted.
     - planned: gate-level simulation from random and all-ones starts, and the four-state reset check
   * - R6
     - AHB may start a transfer on the edge after ``hresetn`` rises. A bridge held in reset two edges
       longer by a synchronizer answered that transfer OKAY without doing it.
     - serious
     - The ``hclk`` end takes ``hresetn`` directly as its synchronous reset.
     - planned: the fabric-reset run with a write and a read in the first ``hclk`` cycle after
       ``hresetn`` rises
   * - R7
     - An accumulator write in the tenth cycle of the post-reset clear was allowed because the sequencer
       looked idle, and the clear zeroed it later. A strobe during the clear had no stated outcome.
     - serious
     - CLEAR is a state that counts as busy. Accumulator accesses end in ERROR and a strobe is an overrun.
     - planned: the core-reset run with an accumulator access and a strobe in the first cycle after
       release and again during CLEAR
   * - R8
     - A plain port register for ``ahb_hreadyout`` either completes a read before its data returns or
       inserts wait states on IDLE transfers.
     - minor
     - ``ahb_hreadyout`` is registered from a decode of ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready`` and
       the bridge state, as a stated exception.
     - planned: bench protocol assertions (no wait state on IDLE, two-cycle ERROR)
   * - R9
     - The stall held the chirp cycle counter, so a chirp with 1,000 stall cycles reported 1,000 cycles
       too few.
     - minor
     - The chirp cycle counter is never held. Only the patch and path counters stall.
     - planned: the workload run compares CHIRP_LENGTH with the testbench's count
   * - R10
     - Reflector range offsets that are multiples of 4 put all three paths of a ring in one bank. At
       three distinct words a path a ring needs up to 18 bank cycles against 12 lane cycles.
     - minor
     - The reference model and the workload include that setting, and the merge buffers are sized for it
       (see S2).
     - planned: the reference model's estimate, and a road-scene run at offsets 4 and 8 that prints its
       chirp length
   * - R11
     - With the bulk of the flops behind two gate levels, an ungated port register is clocked about 90 ps
       before the mean at SS, beyond the port skew limit.
     - minor
     - Port registers sit behind a leaf gate of the same cell and depth under an always-enabled root gate.
     - planned: port skew from the first placed and clocked run and from the sign-off clock check
   * - R12
     - One table read gives eight patches, which a one-word fetch deals as 3 + 3 + 2 or 5 + 3, so RUN took
       2,304 cycles at three lanes and 1,536 at five.
     - minor
     - The fetch holds two words from each table.
     - planned: the bench at the chosen ``LANES``, with the chirp length checked against the model
   * - S1
     - With a toggle handshake, a 2 ns ``rst_n`` pulse clears the core end while the ``hclk`` end, which
       learns of the reset through two flops, still holds its toggle. The core end takes the held toggle
       as a new request and executes the last command, an arm write, a second time.
     - serious
     - A four-phase handshake with the command held in registers that ``hresetn`` does not clear, and a
       link handshake (``link_down``, ``link_clear``) after every core reset, so the core end takes no
       request until the ``hclk`` end has dropped ``req`` and answered the old access.
     - planned: core-reset runs with ``rst_n`` pulses from 2 ns up during AHB writes, checking that each
       write takes effect at most once
   * - S2
     - 128 range-sorted rings of 16 patches with reflector offsets +4 and +8, each ring over all 32 Doppler
       bins, need 24 words of one bank per ring. With 8 entries about 16 must be written before the lanes
       move on, so RUN takes about 3,950 cycles and the chirp about 4,500.
     - serious
     - Deeper merge buffers (``ENTRIES``, default 16). Feeding each lane from its own table with addresses
       one ring apart was not taken, because it ties the engine to one ring length and table order. The
       sizing cases now include rings that span all Doppler words, and the final depth follows from the
       reference model.
     - planned: the reference model's sizing on the all-Doppler ring cases, and a bench run of that case
       that prints its chirp length
   * - S3
     - A one-cycle ``hresetn`` pulse drops ``req`` just as the core end raises ``ack`` for the old access.
       If the ``hclk`` end raised a new ``req`` at once, the late ``ack`` would complete the new transfer
       with the old response.
     - serious
     - The core end raises ``ack`` only if its synchronized ``req`` stayed high through the access, and
       discards the response otherwise. ``req`` stays low for at least three ``hclk`` cycles and rises only
       while the synchronized ``ack`` is low, which leaves a margin of 1 ns.
     - planned: fabric-reset runs with one-cycle ``hresetn`` pulses at each cycle of an access, each
       followed at once by a read

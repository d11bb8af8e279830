=============
Design review
=============

The architecture plan was reviewed before any design work (R1 to R12). The design was reviewed again
after the bridge handshake and the merge-buffer depth changed (S1 and S2), and S3 was found while the
bridge was specified. The floorplan was reviewed again when the SRAMs moved to the south edge to give
the ports back their required edges (F1 to F4), on the trial layout of that floorplan. For release 1.1 the
derivation of the merge sum width and the planned RTL change were reviewed before the RTL changed, by a
reviewer who had only the requirements, the specification and the plan, and who tried to break the span
bound with cycle-by-cycle cases (B1 to B7). For release 1.2 the longest-chirp register and its ECO plan
were reviewed in the same way before the ECO was run, from the requirements, the specification, the
interface and the RTL patch (E1 to E9). For release 1.3 the plan of the 1.2 GHz speed grade was reviewed
before the grade's work began (V1 to V7), and the grade's specification section, constraints, settings and
build were reviewed after its first trial layout by a reviewer who had the requirements, the
specification, the plan and the repository, and who made no run of the tools (G1 to G10). Each row gives the failing case, its severity, the fix and
what covers it. A test
is named once it exists, and until then the last column says what is planned. The bench runs are those
of *Road-clutter engine specification*, section Verification, and all seven pass in the sign-off bench run
on the RTL of commit ``0d1aa9b``. The Murphi runs are those of *Models*, section Murphi model.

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
     - Murphi model (run r1 fails, good passes). Bench run ``test=stress``, whose patterns put new words
       of one bank beside merges into another. In part, because the testbench cannot see the stall and
       does not know which cycles had one bank full.
   * - R2
     - Entry a is selected at *s* and read at *s* + 1, and the sum was registered at *s* + 2. A request
       for word a in cycle *s* + 1 merged after the adder had read the partial sum, so W(a) wrote 700
       instead of 800.
     - serious
     - The bank registers the entry's sums beside the read data at edge *s* + 2, and the entry takes no
       merge after its read cycle *s*. A request in cycle *s* + 1 or *s* + 2 takes a new entry, read
       after W(a).
     - Murphi model (runs r2 and late_merge fail, good passes). Bench run ``test=stress`` with a hot word
       repeated at spacings of one to six patches. In part, because no directed case puts a request in
       each cycle of a read-modify-write.
   * - R3
     - Tables are loaded and accumulators preloaded while the sequencer is idle, when the table and bank
       root gates are closed, so the SRAMs saw no edge and the writes were lost.
     - serious
     - ``access_pending`` from ``regs`` opens both root gates one cycle before a request reaches an SRAM.
     - Bench runs ``test=bus`` (table and accumulator writes and reads while idle) and ``test=stress``
       (accumulators preloaded while idle, then a chirp). Every run loads its table while idle.
   * - R4
     - The SRAM drives its output unknown after an edge without a read. A read followed by a stall froze
       the fetch's capture register, which later took unknown data for eight patches in an ordinary chirp.
     - serious
     - Table read data is captured on the edge after each read, whatever the stall. Only the dealing to the
       lanes stalls.
     - Bench run ``test=stress``, with table reads among many stall cycles and an SRAM model that drives
       unknown data after an edge without a read. In part, because the gate-level simulation from random
       starts has not run.
   * - R5
     - The sequencer reaches IDLE at the first reset edge and the root gates close, so gated groups keep
       random valid bits and pointers. A stale merge entry then writes a random sum after the clear has
       passed its word.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted.
     - Bench run ``test=resets`` (core resets 700 and 2,200 cycles into a chirp, then exact chirps), the
       sign-off command's runs of the bench on the routed netlist from random and all-ones starts, and
       the four-state reset simulation of the routed netlist (run 06).
   * - R6
     - AHB may start a transfer on the edge after ``hresetn`` rises. A bridge held in reset two edges
       longer by a synchronizer answered that transfer OKAY without doing it.
     - serious
     - The ``hclk`` end takes ``hresetn`` directly as its synchronous reset.
     - Bench run ``test=resets``: four fabric resets in mid-transfer, each followed by a write and a read
       in the first ``hclk`` cycle after ``hresetn`` rises, both checked.
   * - R7
     - An accumulator write in the tenth cycle of the post-reset clear was allowed because the sequencer
       looked idle, and the clear zeroed it later. A strobe during the clear had no stated outcome.
     - serious
     - CLEAR is a state that counts as busy. Accumulator accesses end in ERROR and a strobe is an overrun.
     - Bench run ``test=resets``: an accumulator write and a strobe in the first cycles after release,
       and an accumulator write, a read and a strobe during CLEAR.
   * - R8
     - A plain port register for ``ahb_hreadyout`` either completes a read before its data returns or
       inserts wait states on IDLE transfers.
     - minor
     - ``ahb_hreadyout`` is registered from a decode of ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready`` and
       the bridge state, as a stated exception.
     - Every bench run. The testbench's AHB master checks each transfer for no wait state on IDLE, a
       two-cycle ERROR and the reset values.
   * - R9
     - The stall held the chirp cycle counter, so a chirp with 1,000 stall cycles reported 1,000 cycles
       too few.
     - minor
     - The chirp cycle counter is never held. Only the patch and path counters stall.
     - Every bench run compares CHIRP_LENGTH with the testbench's own count after each chirp, stalled
       chirps of ``test=stress`` included.
   * - R10
     - Reflector range offsets that are multiples of 4 put all three paths of a ring in one bank. At
       three distinct words a path a ring needs up to 18 bank cycles against 12 lane cycles.
     - minor
     - The reference model and the workload include that setting, and the merge buffers are sized for it
       (see S2).
     - Reference model (case road_offset4 in *Merge buffer sizing*) and bench run ``test=workload``
       at offsets +4 and +8 (2,582 cycles, ``FIGURE r10_chirp_cycles``).
   * - R11
     - With the bulk of the flops behind two gate levels, an ungated port register is clocked about 90 ps
       before the mean at SS, beyond the port skew limit.
     - minor
     - Port registers sit behind a leaf gate of the same cell and depth under an always-enabled root gate.
     - Sign-off clock check of run 06: port registers within 12.9 ps of the ``clk`` mean at SS (3.5 ps for
       ``hclk``), and ``make figures`` (10.0 ps from the register mean at SS).
   * - R12
     - One table read gives eight patches, which a one-word fetch deals as 3 + 3 + 2 or 5 + 3, so RUN took
       2,304 cycles at three lanes and 1,536 at five.
     - minor
     - The fetch holds two words from each table.
     - Bench run ``test=workload`` at three lanes. Its road chirp takes 2,582 cycles, the reference
       model's figure. In part, because the testbench prints the model's figures but does not compare
       them.
   * - S1
     - With a toggle handshake, a 2 ns ``rst_n`` pulse clears the core end while the ``hclk`` end, which
       learns of the reset through two flops, still holds its toggle. The core end takes the held toggle
       as a new request and executes the last command, an arm write, a second time.
     - serious
     - A four-phase handshake with the command held in registers that ``hresetn`` does not clear, and a
       link handshake (``link_down``, ``link_clear``) after every core reset, so the core end takes no
       request until the ``hclk`` end has dropped ``req`` and answered the old access.
     - Bench run ``test=resets``: ten 2 ns ``rst_n`` pulses before, during and after an arm write, each
       checking that the arm bit is clear and no chirp starts. Longer core resets meet AHB reads in the
       same run.
   * - S2
     - 128 range-sorted rings of 16 patches with reflector offsets +4 and +8, each ring over all 32 Doppler
       bins, need 24 words of one bank per ring. With 8 entries about 16 must be written before the lanes
       move on, so RUN takes about 3,950 cycles and the chirp about 4,500.
     - serious
     - Deeper merge buffers (``ENTRIES``, 28 at three lanes since release 1.4). Feeding each lane from its
       own table with addresses one ring apart was not taken, because it ties the engine to one ring
       length and table order. The sizing cases include rings that span all Doppler words, a side-looking
       sensor's grid whose words come back half a ring later, and 800 seeded road grids, and the depth
       follows from the reference model.
     - Reference model (*Merge buffer sizing*, at 28 entries and three lanes the worst all-Doppler ring
       scene takes 2,590 cycles and the worst road grid 3,278) and bench run ``test=workload`` with one
       ring scene (2,587 cycles, ``FIGURE s2_chirp_cycles``) and the side-looking grid (2,591 cycles,
       ``FIGURE side_chirp_cycles``). In part, because the grids sample the road scenes and do not bound
       them.
   * - S3
     - A one-cycle ``hresetn`` pulse drops ``req`` just as the core end raises ``ack`` for the old access.
       If the ``hclk`` end raised a new ``req`` at once, the late ``ack`` would complete the new transfer
       with the old response.
     - serious
     - The core end raises ``ack`` only if its synchronized ``req`` stayed high through the access, and
       discards the response otherwise. ``req`` stays low for at least three ``hclk`` cycles and rises only
       while the synchronized ``ack`` is low, which leaves a margin of 1 ns.
     - Bench run ``test=resets``: fabric resets of two to four ``hclk`` cycles at four points of a read,
       each followed at once by a write and a read. In part. The one-cycle pulse is not driven, because
       *Road-clutter engine interface* asks for ``hresetn`` low for at least two edges.
   * - F1
     - Tables 1 and 2, and banks 1 and 2, stand back to back 0.020 um apart, while the SRAM blocks M4 over
       its whole outline and M4 needs 0.024 um. The router leaves two M4 spacing markers along those
       edges, and the trial does not close.
     - serious
     - Two SRAMs back to back stand one site further apart than their width rounds to, 0.074 um.
     - Run record Facing pairs on the south edge: no router marker, and the sign-off checks routing and
       drc on that layout.
   * - F2
     - The placer pulls the merge buffers towards the middle, not above their SRAM pairs. The flops of
       bank 2 centre at (68, 131) um while its SRAM stands at x 224 to 240 um, so its read-modify-write
       loop runs about 260 um each way, and the stall sources sit at x 105 to 178 um.
     - minor
     - None. The four banks hold about 84% of the cells, about 21,000 each, and the rows above a pair of
       bank SRAMs hold only about a quarter of those two banks' cells at the placement density. Fences that held bank
       registers near their SRAMs made timing worse at the first placement. Tried again with the smaller
       banks of release 1.1: a region for each bank's 2,191 merge registers and clock gates, side by side
       north of the bank SRAMs in their order, at 65% density. The placer closes a region to every other
       cell, so the entries' logic lay outside it: placed setup +35.6 ps against +111.7 ps without, 1.55
       against 0.94 m of wire. The regions were not kept.
     - Run record Facing pairs on the south edge: at SS the worst merge-entry endpoint has +78.4 ps and
       the worst SRAM write data +70.9 ps, while the worst path of the block (+65.8 ps) lies inside lane 2.
       Run record Narrow merge sums (release 1.1): the region trial. The sign-off command's slack check.
   * - F3
     - The review estimated by hand that the longest rail stubs lie at the core edges above the SRAM row
       (3.4 um) and cost about 0.2 mV, so the lattice of the SRAMs would not be needed for IR drop.
     - minor
     - None. The flow's grid analysis with the sign-off run's instance power read 1.00% on the trial
       with the SRAMs off the lattice, with every point over 0.5% beside table 3 (x 91 to 93 um), where
       a rail stub of 4.6 um fed a clock leaf buffer. On the lattice it read 0.39%.
     - Run record Facing pairs on the south edge (both trials, estimates), and the sign-off ir check with
       its goal of 1.0% on the routed layout.
   * - F4
     - The floorplan gave the port-register limit as 30 ps, 5% of the period, and two channels as 20.56
       um.
     - minor
     - The sign-off clock check holds port registers within 5% of the period (50 ps for ``clk``, 125 ps
       for ``hclk``), and the project's clock figures hold 30 ps. The channels are 20.49 um with the
       0.074 um gap of F1, as the specification's Macro placement table gives.
     - Run record Facing pairs on the south edge: port-register offsets at SS.
   * - B1
     - The derivation assumed that both selections of the last pair are taken when an entry is allocated.
       A buffer that ran empty and refills within four cycles breaks that: at three lanes and 12 entries
       nothing waits at edges *s* and *s* + 1, three new words arrive in each of cycles *s* to *s* + 3,
       and the last of them waits for 11 selections, a span of 23 cycles against a formula of 22. The
       span assertion would fire on legal input and a smaller width could wrap.
     - medium
     - The derivation adds the case of an idle selection: the waiting entries were then all allocated in
       the last four edges, at most 4 ``LANES`` - 1 ahead, a span of at most 8 ``LANES`` - 1.
       ``merge_span`` takes the larger of the two cases. At 22 entries the full-ring case binds for three
       to five lanes, so the width stays 19 bits at three lanes.
     - Specification, section Merge sum width. The review's own exhaustive search of the ring rules
       found the longest spans 23, 31 and 39 cycles at (3, 12), (4, 16) and (5, 20) lanes and entries,
       which the new formula gives, and 42 at 22 entries for three to five lanes. ``make bound-checks``:
       ``test=hot`` reaches 42 cycles with no assertion, on release 1.1's RTL.
   * - B2
     - The derivation said that the phases other than the second edge of a pair give 1 to 2 cycles less.
       At even depths an entry allocated at the first edge of a pair, with 20 ahead, is read 40 cycles
       later, also a span of 42.
     - minor
     - Corrected: both edges of a pair reach the longest span at even depths.
     - Specification, section Merge sum width.
   * - B3
     - The plan did not say whether an entry is open in its read cycle. If not, the span assertion would
       fire two cycles late and the sum check would miss the read cycle's addend.
     - minor
     - None needed in the RTL: the open bit clears at the end of the read cycle. The specification and
       the assertion's comment now say so, and the exact sum follows the entry's merge enable.
     - ``make bound-checks``: the planted fault of a bank that selects once a frame fails the span
       assertion, and the hot run reaches 42 with none.
   * - B4
     - The assertions were never seen to fail, ``$error`` need not end a run, and nothing checked that the
       hot run reaches the bound.
     - minor
     - ``make bound-checks`` (in CI) plants the sum width cut by one bit and a bank that selects once a
       frame, each of which must fail ``test=hot`` with its own assertion, and fails unless the hot run on
       the real RTL passes and reaches a span of 42. A failed assertion ends the simulator's run with an
       error and fails the sign-off command's bench run.
     - ``make bound-checks``: both faults caught; hot run: span 42 of 42, bin sum 514,626 of 524,287.
   * - B5
     - The specification's area, stall and scan figures still described 25-bit entries, and gave
       ``slot_sum`` as 14 bits where five lanes need 15.
     - minor
     - The figures name their release, and the release 1.1 figures are added.
     - Specification, sections Unit connections, Stall, Area and Scan.
   * - B6
     - "Bit-exact at every port" does not hold in shift mode, since the chains are about 2,200 flops
       shorter. The reset after scan is stated but nothing in the block enforces it, and the bound holds
       only from a reset.
     - minor
     - The claim is for functional mode. The integration notes ask the chip to pulse ``rst_n`` after scan
       and before the next chirp.
     - Integration notes, section Scan. Specification, section Merge sum width.
   * - B7
     - The stall rules did not say whether an entry closes in its read cycle during a stall, or whether
       the registered word matches follow. The bound's "a stall only removes addends" needs the first.
     - minor
     - Stated: in a stall the matches hold and an entry still closes in its read cycle; a match to a
       closed entry no longer hits. This is the design as built since release 1.0.
     - Specification, section Stall. Murphi model, whose bank pipeline advances in stall cycles (good
       run passes), and bench run ``test=stress``.
   * - E1
     - A clearing write whose OKAY completes 20 ``hclk`` cycles before the last beat is accepted: the
       interface said only that either order is correct "near" a chirp's end, so the testbench could not
       tell whether 0 is allowed. The register also changes one cycle after the acceptance, not in it.
     - medium
     - The interface gives the rule at the ports, as the parameter snapshot does: an OKAY before cycle
       *t* keeps the chirp, an address phase after cycle *t* + 1 clears it, and either is correct in
       between.
     - Interface, section Register map. Bench run ``test=length_max`` (writes swept across chirp ends,
       each outcome checked against the rule).
   * - E2
     - Previous maximum 107, a 57-cycle chirp, and a clearing write in the same core cycle as its end:
       the design keeps 57, and a design in which the clear wins gives 0, which is also the outcome of a
       write one cycle later. No test at the ports can tell them apart.
     - minor
     - The rule stays (a clear at the start of a test case must not lose a chirp that ends with it). Built
       with ``LENGTH_MAX_PROBE``, the run finds the core cycle of each write from the register unit's
       decode strobe, checks the exact-collision outcome and fails if no write hit it. The sign-off
       command refuses a bench that reaches into the design, so its runs leave the probe out and cannot
       see this case.
     - ``make eco-probe`` (collisions hit and checked) and ``make test-eco-probe`` (a design in which the
       clear wins fails). Not seen by the sign-off bench runs.
   * - E3
     - The cone copy stops only at registers and ports, so it copies the core reset logic from
       ``rst_n``, ``scan_mode`` and ``u_reset_sync.held`` (an OR2x4, an AND2x6, an INVx11 and six large
       buffers) and loads those nets again.
     - medium
     - Nets that the new netlist builds exactly as the routed database does, back to the same registers
       and ports, with buffers seen through and sizes ignored, are taken from the database (45 nets,
       the core reset among them). Every other base net that a cone reads is read through a buffer of
       its own at the driver, so no base net gains load.
     - ``scripts/eco_cone.py``; sign-off equiv and crossings on the ECO layout; own equivalence of the
       ECO netlist to the patched RTL (run record Longest-chirp register as a functional ECO).
   * - E4
     - The leaves nearest the new flops (``clknet_leaf_4_clk``, ``clknet_leaf_5_clk``) each drive one clock
       gate and no flop, so "the chain of a flop on that leaf" named no chain.
     - minor
     - The new flops go in front of the nearest flop whose gate hangs on the same leaf, a flop of
       ``u_chirp_statistics`` in chain 4.
     - ``flow/eco.tcl`` (SCAN); own scan shift simulation through every chain of the ECO layout.
   * - E5
     - The clock gating and scan figures (14,364 of 14,392 flops gated, chains of 620 and 621) no longer
       hold after the ECO, and sequencer registers hang on ungated leaves with one gate, not under a root
       gate.
     - minor
     - Figures of the ECO layout are given beside those of release 1.1, each named by its release.
     - Specification, sections Clock gating and Scan; README.
   * - E6
     - ``clknet_leaf_5_clk`` gains a sink, the new gate, so a clock net other than the new gate's own
       changes, and ``chirp_length`` to ``rsp_rdata`` has 32.8 ps of hold at FF at that latency.
     - minor
     - The plan names the leaf net, which is rerouted. The sign-off clock-tree comparison reports the new
       gate and flops and not the net, and those 17 cells are listed with their reason.
     - Sign-off frozen and slack checks of the ECO layout.
   * - E7
     - A clearing write held in the bridge when ``hresetn`` falls can still reach the core up to two
       ``clk`` cycles later, which the ports cannot show.
     - minor
     - The interface says such a write may or may not take effect.
     - Interface, section Where requests meet. Bench run ``test=length_max`` (fabric reset in mid-traffic
       accepts either).
   * - E8
     - The AHB-Lite table said a write to a read-only register is ignored, against the clear-on-write of
       CHIRP_LENGTH_MAX.
     - minor
     - The row names the exception.
     - Interface, section AHB-Lite slave.
   * - E9
     - No test covered the register yet. A map of indices up to 14 instead of 10 would answer 0x802C to
       0x8038 with OKAY and pass.
     - minor
     - The testbench patch adds ``test=length_max``, which expects ERROR at 0x802C, and moves
       ``test=bus``'s unmapped register address from 0x8028 to 0x803C.
     - Bench runs ``test=length_max`` and ``test=bus``. Indices 12 to 14 are not accessed.
   * - V1
     - The bench strobes every 4,000 cycles, 3.33 us at 1.2 GHz, while the rig's chirp is 4 us, 4,800
       cycles. With release 1.2's figures the idle ratio is 10.1% over the rig's chirp and 8.6% over the
       bench's, and the design file gave ``clk`` at 1.0 ns to the bench, gate simulation, power and IR runs.
     - serious
     - The grade's design file gives ``clk`` at 0.833 ns, and the project's figures run the workload at the
       design file's period. The idle ratio is judged at both spacings.
     - ``make GRADE=1g2 figures`` (``idle_power_ratio`` and ``idle_power_ratio_rig``) and its planted fault
       in ``test-figures`` (``power_rig_chirp``); sign-off power and IR checks of the grade.
   * - V2
     - At 1.2 GHz an engine draws about 40 mW against 33.5 mW, so the chip grid's estimate rises from 1.3% to
       2.7% to about 1.6% to 3.2%, and the 3% sum could be passed while the block's 0.36% passes its 1%.
     - serious
     - The specification derives the split again (block 0.6%, chip grid 2.4%, with the landing rule), the
       grade's configuration holds ``ir_drop_pct`` to 0.6% as a goal, and the integration notes give the
       grade's current per rail.
     - Sign-off IR check and goal of the grade; specification, section Speed grade at 1.2 GHz, Power and IR
       drop.
   * - V3
     - A locked pending row ``*`` let the released configurations list open items, so a bench failure of a
       1.0 GHz configuration could leave CI green.
     - serious
     - The locked row is ``clutter_engine_1g2:*``. The project's pending list holds no row of the 1.0 GHz
       configurations.
     - Sign-off lock check of every configuration. Tried in a scratch clone of ``11dddfc``: a
       ``clutter_engine:bench`` row fails the lock ("1 pending rows are not on the locked list"), and a
       ``clutter_engine_1g2:bench`` row passes it.
   * - V4
     - Bank 3's write data goes to -71 ps at 0.833 ns. Delaying a bank SRAM's clock takes the delay from its
       input hold at FF, whose repair buffers sit on the same pins, and regions lost 76 ps on release 1.1.
     - serious
     - The specification gives, per SRAM, the write-data, address and read-data setup slack and the input
       hold from the 1.0 GHz layout, uses the clock lever only within the hold's room (about 10 ps), drops
       regions, and names an RTL candidate for each short class.
     - ``scripts/grade_budget.tcl`` on release 1.2's layout and on each trial of the grade (run record
       Speed grade at 1.2 GHz); the grade's sign-off slack.
   * - V5
     - The Makefile hashes every constraint file and the shared settings into the 1.0 GHz stages, and the
       crossing bounds' reason ("one core clock period", 1,000 ps) is false at 0.833 ns.
     - serious
     - The grade's constraints stand in ``constraints/1g2``, outside the 1.0 GHz hash, with the bounds and
       their reasons at 833 ps in ``func``. The 1.0 GHz rebuild is judged by its results.
     - ``scripts/compare_builds.sh`` on the 1.0 GHz rebuild (run record); sign-off exceptions check of the
       grade.
   * - V6
     - The work order kept a missed target open after three attempts, yet asked for the grade's SIGNOFF
       PASS in the release run.
     - minor
     - The 1.0 GHz hand-off must pass. A missed target of the grade leaves it released as not signed off,
       with its pending rows and best figures in the README.
     - Release run of release 1.3.
   * - V7
     - CI did not read the grade's constraints.
     - minor
     - CI runs the grade's bench at its clock, synthesis, placement, equivalence, early sign-off run and
       floorplan check.
     - ``make ci`` steps ``grade-bench`` to ``grade-check``.
   * - G1
     - The pin placer ran again after global placement, so 371 of the grade's 479 pins lay elsewhere than in
       the 1.0 GHz abstract (``ahb_haddr[0]`` at x 145.152 um against 148.800 um).
     - serious
     - The grade takes every pin of the 1.0 GHz abstract as a fixed pin (``flow/grade_1g2_pins.tcl``,
       written by ``scripts/pins_from_lef.py``) and runs no pin placer.
     - ``make GRADE=1g2 grade-checks`` (abstract pins against ``build/eco/final``, 0 differences, and its
       moved-pin test). The grade's LEF equals the 1.0 GHz LEF byte for byte.
   * - G2
     - The figures ran the workload at the bench's default of 1.0 ns, so the full-load window was 3,997 ns
       against a rig chirp of 4,000 ns and an idle power of 14% passed both ratios. The planted test used
       1.2 times the window, not the real chirp.
     - serious
     - The workload runs at the design file's period. The planted test uses ``RIG_CHIRP_NS``, and expects
       the rig's ratio to fail where the chirp is a tenth or more longer than the window, and to read the
       bench's within 0.002 where they are equal.
     - ``make GRADE=1g2 test-figures`` (window of about 3,330 ns, rig's ratio fails) and ``make
       test-figures`` on the 1.0 GHz layouts (ratios equal).
   * - G3
     - Registering ``map_tready``'s select, named as the last resort for its class, sends a beat twice when
       ready rises and loses one when it falls, so the locked ``test=backpressure`` run would fail.
     - serious
     - The candidate is dropped. ``map_tready`` has no RTL candidate, and its lever is the buffer tree to the
       257 output-register selects. The specification's description of ``map_tx`` is corrected.
     - Specification, section Speed grade at 1.2 GHz, Levers; the ``input ports map_*`` class of each
       trial.
   * - G4
     - The views read ``constraints/func.sdc`` by name, ``make signoff`` ran only the 1.0 GHz
       configurations, the power table took 3.0 mW per SRAM for the grade, CI had no grade step, and the
       grade's design file named the 1.0 GHz constraints.
     - serious
     - The views and figures read the grade's constraints and limits file, ``make signoff`` judges the ECO
       layout and the grade, CI runs the grade's steps, and the design file names
       ``constraints/1g2/func.sdc``. Release 1.1's base, no longer a hand-off, keeps ``make signoff-base``.
     - ``make signoff`` from a clean checkout (release run); the grade's view SDC with ``clk`` at 833 ps.
   * - G5
     - The two worst write-data paths of the grade's first layout carry four hold buffers each, worth 107 to
       117 ps at SS, for the SRAM's 50 ps input hold at FF.
     - minor
     - The budget script gives the hold buffers on each bank SRAM's worst write-data path. A candidate that
       shortens the write cycle must put the hold delay on the short branches ahead of the shared tail.
     - ``scripts/grade_budget.tcl`` (column ``hold_bufs``) on release 1.2's layout and on the grade's.
   * - G6
     - The stall also selects the fetch's table address (-31.0 ps) and the merge buffers' valid bits, free
       counts and open bits, which lie in the merge-to-merge class (-54.9 ps), and five short classes had no
       candidate.
     - minor
     - The specification counts the stall's shortfall as -54.9 ps and names candidates for the fetch, the
       merge buffers' own state and the lane stages.
     - Specification, section Speed grade at 1.2 GHz, Budget and Levers. The budget script does not split
       the merge class by the stall.
   * - G7
     - The grade's shift mode bounded the crossings to 833 ps, against 1,000 ps in the 1.0 GHz grade's, with
       a reason that holds only in ``func``.
     - minor
     - Each mode sets its bound: 833 ps in ``func`` and the 1.0 GHz grade's 1,000 ps in ``shift``, each with
       its reason.
     - Sign-off exceptions check of the grade; ``constraints/1g2/shift.sdc``.
   * - G8
     - The specification said the integration notes state the landing rule and current per rail, which they
       did not, and the chip grid's estimate was scaled without its basis.
     - minor
     - The integration notes give the grade's power, current per rail and IR split, with the landing rule
       for both grades and the basis of the estimate.
     - Integration notes, section Speed grade at 1.2 GHz; the grade's IR goal.
   * - G9
     - The GDS writer stamps the time, so no GDS rebuilds byte for byte.
     - minor
     - The GDS is written without time stamps from release 1.3 on. Older GDS files are compared record by
       record with their dates set aside (``scripts/gds_compare.py``).
     - ``scripts/compare_builds.sh`` (run record); a second build of the same checkout.
   * - G10
     - The budget said 166.7 ps where the locked period loses 167 ps, and labelled ``map_tready``'s class
       as the skid select and the FIFO.
     - minor
     - Corrected.
     - Specification, section Speed grade at 1.2 GHz, Budget.

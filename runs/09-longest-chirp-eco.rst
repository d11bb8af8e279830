Longest-chirp register as a functional ECO (release 1.2)
========================================================

Release 1.2 adds CHIRP_LENGTH_MAX at 0x8028, the longest chirp since the core reset or the last write
to it (interface, section Register map), as a functional ECO on the routed layout of release 1.1. The
RTL, testbench and flow of release 1.1 stay as they are and still build the base layout. The RTL change
is ``eco/rtl.patch``, the new bench run is ``eco/tb.patch``, and ``make eco`` applies both to a copy in
``build/eco/src``, synthesizes it and runs one scripted stage on the base's routed database. The layout
below was built by ``make eco`` of commit ``ca8eab2``.

.. image:: eco-9.png

The red marks are the cells that the ECO added, each drawn larger than its cell so that it shows.

Review
------

Before the ECO ran, a reviewer with only the requirements, the specification, the interface and the RTL
patch worked cases through the register and the ECO plan (rows E1 to E9 of the design review). It found
no fault in the RTL. The two medium findings were in the interface text and the plan. E1: the interface
did not say at the ports which clearing writes near a chirp's end may read back zero. E3: the cone copy
rebuilt the core reset from ``rst_n`` and ``scan_mode``. Both were fixed before the sign-off runs below,
and each row names its test.

Cone
----

The patched RTL synthesizes to 86,486 cells with the base's script, against 87,638 for release 1.1:
a small change moves synthesis' choices across the whole netlist, which is why the ECO carries cones and
does not take the new netlist. The registers whose next state changed are the 16 new flops,
``u_regs.fault`` (word index 10 is now mapped) and ``u_regs.rsp_rdata[15:0]`` (the read select), listed
in ``eco/registers.txt``. ``scripts/eco_cone.py`` walks each one's fan-in in the new netlist back to
registers, macros and ports, and writes the edits::

    eco_registers_added 16
    eco_registers_changed 17
    eco_clock_gates_added 1
    eco_cells_copied 334
    eco_nets_shared 45

A net of the new netlist whose logic the routed netlist builds in the same way, back to the same
registers and ports, with buffers seen through and drive strength and Vt ignored, is taken from the
database. 45 nets are shared so, among them the core reset. Every other base net that a cone reads gets
a buffer of its own at its driver (517 taps), so no base net gains load. The first version matched
shared nets on the base's synthesized netlist and took them from the database by name; on that layout
the sign-off command's equivalence check failed ``u_regs.rsp_rdata[15:0]`` (16 of 14,410 registers).
Repair had changed the database after synthesis, and matching on the routed netlist itself mended it. The gates of the old cones that drive
nothing afterwards are removed, 126 of them.

Clock gate and scan
-------------------

The new gate takes its clock from the nearest leaf of the ungated ``clk`` tree that already feeds a
gate, ``clknet_leaf_5_clk`` (4.0 um away), beside the gate of ``u_chirp_statistics``. It clocks 16 flops
over placed wires and is sized up from ICGx2 to ICGx4 before placement. A first layout with the
synthesized size and without taps had 84.9 ps of worst clock-pin slew at SS, against 60.3 in release
1.1, and the copied read select loaded the read-data flops of bank 3 with 9 fF more, which took
57 ps from the bank's worst setup path. The taps and the gate size brought both back to the base's
values.

The 16 flops are scan flops, stitched in front of ``u_chirp_statistics``' first flop in chain 4, which
becomes 16 flops longer. 16 more inverting links keep the chain's polarity. The chain file
``build/eco/route/scan_chains.tsv`` is written by the stage.

Placement, routing and repair
-----------------------------

Every base cell is locked and marked do-not-touch, so repair can add buffers but cannot size or move a
base cell. The new cells start at the mean place of the pins they share and the detailed placer puts
them in free sites. Around ``u_regs`` the rows are full, and 100 cells landed more than 12 rows from
their first place (the furthest 22.6 um). The wires of every net whose pins changed are removed, and
incremental global routing and the detailed router route them again, with the base's layers and
adjustments.

Repair ran on placement (27 slew buffers, 3 hold buffers, setup repair on the new paths) and on the
extracted layout (76 hold buffers to the routed target of 10 ps at FF, which the base keeps). Hold is
then judged again on OpenROAD's extraction with the sign-off command's via resistances, in a session
that reads that SPEF for each corner and takes 1 ps more hold uncertainty at the SRAM clock pins:

- On release 1.1 the flow read +11.0 ps where sign-off read +9.2 ps, at two table-SRAM data pins. Timed
  one factor at a time, the place-and-route tool's own extraction reads the launch and capture clock
  nets' capacitance apart from OpenROAD's (1.16 ps), and its timer gives the BUFx12f that drives the
  SRAM clock pin 0.6 ps less delay than OpenSTA does on the same SPEF (0.67 ps). One or two corners in
  the session and the Liberty copies changed nothing, and the SRAM's derate does not enter these paths. OpenROAD on the routed DEF with the via resistances gives
  +9.18 ps there, as sign-off does.
- On the ECO layout this session found no end under 10 ps and added no buffer.

The stage's report (``build/eco/route/reports``), with the sign-off command's ``[frozen]`` figures of
the same layout:

==============================================  ==========================  =========================
figure                                          stage (flow's report)       sign-off frozen check
==============================================  ==========================  =========================
cells added                                     971                         971
cells removed                                   126                         126
cells resized / moved                           0 / 0                       0 / 0
nets rerouted                                   3,188 (nets whose wires     2,120
                                                were removed)
cells added, by kind                            16 scan flops, 1 clock
                                                gate, 334 copied gates,
                                                517 boundary taps, 27
                                                slew and 76 hold buffers
global-route overflow (gcell edges)             6, in the incremental
                                                session's report
router markers                                  0
setup / hold, flow's timer, OpenROAD's          +96.3 at SS / +11.1 at FF
extraction
==============================================  ==========================  =========================

The base's figure of 156 overflowing gcell edges comes from its full global route, after repair on
global routes. The ECO's incremental session reports only the edges over which it routed, 6, each one
track over the adjusted capacity, five of them at x = 206 and 239 um within 15 um of the south edge and
one at y = 80 um. The two figures are not of the same kind.

``make eco-overflow`` (commit ``a0e8332``, after the layout) counts both layouts the same way:
``flow/overflow_count.tcl`` drops every signal net's wires and the stored route markers in its session,
routes all nets afresh on M2 to M7 with the flow's 25% adjustment, and counts the markers of that route:

==============================  ===========  ===========
fresh global route, whole die   release 1.1  ECO layout
==============================  ===========  ===========
nets routed                     108,982      109,827
overflowing gcell edges         122          144
==============================  ===========  ===========

The ECO adds 22 edges (18%), each one track over the adjusted capacity, as are the base's. The added
edges lie where the ECO's cells went: within 20 um of the south edge at x = 200 to 240 um (23 against 9
in the base) and at x = 180 to 200 um, y = 60 to 100 um (13 against 3). Two fresh routes of nearly the
same nets share only 47 of their marked edges, so a single edge says little; the count and where the
counts moved are the figure. The detailed router left no marker on the ECO layout, and the sign-off
command's routing check passed.

``make eco`` repeats: two runs of the stage at eight threads wrote byte-identical DEF files. The stage
takes about 13 minutes at eight threads, of which the cone script takes one, the edits, placement,
routing and repair two, and OpenROAD's extraction and timing the rest.

Sign-off
--------

The ECO configuration ``signoff/clutter_engine_eco1.toml`` includes the same locked limits file as the
base's. Its ``[frozen]`` table starts from the base's routed DEF and keeps pins, pin order, outline,
placement and clock tree, with the 17 added sequential cells and the 126 removed gates listed under
``except``. Its own goals bound the ECO's size:

==================  =====  ===========================================================================
figure              goal   derivation
==================  =====  ===========================================================================
``cells_added``     1,100  351 cone cells (16 flops, a gate, 334 gates) and one tap per base net that a
                           cone reads (517), with room for about 230 repair and hold buffers
``cells_removed``   150    the gates of the old read-data and fault cones that nothing else reads (126)
``cells_resized``   0      base cells are not sized
``cells_moved``     0      base cells are locked
``nets_rerouted``   2,500  about two nets for each added cell, with the base nets that gained a pin
==================  =====  ===========================================================================

The whole sign-off run of the ECO configuration was not made. Its checks ran in two scoped runs with
``--record``, each into a folder of its own, which together cover every check of the whole run. The
layout checks, ``--only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,
antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt``, ran with
five jobs in 100 minutes::

    PASS  structure    7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  frozen       6 of 6 items passed, 861 s
    PASS  lvs          7 of 7 items passed, 1146 s
    PASS  rtl          7 of 7 items passed, 1566 s
    PASS  electrical   13 of 13 items passed, 2397 s
    PASS  slack        39 of 39 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 3928 s
    PASS  clocks       16 of 16 items passed, 5604 s
    PASS  routing      6 of 6 items passed, 6000 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=86478 cell_area_um2=15306 wire_length_um=1.0506e+06 setup_slack_ns=0.096348
    hold_slack_ns=0.011118

and the frozen check::

    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass clock_tree: 0 changes
    pass listed: 0 frozen.except names that match no change
    note placement: frozen.except allows 126 changes
    note clock_tree: frozen.except allows 17 changes
    cells_added=971 cells_removed=126 cells_resized=0 cells_moved=0 nets_rerouted=2120

The worst setup path at SS is the base's, from bank 3's write-sum register into its SRAM's write data
(+96.3 ps, +96.7 ps in release 1.1). The worst hold at FF is +11.1 ps into a scan input of the bridge,
and the table-SRAM data pins that read +9.2 ps in release 1.1 now read +15.2 ps or more, since the ECO's
hold repair on its own extraction buffered them. Clock-pin slew is 41.4 ps at TT, port skew 11.5 ps,
and the ``clk`` arrival 270.7, 205.9 and 170.1 ps at SS, TT and FF.

The bench, power and goal checks, ``--only lock,design,bench,coverage,mutants,gatesim,power,ir,placement,
frozen,goals``, ran with three jobs in 112 minutes, beside the first::

    PASS  bench        12 of 12 items passed, 1328 s
    PASS  coverage     3 of 3 items passed, 2341 s
    PASS  power        4 of 4 items passed, 3958 s
    PASS  ir           2 of 2 items passed, 4992 s
    PASS  gatesim      16 of 16 items passed, 6341 s
    PASS  mutants      2 of 2 items passed, 6721 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       12 figures were written to runs/signoff.csv, not compared

All eight bench runs pass on the patched RTL and on the synthesized and routed netlists from three
random starts and from all ones. The draw of mutants on the patched RTL holds none in the new logic;
all 30 and all 20 control mutants are caught. Power is 47.29 mW on the workload at TT, of which 9.56 mW
are standard cells and the rest the SRAMs counted twice (Liberty and configured figure), and the
static drop is 0.30% on VDD and 0.28% on VSS.

On the base configuration, whose RTL, layout and flow did not change, only the bench checks ran again
after the hot run changed (``--only lock,design,bench,coverage,mutants,gatesim``, three jobs, 75
minutes): all passed, mutants 30 of 30 and 20 of 20 with mutant 96 caught by ``test=hot``, gatesim 14 of
14, lines 99.4% and branches 99.3%.

Before and after
----------------

"Sign-off" is the release run of release 1.1 (commit ``36081dc``) and the scoped runs of the ECO
layout above; "own" the project's scripts.

==========================================  =========================  =========================
figure                                      run 08 (release 1.1)       run 09 (release 1.2, ECO)
==========================================  =========================  =========================
synthesized cells (sign-off's count)        87,638 (87,630)            86,486 (85,803), patched RTL
routed cells                                100,978                    101,823
flops / clock gates                         14,392 / 482               14,408 / 483
utilization, routed                         55.9%                      56.1%
wire (sign-off)                             1,029,084 um               1,050,618 um
setup, func, SS / TT / FF (sign-off)        +96.7 / +259.7 / +325.6    +96.3 / +258.9 / +326.7
hold, func, SS / TT / FF (sign-off)         +37.2 / +22.3 / +9.2       +37.2 / +22.3 / +11.1
hold at SRAM pins, FF (sign-off)            +9.2                       +15.2
setup, shift, SS (sign-off)                 +639.6                     +639.2
port skew, clock slew TT (sign-off)         11.1 ps, 41.2 ps           11.5 ps, 41.4 ps
standard cells, full / idle (own)           9.507 / 0.810 mW           9.425 / 0.810 mW
idle ratio (own)                            8.5%                       8.6%
gated flops (own)                           14,364 of 14,392           14,380 of 14,408
SPEF total capacitance                      176.1655 pF                180.7598 pF
mutants, all / control (sign-off)            30 of 30, 19 of 20         30 of 30, 20 of 20
coverage, lines / branches                  99.4% / 99.3%              99.4% / 99.3%
power, standard cells / total (sign-off)    9.52 / 47.25 mW            9.56 / 47.29 mW
static IR drop, VDD / VSS (sign-off)        0.30% / 0.28%              0.30% / 0.28%
==========================================  =========================  =========================

The wire grew by 21,500 um (2.1%), in the nets of the added cells and the base nets that gained a
tap, and the extracted capacitance by 4.6 pF.

Own checks
----------

``make eco-checks`` runs the project's checks of ``make signoff`` on the ECO layout, with their
results under ``build/eco``. They ran on the layout of commit ``ca8eab2`` (the views with four jobs):

==============================  ===================================================================  ========
check                           result                                                               time
==============================  ===================================================================  ========
``eco-equiv-route``             patched RTL equal to its synthesis (mode replace), routed netlist    88 s
                                equal to that synthesis (mode settled)
``scan-shift``, its test        24 of 24 chains pass; with chain 7 cut, 23 of 24                     25 s
``reset-state``, its test       6 of 6 control outputs known; with ``ahb_hresp``'s flop cut, 5 of 6  16 s
``eco-probe``, its test         the length_max run with its probe passes and hits 3 exact            11 s
                                collisions; with the clear made to win it fails at each
``eco-abstract-pins``, test     every pin, layer and shape and the outline equal release 1.1's;      4 s
                                with ``ahb_hsel`` moved 2 um, fails on that pin alone
``figures``, ``test-figures``   idle ratio 8.6% (0.810 of 9.425 mW at TT), 14,380 of 14,408 flops    2,422 s
                                gated, no SLVT cell, clock figures below; each planted fault caught
``views``                       LEF 477 of 477 pins, Liberty within 0.85 ps of flat timing, six      2,411 s
                                constraint views within 0.000 ps of sign-off's slacks, 24 chains
                                and 14,406 scan flops traced
``views-spef-compare``          180.7598 pF against sign-off's 180.7598 pF at each corner            103 s
``power-groups``                standard cells 9.426 mW in our four-state run against 9.563 mW in    31 s
                                sign-off's; the SRAM figures match sign-off's
==============================  ===================================================================  ========

Clock insertion without derates, from the driving cell's input: ``clk`` 270.1, 205.5 and 169.8 ps at SS,
TT and FF (release 1.1: 269.9, 205.3 and 169.6), ``hclk`` 142.0, 104.4 and 83.5 ps, unchanged. The
sign-off command's arrival is 270.7, 205.9 and 170.1 ps for ``clk``. Port-register offsets are at most
14.2 ps for ``clk`` and 2.6 ps for ``hclk``.

The equivalence chain of the ECO first ended with no answer: the routed netlist against the patched
synthesis in mode settled left 8,434 clock points undecided. That was the layout whose shared nets were
wrong (section Cone); on the mended layout the proof passed in 45 s.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit ``b2221ce``, whose layout
inputs are those of ``ca8eab2``, with an empty build folder. ``make final eco`` built both layouts there
in 516 s at eight threads. An earlier clean clone of ``31a7abf``, with the same layout inputs, had
rebuilt both layouts from an empty folder into the same files as the ones judged above (DEF, netlists,
scan chains and LEF byte for byte; GDS and SPEF apart from their dates). The slacks, cell counts, wire
length, power and ``[frozen]`` figures of both sign-off runs below equal those of the runs before them
(run 08's release run and the ECO's scoped runs above).

The first attempt did not finish. The project's checks that need no sign-off report were started by
the same make targets in the same build folder beside the two sign-off runs, and memory ran out six
minutes in: the kernel's out-of-memory killer ended the ECO configuration's run, whose main process
then held 11.7 GB. The command was started again with nothing beside it, and the two runs side by side
then used up to 37 GB of the machine's 47 GB. The checks beside the first attempt (base:
``bound-checks``, ``equiv-route``, ``scan-shift``, ``reset-state``, ``figures`` and their tests, 22
minutes, and the views, 21 minutes; ECO: ``eco-checks`` without the power groups and the SPEF
comparison, 44 minutes) all passed, except that the views' comparisons with sign-off's slacks stopped
for want of the sign-off reports. ``make signoff`` then found the equivalence proofs, the figures'
simulations and power runs and the views' timer sessions up to date; the scan and reset simulations,
the probe, the planted-fault tests, the power groups and the comparisons with sign-off's reports ran
again inside it.

The command took 145 minutes: the two sign-off runs side by side with three jobs each, 127 and 132
minutes, then 14 minutes of the project's checks. Base configuration, ``signoff/clutter_engine.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 324 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  bench        11 of 11 items passed, 559 s
    PASS  placement    4 of 4 items passed, 705 s
    PASS  equiv        6 of 6 items passed, 939 s
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  coverage     3 of 3 items passed, 1588 s
    PASS  grid         7 of 7 items passed, 1739 s
    PASS  electrical   13 of 13 items passed, 2603 s
    PASS  parasitics   3 of 3 items passed, 2606 s
    PASS  slack        39 of 39 items passed, 2609 s
    PASS  corners      11 of 11 items passed, 2609 s
    PASS  macros       7 of 7 items passed, 2960 s
    PASS  power        4 of 4 items passed, 5804 s
    PASS  exceptions   3 of 3 items passed, 5942 s
    PASS  constrained  19 of 19 items passed, 5942 s
    PASS  clocks       16 of 16 items passed, 5942 s
    PASS  sdc          21 of 21 items passed, 5942 s
    PASS  gatesim      14 of 14 items passed, 6098 s
    PASS  routing      6 of 6 items passed, 6372 s
    PASS  ir           2 of 2 items passed, 6380 s
    PASS  drc          3 of 3 items passed, 7503 s
    PASS  mutants      2 of 2 items passed, 7610 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... synth_cells=87630 ... wire_length_um=1.0291e+06 power_mw=47.247 period_ns=1
    setup_slack_ns=0.096677 hold_slack_ns=0.009176 ...
    SIGNOFF PASS clutter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants 30 of 30 and 20 of 20 (mutant 96 of release 1.1 caught), lines 99.4% and branches 99.3%.

ECO configuration, ``signoff/clutter_engine_eco1.toml``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 191 s
    PASS  crossings    6 of 6 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 394 s
    PASS  frozen       6 of 6 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  bench        12 of 12 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 939 s
    PASS  macros       7 of 7 items passed, 1224 s
    PASS  placement    4 of 4 items passed, 1649 s
    PASS  coverage     3 of 3 items passed, 1650 s
    PASS  electrical   13 of 13 items passed, 2190 s
    PASS  parasitics   3 of 3 items passed, 2193 s
    PASS  slack        39 of 39 items passed, 2197 s
    PASS  corners      11 of 11 items passed, 2197 s
    PASS  power        4 of 4 items passed, 3537 s
    PASS  ir           2 of 2 items passed, 5052 s
    PASS  routing      6 of 6 items passed, 6072 s
    PASS  exceptions   3 of 3 items passed, 6503 s
    PASS  constrained  19 of 19 items passed, 6503 s
    PASS  clocks       16 of 16 items passed, 6504 s
    PASS  sdc          21 of 21 items passed, 6504 s
    PASS  gatesim      16 of 16 items passed, 7067 s
    PASS  drc          3 of 3 items passed, 7873 s
    PASS  mutants      2 of 2 items passed, 7937 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... synth_cells=86478 ... wire_length_um=1.0506e+06 power_mw=47.288 period_ns=1
    setup_slack_ns=0.096348 hold_slack_ns=0.011118 ...
    SIGNOFF PASS clutter_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check read 0 changes on pins, pin order, outline, placement and clock tree beyond the listed
exceptions, with cells_added=971, cells_removed=126, cells_resized=0, cells_moved=0 and
nets_rerouted=2120 against the goals 1,100, 150, 0, 0 and 2,500.

The project's checks of ``make signoff`` after the two runs, in the same build::

    base: scan_shift 24 of 24 chains; reset_four_state 6 of 6; idle_power_ratio 0.085, gated_flops_share
          0.9981, slvt_share 0.0000; Liberty worst_difference_ps 0.85; six constraint views
          worst_difference_ps 0.000; SPEF total_ours_pf 176.1655 at each corner; power groups
    eco:  eco-equiv-route, scan-shift, test-scan-shift, reset-state, test-reset-state, eco-bench-cases,
          eco-probe, test-eco-probe, figures, test-figures, power-groups, views, views-spef-compare,
          eco-abstract-pins, test-eco-abstract-pins: all passed; idle_power_ratio 0.086, Liberty
          worst_difference_ps 0.85, six constraint views 0.000, SPEF 180.7598 pF at each corner
    make signoff: exit 0

Every planted-fault test failed as it should. ``make eco-overflow`` on the two layouts of this run counted
122 and 144 overflowing gcell edges, as before.

What failed or went unchecked
-----------------------------

- The first attempt at the release run ran out of memory with the project's checks beside the two
  sign-off runs (section Release run); the second, with nothing beside them, passed. The project's
  checks that had passed beside the first attempt were found up to date by the second and not run
  again; their planted-fault tests ran again.
- The sign-off bench runs cannot see the exact collision of a clearing write with a chirp end, because
  the sign-off command refuses a bench that reaches into the design. ``make eco-probe`` checks it in a
  build with the probe, where a design in which the clear wins fails (``make test-eco-probe``).
- The first ECO layout took shared nets from the base's synthesized netlist by name, and the sign-off
  equivalence check failed 16 registers on it; the layout judged here is the mended one.
- The ECO's incremental session counted overflow over its rerouted nets alone (6 gcell edges). The
  whole-die count of ``make eco-overflow`` (144 against 122 for release 1.1, section Placement,
  routing and repair) came after the layout, with a fresh route that is not the flow's own route of either layout.
- 100 new cells were placed more than 12 rows from their first place, since the rows around
  ``u_regs`` are full; timing was met with them there.
- DRC ran on part of the die. After the release run, the sign-off command's DRC check ran alone on
  the ECO layout of that run with seeds 2 to 12 (``signoff run signoff/clutter_engine_eco1.toml --only
  drc --seed N -j 3``, each into a folder of its own, four or five side by side, 24 to 28 minutes
  each); each passed on 105 windows with no judged marker. With the release run's draw, the twelve
  draws covered 328 of the die's 522 windows, and 78 of the 95 windows that hold a cell added by the
  ECO. ``scripts/drc_windows.py --die 280.692 175.5 --grid 29 18 --def build/eco/route/clutter_engine.def
  --cells build/eco/route/added.txt RUN_FOLDERS`` counts them from the windows' clipped GDS files on a
  29 by 18 grid of the die; it failed, as it should, on grids of 26 by 16, 30 by 18 and 29 by 17, on a
  folder with no window and on a listed cell that the DEF does not place. The other 194 windows, 17 of
  them with added cells, were not checked.
- The SRAM figures rest on its typical-only Liberty view and are estimates.

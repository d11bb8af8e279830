Chirp budget, core reset and handshake bounds (release 1.4)
===========================================================

Release 1.4 mends three faults of release 1.3 in the RTL and the constraints, and lays out both hand-offs
again from the repaired sources: the 1.0 GHz grade as a new base layout with the ECO of release 1.2 on
it (``make final eco``), and the 1.2 GHz grade from scratch (``make GRADE=1g2 final``). The layouts
below were built at commit ``783e184``; the later commits of this record change no input of their
stages.

.. image:: route-11.png

The 1.0 GHz base layout, its cells coloured by unit. The grade's layout is ``route-11g.png`` and the
ECO's cells on the base are in ``eco-11.png``.

Chirp budget on a side-looking road grid
----------------------------------------

A side-looking sensor's road grid (patch 16 r + k at range r and 50 + 80 k / 15 degrees from the
direction of travel, 20 m/s, yaw 0.1 rad/s, bin factor 2.0, reflectors at +4 and +8) took 5,630 cycles
at three lanes and 4,075 at five, so the strobe after it was an overrun. The Doppler bins of a ring run
about one and a half times round the 32 bins, so each of the ring's 24 words in one bank comes back
about eight patches later. The 22 entries of a bank could not hold that working set: the older entries
were read before the repeat, each repeat took a new entry and a further read-modify-write, and while the
bank was full the stall froze every lane. The sizing had taken ring orders in which the repeats of a
word come together.

The depth is now 28. The reference model takes the grid as case road_side and adds 800 seeded road
grids (model/README.rst, section Workload cases), half of them with every ring in one bank, the hardest
family. The smallest depth at which every road case ends within 3,700 cycles is 26 at three lanes and
24 at four and five; 28 keeps two entries above it because the grids are a sample. A hill climb from the
worst grids, run outside the repository and not committed, reached 3,511 cycles at 28 entries and three
lanes, still within 3,700.

===========================  ==========  ==========  ==========  ==========
chirp cycles, three lanes    E=22        E=24        E=26        E=28
===========================  ==========  ==========  ==========  ==========
road_side, model             5,630       2,591       2,591       2,591
road_side, bench             5,630                               2,591
road grids, worst, model     5,719       3,782       3,358       3,278
all-Doppler rings, model     3,223       2,590       2,590       2,590
===========================  ==========  ==========  ==========  ==========

The bench rows are ``test=workload``, which now loads road_side's table after the ring scene and prints
``FIGURE side_chirp_cycles``. On the RTL of commit ``6da7751`` (22 entries) it fails::

    NOTE chirp from cycle 269181: 5630 cycles
    FIGURE side_chirp_cycles 5630
    FIGURE chirp_cycles 5630
    ERROR 280624.252 ns: longest chirp 5630 cycles, limit 3900
    BENCH FAIL 1 errors

and passes at 28 entries with 2,591 cycles, the model's figure. The merge span grows to 54 cycles and
the partial sums to 20 bits. ``test=hot``'s lead round now closes a lap of 28 entries, and the hot run
reaches the longest span again (``make bound-checks``: span 54 of 54 cycles, bin sum 661,662 of
1,048,575).

==============================  ==========  ==========
synthesis at 1.0 GHz            1.3         1.4
==============================  ==========  ==========
flops                           14,392      17,160
cells                           87,638      104,652
clock gates                     482         554
merge buffers and banks, flops  9,444       12,212
==============================  ==========  ==========

Core reset during a table write
-------------------------------

``reset_sync`` set both of its flops as soon as ``rst_n`` fell, so ``core_reset`` rose at any point in a
cycle and drove the synchronous resets of about 1,500 registers unsynchronized. At the first edge after
the fall each register took its reset value or its next value depending on when the reset reached it.
The table command registers could then hold a reset address beside the live enables of a write, and the
SRAM wrote patch 8's word over patches 0 and 1 at the next edge.

Both flops now sample ``rst_n`` without an asynchronous set, so ``core_reset`` rises two edges after
``rst_n`` falls, just after an edge, and its tree reaches every register within the cycle as a timed
path. ``ego_tready`` and ``map_tvalid`` are ANDed with ``rst_n`` as well, so they still fall with the
pin. The two flops are now scan flops like the others. The constraints give ``rst_n`` a zero input delay
on ``clk``: without it the synchronizer's D pin was an unconstrained endpoint and placement stopped. A
first trial took the input delay from the port budget helper, which counts from the clock's mean
arrival (307 ps); the path from ``rst_n`` to ``ego_tready`` then missed its 550 ps and repair swapped
8,312 cells to SLVT before filler placement failed on them. The delay now counts from the clock's edge
at the port, and no SLVT cell is used.

``tb/reset_race_tb.sv`` (``make reset-race``) cuts eight table writes with ``rst_n`` falling 20 to 280 ps
before the edge that loads each write, and compares all 1,024 table words after each reset. A reset that
rises within a cycle is modelled as reaching the table address register one edge before every other
register. On the RTL before the change::

    NOTE cut 1: 1 of 1024 table words differ
    ERROR 123861.712 ns: cut 1: table 0 word 0 holds d5a555bf24871f08cafef0011c410c78, expected
    fc46c2446ccd253fb4a0aff063849488
    reset_race: 8 cuts, 8 raced edges, 28 errors

and after it ``reset_race: 8 cuts, 0 raced edges, 0 errors``. The planted fault
``scripts/faults/reset_async.patch`` restores the asynchronous set and must fail the run.

Handshake bounds
----------------

After a fabric reset that is low for two ``hclk`` edges, the ``ack`` synchronizer is cleared at 2.5 ns
and first samples ``ack`` at 5 ns. The core end drops ``ack`` at the third core edge after ``req`` has
reached its synchronizer, so ``ack`` is gone by the two crossing delays and three core periods. With
both crossings bounded to 1,000 ps that is 5 ns at 1.0 GHz, no margin at all. The ``req`` and ``ack``
crossings are now bounded to 500 ps each at 1.0 GHz and 750 ps in the 1.2 GHz grade's functional mode,
so a stale ``ack`` is gone 1 ns before the 5 ns edge in both grades. ``link_clear``, ``link_down``, the
held words and ``rst_n`` keep one core period. The timing of the bounds in sign-off is the test (section
Sign-off runs).

Layouts
-------

The new netlist placed its pins again, and 334 pin shapes of the 1.0 GHz abstract moved along their
edges, so its LEF no longer equalled the grade's or release 1.3's. Both grades now take every pin from
``flow/grade_1g2_pins.tcl``, and both LEFs equal release 1.3's byte for byte.

=====================  ==========  ==========  ==========  ===========  ========  =====  ========  ======
layout                 stage       setup (ps)  hold (ps)   utilization  overflow  DRC    cells     SLVT
=====================  ==========  ==========  ==========  ===========  ========  =====  ========  ======
1.0 GHz, pins placed   placement   +95.5 (i)   n/a         61%          n/a       n/a    116,107   0
1.0 GHz, pins placed   routed      +39.1       +10.4 (FF)  62.0%        115       0      120,521   0
1.0 GHz base           placement   +102.1 (i)  n/a         61%          n/a       n/a    116,314   0
1.0 GHz base           routed      +62.9       +13.8 (FF)  62.5%        59        0      122,492   0
1.0 GHz ECO            routed      +71.2 (e)   +13.7 (FF)  62.7%        1 (g)     0      123,324   0
1.2 GHz grade          placement   +46.2 (i)   n/a         63%          n/a       n/a    126,638   0
1.2 GHz grade          routed      +33.1       +11.6 (FF)  65.2%        102       0      136,256   0
=====================  ==========  ==========  ==========  ===========  ========  =====  ========  ======

(i) ideal clocks, against the placement's setup margin of 50 ps. The routed figures are the flow's timer
on its own extraction, setup at SS and hold at FF. (e) the ECO stage's timer on OpenROAD's extraction
with sign-off's via resistances (+62.8 ps and +13.8 ps on the flow's own). (g) the incremental global
route of the ECO's changed nets alone. The ECO added 953 cells (16 scan flops and a clock gate among
them), removed 121 gates of the old read-data and fault cones and rerouted 3,101 nets (nets whose wires
were removed), against 971, 126 and 3,188 on release 1.1's base. The rows with pins placed are the first build of the
1.0 GHz grade, whose abstract moved; it was not kept. The grade's second build, after the pin change,
repeated its first to the last figure.

Mutants
-------

The changed RTL moved three drawn mutants, and the bench does not catch them. The bars still pass (29 of
30 and 18 of 20 in CI's run of the sign-off command on commit ``8be36c0``), but each survivor is open:

* Mutant 15, ``scan_mode`` stuck at 1 in ``reset_sync``'s OR term, gives back the asynchronous
  assertion through the pin. Only the timing of a core reset against a table write shows it, which the
  sign-off bench, with zero delays and no reference into the design, cannot see. ``tb/reset_race_tb.sv``
  catches it: with that change alone it reports 8 raced edges and 28 errors.
* Mutants 92 and 97 hold bit 1 of the high part of bank 3's entry 24, bin 2, and bit 5 of bank 1's
  entry 16, bin 0, at zero. No run puts 32,768 into that bin of entry 24, and the hot run's lead entry
  (entry 16 of bank 1) collects about 147,000, below the 524,288 that bit 5 needs. Entries 22 to 27 are
  new, and the hot run's larger sums fall in other entries.

Own checks
----------

On the layouts of ``build/`` (built at seven threads; the release run's build at eight gave the same ECO
figures, +71.2 and +13.7 ps), ``make eco-checks`` and ``make GRADE=1g2 grade-checks`` ran every check
that needs no sign-off report, and all passed: equivalence of the placed and routed netlists, scan shift
through 24 chains with its planted cut, the four-state reset run with its planted fault, the
``length_max`` probe, the abstract's pins (0 differences from the 1.0 GHz abstract), the figures with
their planted faults and the power groups. The views and their comparisons need the sign-off run's
reports and did not run.

=============================  ==============  ==============
figure (ours)                  1.0 GHz ECO     1.2 GHz grade
=============================  ==============  ==============
idle power, bench spacing      7.7%            6.6%
idle power, rig's 4 us chirp   7.7%            7.8%
flops behind clock gates       99.8%           99.8%
SLVT share                     0               0
``clk`` insertion at SS        285.6 ps        282.3 ps
port registers to the mean     12.1 ps         20.6 ps
=============================  ==============  ==============

Release run
-----------

The first release run, from a clean clone of ``783e184`` on the previous working day, was stopped after
four hours of its two sign-off runs, with two jobs each, with gate simulation, mutants, routing, clocks
and DRC unfinished; every check that had ended passed. Commit ``f34e5c2`` gives each sign-off run five
jobs.

The second release run started at 12:43 from a clean clone of ``f34e5c2`` with an empty build folder.
Its builds ran side by side, ``make final eco`` and ``make GRADE=1g2 final`` (19 and 6 minutes at eight
threads), and ``make signoff SIGNOFF_FLAGS=--release`` then found them current and started both sign-off
runs at 13:02. They ended after 12,163 s (3 h 23 min). Used memory peaked at 46.5 GB with 6.6 GB more
in a swap file made for the run, at 13:18, while both runs timed every corner.

The views of both layouts, made early from the sign-off runs' parasitics and timing while those runs
went on, stopped on the ECO layout: ``map_tvalid`` now falls with ``rst_n`` through a gate, so its flat
timing had two worst paths and the arcs script refused it. Commit ``75800b8`` reads the arcs from
``rst_n`` to ``ego_tready`` and ``map_tvalid`` on their own and keeps them out of the clocked output arc.
The clone was fast-forwarded to it during the sign-off runs, which read no file that it changes, so the
project checks after them ran with it. ``make GRADE=1g2 equiv equiv-route`` and the ECO's routed
equivalence were also run in the clone ahead of ``make signoff``, which then found them current.

Every check of both sign-off runs passed but one, ``record``, which compares the run's main figures with
``runs/signoff.csv``. The file still held the figures of releases 1.2 and 1.3 (synthesis 86,478 cells,
setup +96.3 ps and 47.29 mW on the ECO layout), and it had no row for the new figure
``bench_side_chirp_cycles``, so both verdicts are ``SIGNOFF FAIL``::

    PASS  mutants      2 of 2 items passed, 12127 s
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       13 of 23 items passed, 0 s
    SIGNOFF FAIL clutter_engine_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna,
    rebuilt, levels, faults
    FAIL  record       13 of 23 items passed, 0 s
    SIGNOFF FAIL clutter_engine_1g2 (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

The sign-off command's figures of the two layouts:

==============================================  ==========================  ==========================
figure                                          1.0 GHz ECO layout          1.2 GHz grade
==============================================  ==========================  ==========================
setup, func, SS / TT / FF (ps)                  +71.2 / +268.7 / +328.7     +33.8 / +141.6 / +190.7
hold, func, SS / TT / FF (ps)                   +18.5 / +19.2 / +13.7       +24.7 / +22.1 / +10.0
worst shift-mode path at SS                     ``ack`` crossing, +352.4    ``ack`` crossing, +383.9
                                                against its 500 ps bound    against its 500 ps bound
clock insertion, skew, slew (``clk``)           286 ps, 28 ps, 39.0 ps      283 ps, 29.7 ps, 43.6 ps
port registers' skew to the mean, SS            9.5 ps of 50                16.6 ps of 41.7
synthesized cells, registers                    105,992, 17,176             107,351, 17,176
placed cells, cell area, utilisation            123,324, 18,419 um2, 63.0%  136,256, 19,629 um2, 65.6%
wire length, vias                               1,154,586 um, 1,490,879     1,158,254 um, 1,563,442
router violations; DRC on 105 of 522 windows    0; 0                        0; 0
power, workload window (SRAMs twice)            48.75 mW                    58.21 mW
static IR drop                                  0.46% (bound 1.0%)          0.36% (bound 0.6%)
ECO changes (bounds)                            953 added (1,100), 121      n/a
                                                removed (150), 0 moved,
                                                1,960 nets rerouted
                                                (2,500)
bench: chirp cycles (side-looking grid)         2,591                       2,591
coverage, lines / branches                      99.4% / 99.3%               98.8% / 98.6%
mutants, all / control                          29 of 30 / 18 of 20         29 of 30 / 18 of 20
gate simulation, 8 runs on 2 netlists           16 of 16, from 4 starts     16 of 16, from 4 starts
rtl: compare points resting on random cycles    28 of 52,935                29 of 52,935
==============================================  ==========================  ==========================

``make drc-windows`` counted 105 of the 522 windows of a 29 by 18 grid on each layout, and 29 of the 120
windows that hold a cell added by the ECO (953 cells); its test refused a wrong grid and a run with no
window. The project checks of both layouts then ran (section Own checks after the release run).

After the run, ``signoff run CONFIG --record --only
bench,size,placement,slack,exceptions,constrained,power,routing`` was started on each hand-off in the
same clone, to renew the recorded figures from the same layouts. It had not ended when this record was
committed (its timing audits and the gate-level activity run of the power check take about an hour
each), so ``runs/signoff.csv`` is unchanged. The figures must be recorded, and a whole release run made
after that, for ``SIGNOFF PASS``.

Own checks after the release run
--------------------------------

``make eco-checks`` in the release run, on the rebuilt ECO layout, passed every step: the routed
equivalence, scan shift through 24 chains (17,176 flops, 109 to 758 long) and its cut chain caught, the
four-state reset run and its planted fault, the bench cases, the ``length_max`` probe and its faulty
design, the figures (idle power 7.7%, 99.8% of flops gated, no SLVT cell, ``clk`` insertion 285.6 ps at
SS, port registers 12.1 ps from the mean) with each planted fault caught, the power groups (the
standard cells 10.90 mW in our run against 11.04 mW in sign-off's, which matches its 48.746 mW total),
the views, the SPEF comparison and the abstract's pins (479 pins, 0 differences, and a buried pin
caught). The models' arcs differ from flat timing by 0.94 ps at most (bound 5 ps); the arcs from
``rst_n`` by 0.43 ps. Every constraint view gives sign-off's slacks within 0.001 ps.

``make GRADE=1g2 grade-checks`` passed every step on the grade: equivalence of the placed and routed
netlists, scan shift through 24 chains (109 to 743 long) with its cut chain caught, the reset run and its
fault, the figures (idle power 6.6%, 7.8% over the rig's chirp, 99.8% gated, no SLVT cell, ``clk``
insertion 282.3 ps at SS, port registers 20.6 ps from the mean) with each planted fault caught, the power
groups (standard cells 13.15 mW against sign-off's 13.17 mW, matching its 58.206 mW total), the views
(arcs within 0.86 ps, constraint views within 0.001 ps), the SPEF comparison, the ``length_max`` probe
and the abstract's pins (0 differences from the 1.0 GHz abstract).

``make signoff`` ended after 17,853 s from the start of its sign-off runs, with status 2 from the two
``SIGNOFF FAIL`` verdicts alone; every project check after them passed.

Recorded figures and the second release run
-------------------------------------------

The machine was new at the next session, with no build folder. A clean clone of ``5127343`` (the
commit after ``ffe1e1f`` that brings the documents up to date) built the layouts from an empty build
folder, ``make final eco`` and ``make GRADE=1g2 final`` side by side at eight threads, in 14 and 6
minutes, and ``make signoff SIGNOFF_FLAGS=--release`` started on them. On the same layouts, two more
clones with the same build folder ran ``signoff run CONFIG --record --only
bench,size,placement,slack,exceptions,constrained,power,routing -j 2``, one for each hand-off, each into a
folder of its own. Both ended in about two hours and wrote 22 figures each (``SIGNOFF PARTIAL``, every
check that ran passed). Commit ``b46f477`` joins the grade's rows of one file to the ECO layout's rows
of the other; the base layout's rows are unchanged. The figures equal those of run 11r.

That release run's sign-off stage ended after 7,128 s, with the same figures as run 11r and the same two
verdicts, since ``runs/signoff.csv`` was still the old file: every check passed but ``record``. Its
mutant check took 7,098 s, against 12,127 s in run 11r, whose runs went into swap. Its project checks
were stopped, since its verdicts could not change.

The release run that counts started at 00:48 from a second clean clone, with a build folder of its own,
empty at the start. The clone was made at ``5127343`` and its layouts built there (15 minutes side by
side); it was then fast-forwarded to ``b46f477``, which changes only ``runs/signoff.csv``, a file that no
build step reads, and ``make signoff SIGNOFF_FLAGS=--release`` found the layouts current. While its
sign-off runs went on, ``make -k eco-checks`` and ``make -k GRADE=1g2 grade-checks`` ran in the same
clone ahead of it, so that the project checks after the sign-off runs found most of their results
current. One step of them, the ECO's power groups, made the ECO's source copy in ``build/eco/src``
again (the same files), six minutes into the sign-off runs; see What failed. The ECO's views, whose
comparison needs the sign-off timing, were made again once that timing was written.

Both sign-off runs ended after 6,650 s, and both hand-offs are signed off at the release bars::

    PASS  mutants      2 of 2 items passed, 6630 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS clutter_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 6413 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS clutter_engine_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 11r's: setup +71.2 ps at SS and hold +13.7 ps at FF on the ECO layout, +33.8 and
+10.0 ps on the grade, 48.75 and 58.21 mW, 105,992 and 107,351 synthesized cells, 2,591 cycles in the
longest chirp, coverage, gate simulation 16 of 16 and the same three surviving mutants (15, 92 and 97).
``make drc-windows`` counted 105 of 522 windows on each layout and 29 of the 120 that hold an ECO cell,
and its test refused a wrong grid and a run with no window.

``make signoff`` then ran the project checks of both layouts, and all 28 steps passed. On the ECO
layout: the routed equivalence, scan shift through 24 chains and its cut chain caught, the four-state
reset run and its planted fault, the bench cases, the ``length_max`` probe and its faulty design, the
figures (idle power 7.7%, 99.8% of flops gated, no SLVT cell, ``clk`` insertion 285.6 ps at SS, port
registers 12.1 ps from the mean) with each planted fault caught, the power groups, the views (arcs within
0.94 ps, the arcs from ``rst_n`` within 0.43 ps, constraint views within 0.001 ps), the SPEF comparison
and the abstract's pins. On the grade: the equivalence of the placed and routed netlists, scan shift,
the reset run, the figures (idle power 6.6%, 7.8% over the rig's chirp, ``clk`` insertion 282.3 ps, port
registers 20.6 ps from the mean), the power groups, the views (arcs within 0.86 ps), the SPEF comparison,
the probe and the pins. The steps whose results were current from the runs ahead of it took one or two
seconds; the planted-fault tests of the figures, which always run, took 339 and 349 s. ``make signoff``
ended after 7,479 s from the start of its sign-off runs, with status 0.

What failed or went unchecked
-----------------------------

- Run 11r's ``record`` check failed on both hand-offs, since ``runs/signoff.csv`` held earlier releases'
  figures; the figures were recorded, and the second release run passed (section Recorded figures and
  the second release run).
- In that run, the ECO's own checks, started ahead of ``make signoff`` in its clone, made
  ``build/eco/src`` again six minutes into the sign-off runs, with the same content: the copy's checksum
  listed different file names when an own check set the design file. The ECO's sign-off run reads that
  folder; every one of its checks passed. Commit ``da7dd7b`` makes the checksum the same in both cases.
- The base layout's recorded figures (``clutter_engine``) are still release 1.3's.
- Three drawn mutants survive (section Mutants).
- The road grids are a sample; the hill climb's 3,511-cycle grid is not committed.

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

``make signoff SIGNOFF_FLAGS=--release`` started at 07:17 from a clean clone of ``783e184`` with an empty
build folder. During its build stage the ECO configuration's ``[frozen]`` exceptions were found to name
the gates of release 1.1's base, so the clone was fast-forwarded to ``7584f74``, which changes only that
file, before the sign-off stage read it. The builds took 31 minutes beside CI. The two sign-off runs
started at 07:48 with two jobs each and were stopped at 11:50, unfinished, to end the session; used
memory peaked at 35.8 GB. The checks that ended, in the order they ended::

    1.0 GHz ECO: lock, design, size, structure, crossings, lvs, frozen (placement 121 and clock tree 17
    changes excepted), grid, placement, rtl, power, electrical, parasitics, slack (36 of 36), corners,
    coverage, ir, bench (12 of 12), equiv: all PASS
    1.2 GHz grade: lock, design, size, structure, placement, equiv, lvs, grid, crossings, coverage,
    bench (12 of 12), power, electrical, parasitics, slack (36 of 36), corners, macros, ir: all PASS

Gate simulation, routing, clocks, DRC, mutants and the goals of both, and rtl of the grade, had not
ended. The gate-level workload runs took 15 to 30 minutes each, because the workload run now loads a
second table. In the slack check's report of the ECO layout a path into the ``req`` or ``ack``
synchronizer meets its 500 ps bound with +352 ps at SS.

CI on ``783e184`` (a clean clone, empty HOME, beside the release run) passed 11 of 13 steps in 41
minutes. The floorplan check of both grades failed on its old bound of the synthesized area; commit
``d32d02c`` moves the bound to 57%, and ``make check grade-check`` then passed in a clean clone of it
with an empty HOME.

What failed or went unchecked
-----------------------------

- No whole sign-off run of release 1.4's layouts ended, so neither hand-off is signed off at 1.4.
- The views, their comparisons, the DRC-window count and DRC itself were not run on the new layouts.
- Three drawn mutants survive (section Mutants).
- The road grids are a sample; the hill climb's 3,511-cycle grid is not committed.

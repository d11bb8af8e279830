Narrow merge sums (release 1.1)
===============================

Release 1.0 kept 25-bit partial sums in every merge entry. The sign-off run of release 1.0 left one drawn
mutant alive, bit 5 of one entry's upper sum held at 0, and the bound in the specification's
Verification section shows why: an entry merges for at most 42 cycles, so one bin collects at most
42 x 12,285 = 515,970, and bits 19 to 24 of every sum never change. That is about 2,100 flops, their
clock-gate load and the carry and write-sum logic behind them. This is the reason for the RTL change
after the freeze. Release 1.1 narrows the sums to the width that the longest span needs, with the
function, the outline and every target of release 1.0 unchanged. The RTL of release 1.1 is commit
``49f87cc``, and the layout below was built by ``make final`` of commit ``2d1ded2``.

.. image:: route-8.png

The bound and its review
------------------------

The specification's section Merge sum width derives the width from ``LANES``, ``ENTRIES``, the two
selections of each four-cycle frame and the largest amplitude, and ``clutter_pkg`` computes it with the
same formulas. Before the RTL changed, a reviewer with only the requirements, the specification and the
plan tried to break the span bound cycle by cycle (rows B1 to B7 of the design review). Its one medium
finding, B1, was a buffer that ran empty and refills within four cycles: at three lanes and 12 entries
the last of twelve new words waits for 11 selections, 23 cycles against the full-ring formula's 22. The
longest span is now the larger of the full-ring case (2 ``ENTRIES`` - 2 for even depths) and the refill
case (8 ``LANES`` - 1). At 22 entries the full-ring case binds for three to five lanes: 42 cycles, 19-bit
sums at three lanes.

Each merge buffer carries two assertions for simulation only. ``make bound-checks``, a CI step, gave on
the RTL of ``49f87cc``::

    merge_span: caught (exit 1)       ERROR: ... merge bank 1 entry 2: open past the longest merge span of 42 cycles
    merge_width: caught (exit 1)      ERROR: ... merge bank 1 entry 4 bin 1: sum 269598 passes the 18-bit width
    hot run: longest span 42 of 42 cycles, largest bin sum 514626 of 524287

The two planted faults are patches on a copy of the RTL (``scripts/faults/``): a bank that selects once a
frame, and the width cut by one bit. All seven bench runs pass with the assertions in place, in the
simulator and in the sign-off command's bench check. Of the seven, ``test=workload`` also reaches a span
of 42 cycles.

Synthesis
---------

================================  =============  =============
figure                            release 1.0    release 1.1
================================  =============  =============
cells                             99,464         87,638
flops                             16,600         14,392
clock gates                       574            482
flops of one bank                 2,913          2,361
bits of one merge entry           112            88
standard cells at the floorplan   14,300 um2     12,755 um2
================================  =============  =============

The flops fell by 2,208: 6 bits x 4 bins x 22 entries x 4 banks in the entries, and 24 bits of each
bank's write-sum register. An entry's register now fills three leaf gates of up to 32 flops instead of
four. The synthesized netlist of ``49f87cc`` is the same file as that of the trial RTL the layout trials
below used.

Same outline
------------

The floorplan derived the die from the synthesized area at 54% starting utilization, so the smaller
netlist gave a die of 272.2 x 170.1 um. The outline was fixed at the RTL freeze of release 1.0, and the
sign-off goal on ``die_area_um2`` holds it, so the floorplan now takes the frozen 634 rows of 5,118 sites
(commit ``447bd47``). The die is 280.692 x 175.500 um again, and the cells start at 50.7%.

Merge registers near their SRAMs
--------------------------------

Review row F2 left the merge buffers where the placer puts them, far from their SRAM pairs for two of the
banks. With the smaller banks we tried a region for each bank's merge registers and clock gates (2,191
instances, 793 um2 each), side by side just north of the bank SRAMs in the SRAMs' order from x 150 um to
the core's east edge, each as tall as 65% density needs. The placer closes a region to every other cell,
so the entries' adders and selects had to stay outside their registers' region:

==================================  ==============  ==============
placement                           no regions      regions
==================================  ==============  ==============
setup at SS (placement, ideal)      +111.7 ps       +35.6 ps
wire (HPWL after legalizing)        938,651 um      1,545,269 um
cells after repair                  96,663          101,733
==================================  ==============  ==============

The regions lost 76 ps and 65% more wire at placement, so global routing was not run for them and they
were not kept. A first trial with equal full-height strips for the four banks stopped at once: the
placer found no rows left for the cells of no region.

Layout
------

=====================================  ==============  ==============
figure (flow's timer)                  run 07 (1.0)    run 08 (1.1)
=====================================  ==============  ==============
placed cells                           109,361         96,663
setup at SS, placement                 +102.9 ps       +111.7 ps
setup at SS / hold at FF, clock tree   +75.9 / +6.2    +77.3 / +5.5
hold buffers at the clock tree         2,115           2,232
routed cells                           112,708         100,978
utilization                            59.5%           55.9%
setup at SS, routed                    +65.8 ps        +91.4 ps
hold at FF, routed                     +12.1 ps        +11.0 ps
hold buffers, routed                   3,355           3,564
overflow (gcell edges)                 22              156
router markers                         0               0
wire                                   1,089,130 um    1,030,783 um
=====================================  ==============  ==============

The overflowing edges are horizontal, two or three tracks over the adjusted capacity each, and lie in
the south row: over table 3 and bank 2, where nets from an SRAM's pin edge to logic on its far side cross
it, and in the channel of banks 0 and 1. The router left
no marker.

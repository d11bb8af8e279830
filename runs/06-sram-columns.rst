Columns of SRAMs
================

Run 05 routed clean but left 965 gcell edges over their adjusted capacity, and 8,094 of its 117,846
cells were hold buffers. This run changed the macro placement and the scan order to remove the causes,
and was built with ``make final`` of commit ``668c048`` (RTL unchanged since ``0d1aa9b``), with the
sign-off command's whole run on the result.

.. image:: route-6.png

Congestion
----------

Nearly all of run 05's overflow was horizontal and lay over table 3, the innermost SRAM of the table
group (x 80 to 100 um), from the south edge up to 80 um. Over an SRAM only M6 runs across. With the four
tables in a row along the south edge, the nets of every table, and of the fetch registers in both
channels, had to cross table 3 on M6 to reach the lanes. A trial of the new scan order on the old
floorplan overflowed on 2,673 edges in the same place. Of the 3,440 nets through its overflowing gcells
there, 420 were table read data, 120 table write data, 492 scan links and 1,961 other logic nets.

The tables now stand as two columns of two at the west edge and the banks likewise at the east edge,
with every pin edge towards the middle. Only the outer column's nets cross the inner column, half as
many as before over twice the height. The upper SRAM of each column steps by a multiple of 2.16 um, the
first height that is a whole number of both rows and M4 tracks: at 86.94 um, the first try, the router
found no access point for 1,068 pins of the upper SRAMs (DRT-0073) and stopped. With the side edges
taken, every port moved to the north or south edge between the groups (doc/specification.rst, section
Pins). The remaining overflow lies where the banks' nets pass the 2.4 um gap between the two SRAMs of the
inner bank column, and in the middle at mid-height::

    run 05: [INFO GRT-9010] 1008 gcell edges exceed the adjusted capacity by 1012 tracks; all have free tracks.
    run 06: [INFO GRT-9010] 138 gcell edges exceed the adjusted capacity by 140 tracks; all have free tracks.

No edge is over its real capacity in either run, and detailed routing ends with no marker.

Hold buffers on scan links
--------------------------

In run 05, 5,284 hold buffers drove SI pins directly and 2,206 drove further hold buffers, nearly all
in the same scan links. The serpentine walk of run 05 linked flops of different clock gates, whose
branches of the tree differ by more than the SI hold margin at FF. The walk now takes the flops of one
gate together and orders the gates by their centre. Tried alone on the old floorplan, it left 3,706 hold
buffers. The tree builder still moves flops between gates that share an enable, so 2,840 links of the
routed chains join different gates, against 569 when stitched.

Results
-------

Flow's timer, both corners loaded, propagated clocks, parasitics from the routes.

======================================  ==========  ==========
figure                                  run 05      this run
======================================  ==========  ==========
setup WNS at SS                         +61.2 ps    +79.3 ps
hold WNS at FF                          +4.9 ps     +8.4 ps
hold buffers                            8,094       3,625
cells                                   117,846     112,679
utilization                             60.4%       59.5%
global-route overflow (flow's count)    965         121
router DRC markers                      0           0
wire length                             1,092,117   1,078,238 um
clk spread of arrivals at SS            32.2 ps     26.9 ps
clk port registers from the mean        12.9 ps     10.0 ps
clk clock-pin slew at SS                58.8 ps     61.2 ps
clk insertion delay at SS, mean         n/a         293.4 ps
======================================  ==========  ==========

Sign-off run
------------

The sign-off command ran on this layout with ``signoff run signoff/clutter_engine.toml -j 5 --record``,
on the configuration of commit ``0b1121c``, which removes the shift-mode crossing entry of ``rst_n``:
with ``rst_n`` held high there, an earlier run on the layout of run 05 failed ``crossings`` on it. It took 101
minutes. Every check passed but two, and both failed only on rows of ``signoff/pending`` under which
nothing failed any more::

    PASS  rtl          7 of 7 items passed, 1433 s
            note: not a full proof: 29 of 51207 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 3084 s
    PASS  electrical   13 of 13 items passed, 3156 s
    FAIL  slack        39 of 40 items passed, 3171 s
            fail pending/output_setup/shift/*: nothing fails under the pending row clutter_engine:slack:output_setup/shift/*: remove the row
    PASS  ir           2 of 2 items passed, 4495 s
    PASS  gatesim      12 of 12 items passed, 4574 s
    PASS  clocks       16 of 16 items passed, 5343 s
    PASS  routing      6 of 6 items passed, 5589 s
    PASS  drc          3 of 3 items passed, 5771 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6062 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row clutter_engine:record: remove the row
            note: 21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL clutter_engine (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Also passed: lock, design, size, structure, placement, bench, equiv, coverage, crossings, lvs, grid,
macros, parasitics, corners, exceptions, constrained and sdc. Commit ``a25aae5`` removes the two rows and
commits ``runs/signoff.csv``. A second whole run of the same layout with that commit's configuration
(``-j 5``, 100 minutes, from a clean copy of the commit) passed::

    PASS  slack        39 of 39 items passed, 2282 s
    PASS  gatesim      12 of 12 items passed, 4978 s
    PASS  drc          3 of 3 items passed, 5849 s
    PASS  mutants      2 of 2 items passed, 6001 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clutter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================================  ====================================================
figure (sign-off)                          value
=========================================  ====================================================
setup, func, SS / TT / FF                  +87.4 / +278.1 / +352.4 ps
hold, func, SS / TT / FF                   +26.7 / +15.6 / +8.2 ps
setup, shift, SS                           +715.9 ps; output setup +2.55 ns (was -1.56 ns)
worst setup path at SS                     lane 2 stage 1 control to stage 2 (``u_s2`` group 4)
port-register skew, clk / hclk at SS       12.9 / 3.5 ps (limits 50 and 125 ps)
clock-pin slew at TT                       42.3 ps (at most 60)
clk skew                                   28.8 ps
static IR drop, VDD / VSS                  0.31% / 0.25% (at most 3%)
power at TT, workload full window          47.44 mW, of which 24 mW the configured SRAM figure
mutants                                    29 of 30 and 19 of 20 caught
coverage                                   99.4% lines, 99.3% branches
=========================================  ====================================================

Two mutants survived, both in bank 1's merge buffer. Mutant 16 holds ``allocate[11]`` at 1 in
``!allocate[e]``, so entry 11 loses every carry of its low part; no run merged enough into one entry for
the low part to carry. The bench run ``test=hot`` (commit ``1aa18ad``) fills the merge ring of bank 1 and
then deals full-amplitude patches of one word, and catches it in its first chirp. Mutant 96 holds bit 5
of one entry's upper sum at 0. An entry merges for at most 42 cycles, so one bin collects at most 42 x
12,285 = 515,970, below 2\ :sup:`19`, and no input can reach it. A scoped run on commit ``389497b``
(``--only lock,design,bench,mutants,coverage,gatesim -j 4``) gave::

    PASS  coverage     3 of 3 items passed, 307 s
    PASS  bench        11 of 11 items passed, 316 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      14 of 14 items passed, 3315 s
    PASS  mutants      2 of 2 items passed, 3561 s
            note: survivor 96 (control): rtl/merge.sv:236: gen_bank[1].u_merge.entry_high[940] stuck at 0

that is 30 of 30 and 19 of 20 mutants caught.

Project's own checks
--------------------

``make equiv-route`` proved the routed netlist equal to the placed one in mode settled (15 s), and ``make
equiv`` the placed one equal to the RTL. Proved against the RTL directly, the routed netlist ended with
no answer within 1,800 s, and against the placed one with paired registers it differed on the clocks of
the 9,663 flops that the tree builder had moved between clock gates. Each of those gates has the same
enable, test enable and clock root as the flop's original gate (a script over both netlists found no
exception), and a gate's latch has no value at power-up, so the two agree after the first clock ticks.

=====================  ==========================================================  ===================
check                  result on the routed netlist                                planted fault
=====================  ==========================================================  ===================
``scan-shift``         24 of 24 chains, 814 to 1,422 bits each, no mismatch        chain 7 alone fails
``reset-state``        6 of 6 control outputs known from the second cycle          ``ahb_hresp`` fails
``idle_power_ratio``   0.081: 0.785 mW idle, 9.702 mW full, standard cells at TT   ratio 12.353 fails
``gated_flops_share``  0.9983: 16,572 of 16,600 flops behind a clock gate          share 0 fails
``slvt_share``         0 of 112,679 cells                                          share 1 fails
port offset            clk 10.0 ps, hclk 3.1 ps from the register mean at SS       288.5 ps fails
utilization            59.5% (standard cells and SRAMs over the core)              a cut DEF fails
=====================  ==========================================================  ===================

The power figures are zero-delay, so glitch power is left out. The 28 ungated flops are the reset
synchronizer, the sequencer state, the strobe register and the chirp counter.

RTL freeze
----------

The RTL is frozen at commit ``0d1aa9b``, whose ``rtl/`` this run used unchanged. No report of this pass
asked for an RTL change. At the starting utilization of 54% and 1.6 to 1, the frozen design's 14,300
um2 of standard cells and 11,236 um2 of SRAM give a core of 276.372 x 171.180 um (47,309.4 um2) and a die
of 280.692 x 175.500 um, ``die_area_um2`` 49,261.4.

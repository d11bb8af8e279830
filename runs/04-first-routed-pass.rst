First routed pass
=================

This run took the placed design of record 03 through the clock tree, routing and the GDS merge with the
stages ``make cts``, ``make route`` and ``make final`` of commit ``a9c4cfb`` (RTL unchanged since ``0d1aa9b``). Timing below is the
flow's own, with both corners loaded (SS for setup, FF for hold), propagated clocks and parasitics
estimated from the routes. The sign-off command's run on this layout is in the last section.

.. image:: route-4.png

Clock trees
-----------

The SRAM clock pins stay on the clock net, and the tree builder gives each a leaf buffer balanced with
the register leaves. Taking them off and hanging each on the nearest register leaf afterwards, as was
tried first, put them 48 to 93 ps late. The root gates are fixed beside the clock port before the build,
which also lowered the insertion delay. Clock wires are estimated on M5. Leaf gates that share their
clock and enable have their flops pooled and dealt out again by place, so each leaf gate drives a compact group. The kit's ICG cells carry a
``when`` condition that stops the flow's timer at a gate whose enable is tied high, so the layout stages
read a run-time copy of the sequential Liberty without it (``flow/liberty_copy.tcl``). Figures from
``flow/clock_report.tcl`` after routing:

======================================  ================  ==========
figure (SS unless named)                clk               hclk
======================================  ================  ==========
registers                               16,491            109
insertion delay, min / mean / max       278 / 291 / 307   154 / 158 / 159 ps
insertion delay at FF, min / max        137 / 161 ps      76 / 83 ps
spread of arrivals                      28.7 ps           4.9 ps
port registers, worst offset from mean  14.2 ps (359)     4.2 ps (109)
clock-pin slew, worst                   61.2 ps           14.4 ps
SRAM clock pins against the mean        -0.2 to 19.1 ps   n/a
======================================  ================  ==========

Results
-------

============================  ==========  ==========  ==========
figure                        placement   clock tree  routed
============================  ==========  ==========  ==========
setup WNS at SS               +109.7 ps   +82.3 ps    +65.8 ps
setup TNS                     0           0           0
hold WNS at FF                n/a         +5.5 ps     +7.2 ps
hold WNS at SS                -74.7 ps    +14.5 ps    +18.9 ps
cells                         108,733     114,289     117,015
SLVT cells                    0           0           0
utilization                   59%         59.7%       60.2%
global-route overflow         n/a         n/a         173 gcells
router DRC markers            n/a         n/a         2
wire length                   n/a         n/a         1,082,178 um
============================  ==========  ==========  ==========

The worst routed setup endpoints are the bank write data and the merge entries::

    gen_bank[1].u_bank.u_memory.u_ram/wd_in[116] (fakeram_256x128)  1187.009 1121.252   65.757 (MET)
    gen_bank[2].u_merge.gen_entry[16].u_entry.gen_group[2].group_q[75]$_SDFF_PP0_/D  1203.935 1134.014   69.920 (MET)

Faults left in this pass
------------------------

- Two router DRC markers, both M4 spacing where two SRAMs stand back to back (tables 1 and 2, banks 1 and
  2): their edges stand 0.02 um apart, and the router saw 876 more markers against their supply pins that
  it does not count. One more placement site between such pairs clears them in the router's check.
- Global routing ended with 173 overflowing gcell edges, which detailed routing resolved but for the two
  markers above. The congestion lies along the south edge under the SRAM pins and in the middle of the
  lane area.
- The clock-pin slew of 61.2 ps is at SS. The limit of 60 ps applies at the typical corner, which the
  sign-off run judges.

Sign-off run
------------

The sign-off command ran on this layout (its synthesized netlist, routed DEF and GDS copied aside) with
``signoff run ... -j 4``. Every check that finished passed but ``slack``, which missed only in the shift
mode, on the path from ``rst_n`` through the reset synchronizer's scan form to ``map_tvalid``. Record 05
holds ``rst_n`` high in the shift mode. The run's ``mutants``, ``goals``, ``faults`` and ``record`` checks
had not finished when this record was written; the bench's mutants pass in CI on the same RTL.

::

    PASS  lvs          7 of 7 items passed, 536 s
    PASS  rtl          7 of 7 items passed, 1003 s
            note: not a full proof: 29 of 51207 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 3278 s
    PASS  electrical   13 of 13 items passed, 3484 s
    FAIL  slack        39 of 42 items passed, 3495 s
            fail output_setup/shift/SS: -1.5641 ns (at least 0), rst_n to map_tvalid; 2 of 317 endpoints miss
            fail output_setup/shift/TT: -1.4006 ns (at least 0), rst_n to map_tvalid; 2 of 317 endpoints miss
            fail output_setup/shift/FF: -1.3101 ns (at least 0), rst_n to map_tvalid; 2 of 317 endpoints miss
    PASS  ir           2 of 2 items passed, 4018 s
            note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 26 pin shapes on M7
    PASS  routing      6 of 6 items passed, 5933 s
    PASS  gatesim      12 of 12 items passed, 6119 s
    PASS  clocks       16 of 16 items passed, 6146 s
    PASS  sdc          21 of 21 items passed, 6147 s
    PASS  drc          3 of 3 items passed, 7034 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others

Also passed: lock, size, design, structure, placement, crossings, grid, equiv, bench, macros, coverage,
parasitics, corners, exceptions and constrained. The static drop is 0.29% on VDD and 0.32% on VSS, fed at
the block's M7 pins, against the 3% limit. In the func mode the routed setup slack at SS and hold slack at
FF were +73.6 ps and +7.0 ps in a scoped run of the same command (slack, electrical and clocks), with clk
skew 27.6 ps, port-register skew 16.6 ps and clock-pin slew 43.3 ps at the typical corner.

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

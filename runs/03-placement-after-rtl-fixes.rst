Placement after the path fixes
==============================

This run placed the RTL of commit ``0d1aa9b`` (three lanes, 22 merge entries, the shortened merge, lane
and write-data paths) with the flow of commit ``53fd981``, which repairs timing at placement. It is the
trial netlist's result: placed WNS at SS is +109.7 ps, against the target of -50 ps or better.

.. image:: place-3.png

======================  ====================  ===================  ============================
figure                  record 02, no repair  record 02, repaired  this run
======================  ====================  ===================  ============================
synthesized cells       87,422                87,422               99,464 (16,600 flops)
WNS before repair       -107.8 ps             -255 ps (1)          -146.2 ps
TNS before repair       -48.5 ns              n/a                  -11.9 ns
failing endpoints       1,841                 n/a                  279
WNS / TNS after repair  n/a                   +53.2 ps / 0         +109.7 ps / 0
SLVT cells              0                     8,768 (8.9%)         0
placed cells            n/a                   98,149               108,733
utilization             58%                   59%                  59% (54.0% at the floorplan)
equivalence to the RTL  not run               passed               passed
======================  ====================  ===================  ============================

(1) The netlist of the repaired run came from the RTL with the reset synchronizer of ``ef99497``, and
started worse than the one without repair.

The die is 280.7 x 175.5 um (49,261 um2) at 1.6 to 1, from 54% of the core for 14,300 um2 of cells and
11,236 um2 of SRAM. The 16,598 scan flops form 23 clk chains and one hclk chain.

Repair log::

    Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol | Worst
       0 |       0 |       0 |        0 | ... | -146.231 |   -11937.7 |  279 | gen_bank\[3\].u_bank.u_memory.u_ram/wd_in[43]
      2b |     476 |    5688 |      960 | ... |   -4.605 |    -2120.8 |   95 | gen_lane\[1\].u_lane.u_s3...
   final |    1217 |   12820 |     1315 | ... |  109.679 |        0.0 |    0 | gen_lane\[1\].u_lane.u_s2...

Worst endpoints after repair::

    gen_lane[1].u_lane.u_s2.gen_group[4].group_q[136]$_SDFF_PP0_/D   941.276  832.549  108.726 (MET)
    gen_bank[0].u_merge.gen_entry[21].u_entry.gen_group[3].group_q[89]$_SDFF_PP0_/D  946.102  834.395  111.707 (MET)
    u_request_combine.u_slots.gen_group[0].group_q[12]$_SDFF_PP0_/D   938.838  822.908  115.930 (MET)

Not yet met or not yet run
--------------------------

- Hold at placement: 32 AHB input registers of the bridge miss hold by up to 74.7 ps with ideal clocks,
  because the minimum input delay of 0 meets 75 ps of hold uncertainty. Placement adds 32 buffers but
  leaves them at their start values. The clock-tree stage's hold repair must fix them.
- Clocks are ideal here. The two levels of clock gates, the tree's skew and the port-register skew are
  judged only once the tree is built.
- Slack differs by 50 to 100 ps between placement seeds on the same netlist. The seed is fixed in
  ``flow/settings.tcl``.

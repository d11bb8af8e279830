First placement
===============

The first placement of the three-lane, 20-entry design (RTL of commit ``bdf5e81`` with the reset
synchronizer of ``ef99497``) ran the floorplan and global placement with scan stitched and slew repair
only, at SS with ideal clocks, 5% derates and 30 ps of setup uncertainty.

===========================  ============
figure                       value
===========================  ============
die                          280.7 x 175.5 um, 54% utilization at the floorplan
utilization after placement  58%
WNS / TNS                    -107.8 ps / -48.5 ns
failing endpoints            1,841
===========================  ============

Failing paths
-------------

Three groups held nearly every failing endpoint:

- merge entries (``gen_bank[*].u_merge.gen_entry[*]``, about 1,500 endpoints, -108 ps): slot register,
  hit and open terms, operand select, then a 25-bit add into the partial sum;
- lane stage 2 (``gen_lane[*].u_lane.u_s2``, -94 ps): the three 16 x 12 products in one cycle, driven
  from stage-1 flops with a slew of 94 ps;
- bank write data (``gen_bank[*].u_bank.u_memory`` ``wd_in``, -90 ps): head pointer, 20-way entry
  select, then the saturating 33-bit add with the read data.

::

    Startpoint: gen_lane[1].u_lane.u_s1_patch.gen_group[0].group_q[19]$_SDFF_PP0_
    Endpoint: gen_lane[1].u_lane.u_s2.gen_group[2].group_q[83]$_SDFF_PP0_
      96.690 v ...group_q[19]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     503.687 ^ _104702_/CON (FAx1_ASAP7_75t_L)
    1039.964   data arrival time
     -94.255   slack (VIOLATED)

Fixes
-----

- The placement stage gained timing repair: sizing and buffering in LVT with a 50 ps margin, and SLVT
  swaps only if that leaves the margin unmet. On this RTL it ended at +53 ps, TNS 0, with 8.9% SLVT
  cells (8,768 of 98,149), in about a minute.
- The merge entries keep each bin as a 14-bit low part with a pending carry into the high part, so a
  merge adds only 14 bits.
- Lane stage 2 forms the products as carry-save rows, and stage 3 adds them with the negation folded in.
  The bin-scaling product is carried in sum and carry words between stages 4 and 5.
- The bank registers the written entry's sums beside the read data, so the write cycle only adds and
  saturates. For that an entry closes to merges once its word is read. The sizing model then asked for 22
  entries (next record).

Fences that held the bank registers in the SRAM channels were tried and made WNS worse (-167 ps against
+97 ps on the same netlist), because legalization moved cells up to 81 um. They were not kept.

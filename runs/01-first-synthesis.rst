First synthesis and the lane count
==================================

We synthesized the full RTL at the slow corner (SS, LVT only) against ``constraints/func.sdc`` before any
layout, first at the planned four lanes and 16 merge entries, then at the sizes that the merge-buffer
sizing allowed. Figures are the synthesis cell counts and its own timing estimate, which includes a layout
estimate but no repair. The RTL was that of commit ``bdf5e81`` with the parameters set by hand.

==============  =======  ======  ==========  ===============  ==========================
LANES/ENTRIES   cells    flops   area (um2)  estimated WNS    note
==============  =======  ======  ==========  ===============  ==========================
4 / 16          89,773   13,478  23,663      -151 ps          planned sizes
4 / 20          104,444  15,350  25,757      -197 ps
3 / 24          100,968  16,616  25,674      -130 ps
3 / 20          89,627   14,760  23,914      -190 ps          chosen
3 / 20, fixed   87,422   14,760  23,749      -106 ps          free-count path shortened
==============  =======  ======  ==========  ===============  ==========================

The area includes 11,236 um2 of SRAM. The merge buffers take about 55,000 of the cells at 16 entries, far
more than the plan's estimate of 7,000 um2 of standard cells allowed for.

Lane count
----------

Three lanes come nearest to the requirements' 50,000 placed cells. The merge-buffer sizing (reference
model, ``model/sizing.rst``) then asked for 20 entries at three lanes, since rings that span all 32 Doppler
bins with reflector offsets of +4 and +8 took 5,144 cycles at 16 entries. A lane count of three still
closes the road scene in 2,582 cycles against the 3,900-cycle target.

Free-count path
---------------

The worst path of the 3/20 build ran from one bank's merge state through the stall OR into another bank's
free-entry count::

    Endpoint gen_bank[3].u_merge.free_below[2]$_SDFF_PP0_/D, slack -189.6587
    Startpoint gen_bank[0].u_merge.open[7]$_SDFF_PP0_/CLK, rising edge of clk
      ... _100711_/A -> Y (INVx3_ASAP7_75t_L)   fanout 100   475.8623
      ... FAx1 chain ...                                   1143.0952 arrival

The merge unit subtracted the new entries from the free count after the stall had selected them. It now
forms both counts and their thresholds ahead of the stall, which only selects, and the worst estimate
moved to the lane's bin-scaling product (-106 ps). That path, and the ones that placement showed, are in
the next record.

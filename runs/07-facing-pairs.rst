Facing pairs on the south edge
==============================

Run 06 signed off, but it had moved every port to the north or south edge, because its SRAM columns
took the west and east edges. The requirements fix the edges: AHB-Lite and both clocks north, the
ego-motion stream and the chirp strobe west towards the sequencer, the map stream east towards the
synthesizer. This run puts the ports back on those edges, redesigns the macro placement around them,
shares the IR-drop limit with the chip grid, and deals the scan chains again after the clock tree. The
layout below was built with ``make final`` of commit ``7df0ced`` (RTL unchanged since ``0d1aa9b``); the
first build of the new scripts, commit ``fc1a34d``, failed at gate level (see Scan chains by clock leaf).

.. image:: route-7.png

Candidates
----------

Each candidate was placed, routed globally and, where it looked worth it, routed in full, from the
netlist of run 06 with the scan order of run 06. The figures are the flow's own timer after routing,
unless the row says otherwise.

=====================================  ========  ==========  ==========  =======  ===========  =========
candidate                              overflow  setup (ps)  hold (ps)   hold     wire (um)    cells
                                                                         buffers
=====================================  ========  ==========  ==========  =======  ===========  =========
run 06: columns, ports north/south     121       +79.3       +8.4        3,625    1,078,238    112,679
A0: run 06's columns, required edges   145       +40.2       +8.2        4,325    1,107,737    114,484
A1: columns set back by 16.2 um        341 (p)   +1.8 (p)    n/a         n/a      n/a          n/a
B: facing pairs, 20 um channels        58        +74.3       +7.1        4,016    1,112,837    113,743
C5: B on the strap lattice, M6 5.4 um  91        +63.5       +7.8        3,566    1,113,783    113,038
C10: C5 with M6 at 10.8 um             68        +62.1       +7.1        4,480    1,119,725    115,521
C10, gap, leaf stitch, ``04460d1``     22        +65.8       +8.0        2,929    1,088,700    112,282
this run (hold target 10 ps)           22        +65.8       +12.1       3,355    1,089,130    112,708
=====================================  ========  ==========  ==========  =======  ===========  =========

(p) global routing after placement, ideal clocks.

With run 06's columns at the side edges (A0), the 326 stream ports cross a whole SRAM group on M6, and
the overflow gathered where run 06's did, at the 2.4 um gap in the middle of the inner bank column, now
with the map nets through it. Setting the columns back to leave a strip for the port registers (A1)
made it worse: 341 edges overflowed at the first global route, most of them over the inner column of
each group, which every net between a strip and the middle crosses.

Facing pairs along the south edge (B) leave the west, north and east edges free above the SRAM row. Both
pin edges of a pair open into one channel that leads north to the logic, so no net crosses an SRAM.
Runs 04 and 05 had this arrangement with 14 um channels, and run 05 overflowed on 965 edges over table 3.
The channels are now 20 um, the stream ports sit on the side edges above the SRAMs, and the scan walk
takes the flops of one clock gate together (run 06). B overflowed least and kept most of the setup
margin.

IR drop
-------

The requirements share the 3% drop limit between the levels, since the chip grid's drop adds to the
block's. The specification (section Power grid) gives the block 1.0% from its M7 pins to its cells, and
the sign-off configuration holds ``ir_drop_pct`` to that with a goal. The flow's grid analysis, with the
instance power of run 06's sign-off run, read these drops (estimates; the sign-off command measures the
final figure)::

    run 06 layout    0.35%   (sign-off: 0.31%)
    B                1.00%   worst at x 91 to 93 um, y 74 um, beside table 3
    C5               0.39%
    C10              0.57% this run, 0.55% trial

In B every point over 0.5% lay in the rows that end beside table 3, 4.6 um past the last M5 strap. The
rails are 18 nm wide, so that stub fed a clock leaf buffer through about 200 ohm. The SRAMs that face rows
now stand on the 5.4 um lattice of the M5 straps, and the strap offset follows it, so each such row ends
2.44 um past a strap (1.85 um beside the two SRAMs that stand back to back off the lattice). With the
stubs short, M6 could go from 5.4 to 10.8 um and leave half its tracks to signals (C10), at 0.55% against
the share of 1.0%.

Spacing of the back-to-back SRAMs
---------------------------------

C5 and C10 placed the SRAMs of a back-to-back pair 0.020 um apart. Their M4 blockages need 0.024 um,
and the router left two M4 spacing markers along those edges (also found by the floorplan review, row F1
of the design review). Such SRAMs now stand one site further apart than their width rounds to, 0.074 um.

Scan chains by clock leaf
-------------------------

After the clock tree the chains are dealt again leaf by leaf before hold repair, on the same ports and
clocks. On the layout of run 06 this cut the links between clock leaves from 3,300 to 768 and the hold
buffers from 3,625 to 2,538, with hold at FF at +7.5 ps against +8.4 ps. On this floorplan 2,145 hold
buffers went in at the clock-tree stage and 814 at global routing, and 2,929 remained in the routed
netlist of commit ``04460d1``.

The first build with the new stitch (commit ``fc1a34d``) routed clean, but the workload failed on its
routed netlist at gate level, with every table read giving zero::

    ERROR 10329.568 ns: read of 0088 gave 00000000, expected 151a7701 (mask ffffffff)
    BENCH FAIL 40 errors

and the proof of the routed netlist against the placed one found a difference at ``ahb_hreadyout``. The
placed netlist passed and the clock-tree netlist failed, and it passed again with the stitch left out.
The stitch had taken each chain's tail at the buffer next to the last flop, which repair had shared
with functional loads, so moving it cut those loads off. The tail is now the input of the last buffer
that serves the scan output alone (commit ``ee0beeb``). That build passed the workload and the proof,
but the scan shift simulation passed only 21 of 24 chains, with chains 8, 13 and 23 inverted at
``scan_out``: repair splits nets with inverter pairs, and the tail had been taken after one inverter of
a pair. The tail now moves towards the port until an even number of inverters remains (commit
``04460d1``), and this build passes the workload at gate level, the proof (``make equiv-route``) and the
scan shift through all 24 chains, whose cut-chain test fails on chain 7 alone.

Hold margin
-----------

The sign-off command's slack check on the layout of ``fc1a34d`` read hold at FF of +7.0 ps, at the
register of ``ego_tvalid``, whose input delay is 0 at the fast corner, against +8.2 ps in run 06. Flat
timing at the chip reads the block's hold a few ps worse than the block alone, so the hold repair on
the extracted wires now lifts every end to 10 ps (commit ``7df0ced``). It took 426 more hold buffers
(3,355 in all, against 3,625 in run 06), and setup did not move.

Results
-------

Flow's timer, both corners loaded, propagated clocks, parasitics from the routes::

    [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
    setup_wns_slow_ps 65.8
    hold_wns_fast_ps 12.1
    router_drc_violations 0
    clock_clk_port_offset_ps 11.2
    clock_hclk_port_offset_ps 2.6

The worst setup path runs from lane 2's stage-1 control into lane stage 2, as in run 06. The worst
merge-entry endpoint has +78.4 ps and the worst SRAM write data +70.9 ps. The floorplan check passes
with the ports on their edges, and a map port moved to the north edge fails its pins check.

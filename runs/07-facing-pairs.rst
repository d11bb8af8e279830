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

Two power figures
-----------------

On run 06, the project's power script gave 9.702 mW of standard-cell power in the full-load window at
TT, and the sign-off command 47.44 mW in all, which had been read as 24 mW of configured SRAM power and
about 23.4 mW of logic. That reading was wrong. The sign-off command adds the configured 3 mW of each
SRAM to the SRAM's Liberty power instead of using it in its place, so its macro figure is 13.69 +
24 = 37.69 mW, and its clock, sequential and combinational groups add up to 9.754 mW of standard cells::

    "power_mw": 47.440351040117015,
    "macro_power_mw": 37.685952639207244,

The two analyses read the same layout and window. We moved the project's analysis to the sign-off
command's inputs one at a time and compared every instance. Its parasitics (185.49 pF in all, against
200.58 pF from the router's extraction) took 0.116 mW off the standard cells. Its two-state activity,
in which the SRAM read data toggles where the four-state netlist run leaves it unknown, added 0.123 mW.
Its copy of the SRAM view, whose read arc is combinational, let the read port take the simulated
activity (0.162 mW on the SRAMs, 0.045 mW in the cells behind them). After the last step every instance
matched the sign-off command's table to 1e-13 W. The project's idle figure counts the clock tree from the
root to the gates at the full clock rate, the 574 gates and leakage, so the script was not wrong. It now
refuses a figure when fewer than 99% of the connected pins took the simulated activity, and writes each
window's instance table, from which ``make power-groups`` groups the cells by the netlist's clock nets.

The table below is this layout's, from ``make power-groups`` in the release run (full-load and idle
windows of the workload at TT, mW). The difference column is the sign-off command less the project, for
the full window, and the standard cells differ by 0.2%. The idle figure counts the clock tree from the
root to the gates at the full rate, the gates and leakage, and comes to 7.7% of full load.

=============================  ======  ============  =======  =============  =======  ============  =======  ==========
Group                          Cells   project full  leakage  sign-off full  leakage  project idle  leakage  difference
=============================  ======  ============  =======  =============  =======  ============  =======  ==========
Clock tree, root to the gates      28        0.1708   0.0001         0.1712   0.0001        0.1708   0.0001     +0.0004
Clock tree, after the gates       738        3.1027   0.0028         3.0857   0.0028        0.2225   0.0039     -0.0169
Clock gates                       574        0.8553   0.0045         0.8392   0.0045        0.0360   0.0043     -0.0162
Flip-flops                      16600        2.8158   0.0479         2.8433   0.0480        0.1813   0.0480     +0.0275
Other logic                     94768        3.4296   0.1057         3.4567   0.1055        0.1930   0.1173     +0.0271
Standard cells                 112708       10.3742   0.1609        10.3961   0.1608        0.8036   0.1736     +0.0219
SRAM, Liberty power                 8       13.5242   1.0312        13.7046   1.0312        1.0312   1.0312     +0.1804
SRAM, configured figure             8        0.0000   0.0000        24.0000   0.0000        0.0000   0.0000    +24.0000
Total                                       23.8983   1.1921        48.1007   1.1920        1.8348   1.2048    +24.2023
=============================  ======  ============  =======  =============  =======  ============  =======  ==========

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

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit ``969ccbc``, with an empty build
folder. It synthesized, built this layout again (the same figures as above to the last digit), and ran
the sign-off command with five jobs in 103 minutes, then the project's checks and the views::

    PASS  slack        39 of 39 items passed, 2673 s
    PASS  power        4 of 4 items passed, 2698 s
    PASS  ir           2 of 2 items passed, 3505 s
    PASS  clocks       16 of 16 items passed, 4814 s
    PASS  gatesim      14 of 14 items passed, 5125 s
    PASS  drc          3 of 3 items passed, 5977 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6179 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clutter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ====================  ====================
figure (sign-off)                      run 06                this run
=====================================  ====================  ====================
setup, func, SS / TT / FF              +87.4 / +278.1 /      +75.2 / +278.0 /
                                       +352.4 ps             +336.8 ps
hold, func, SS / TT / FF               +26.7 / +15.6 /       +34.0 / +21.7 /
                                       +8.2 ps               +11.1 ps
setup, shift, SS                       +715.9 ps             +636.3 ps
port skew / clock-pin slew at TT       12.9 ps / 42.3 ps     14.2 ps / 40.0 ps
clk skew                               28.8 ps               25.9 ps
static IR drop, VDD / VSS              0.31% / 0.25%         0.42% / 0.45%
power at TT, full window               47.44 mW              48.10 mW
wire length                            1,076,594 um          1,087,436 um
mutants                                29 of 30, 19 of 20    30 of 30, 19 of 20
coverage, lines / branches             99.4% / 99.3%         99.4% / 99.3%
=====================================  ====================  ====================

The worst setup path at SS runs from lane 2's stage-1 control into lane stage 2, as in run 06. The worst
hold end at FF is an ``hclk`` scan link inside the bridge (``command_wdata[12]`` into
``command_addr[3]``), at +11.1 ps in both modes; the worst input port at FF has +11.9 ps. The IR drop is
under the block's share of 1.0%, and the goal on ``ir_drop_pct`` passed. The recorded figures of
``runs/signoff.csv`` came from a scoped run on the layout of ``04460d1``, before the hold target, and
this run's lie within 2% of them.

The project's checks after the command, from the same build::

    EQUIVALENT (exit 0): ... mode replace ...     (placed netlist against the RTL)
    EQUIVALENT (exit 0): ... mode settled ...     (routed netlist against the placed one)
    scan_shift: 24 of 24 chains pass
    test-scan-shift: pass, the check failed on chain 7 alone
    reset_four_state: 6 of 6 control outputs known after reset
    idle_power_ratio 0.077 <=0.15 pass
    gated_flops_share 0.9983 >=0.92 pass
    slvt_share 0.0000 <=0.25 pass
    clock_clk_port_offset_ps 11.2 <=30 pass
    clock_hclk_port_offset_ps 2.6 <=30 pass
    signal_pins 477 netlist_ports 477 on_outline 477 layers M4 M5      (LEF abstract)
    supply_pins VDD:26 VSS:26 on M7
    scan_chains 24 flops 16598 of 16598 length 109 to 717               (chains traced in the netlist)
    worst_difference_ps 0.98, bound_ps 5.0, result passed              (Liberty models against flat timing)
    total_ours_pf 182.6650, total_reference_pf 182.6650                (SPEF against sign-off's)

Not run: the sign-off command's DRC deck on the other 417 windows, and flat timing of four engines at a
chip top, which the chip team owns (see *Road-clutter engine integration*).

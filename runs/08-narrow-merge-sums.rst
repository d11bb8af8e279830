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

The scoped sign-off run on the first routed layout (commit ``49f87cc``'s RTL, the route stage of
``447bd47``) failed only its electrical check::

    FAIL  electrical   11 of 13 items passed, 2066 s
            fail slew/func/SS: 17 pins over; worst load_slew21236/A 0.4002 ns (at most 0.32),
                 u_map_tx.g_slice[0].g_entry[2].word[22]$_DFF_P_/SE 0.4001 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 2069 s

All 17 pins lie on the ``scan_en`` tree, which drives every SE pin. The functional constraints hold
``scan_en`` and ``scan_mode`` at 0, and the timer then leaves their nets out of its slew checks, so the
flow's repairs and reports never saw them; with the case analysis lifted, the flow's timer listed the
same 17 pins. Design rule repair on global routes and on extracted wires now runs with the test controls
free, and the route stage writes ``reports/limits_test_nets.txt``, which is empty on the new layout
(commit ``2d1ded2``). Only the route stage ran again; the figures of the table above are that layout's.

Sign-off record
---------------

``signoff run ... --only bench,size,placement,routing,slack,electrical,constrained,exceptions,power,clocks,ir
--record`` on that layout passed all 11 checks in 120 minutes with five jobs and wrote
``runs/signoff.csv`` (commit ``f8bb965``)::

    PASS  size         2 of 2 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 2712 s
    PASS  slack        39 of 39 items passed, 2716 s
    PASS  power        4 of 4 items passed, 2820 s
    PASS  ir           2 of 2 items passed, 3596 s
    PASS  constrained  19 of 19 items passed, 6530 s
    PASS  clocks       16 of 16 items passed, 6530 s
    PASS  routing      6 of 6 items passed, 7202 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared

The worst setup path at SS runs from bank 3's write-sum register into its SRAM's write data (+96.7 ps),
ahead of lane 1's stage-1 control into stage 2 (+103.7 ps), which bound run 07. The worst hold end at FF
is an SRAM pin: ``u_regs`` lane parameters into the address of tables 1 and 0 (+9.2 and +9.5 ps), whose
timing rests on the SRAM's typical view with a 10% derate. The worst hold between flops is +11.1 ps, in
the bridge's ``hclk`` scan links, as in run 07. The flow's timer, whose routed hold repair aims at 10 ps,
read +11.0 ps at FF.

The routing check first found markers in two of its tiles (46 and 8, spacing and end-of-line rules on
M4 to M6), which its shifted tiles then left out as tile-edge artifacts, and passed. The router's own
check of the routed database found none.

Constraint views
----------------

The constraint views of release 1.0 gave the sign-off slacks at SS only. They were written and read back
in the place-and-route tool's timer, which differs from the sign-off command's timer in two ways, both
shown on release 1.0's layout with a scoped sign-off slack run of the same layout:

* the sign-off command's SDC procedure that sets the port budgets takes another branch there, for lack of inner timer
  commands, and chose another ``clk`` register at every corner and another ``hclk`` register at SS;
* it reads an output's reference pin as a capturing clock (the early arrival for setup, the late one for
  hold, with credit for the shared clock path), where the sign-off timer takes the late arrival for
  setup and the early one for hold. At TT the pin's early and late arrivals lie about 35 ps apart, so
  output slacks read about 30 ps low. With sign-off's own register forced into the old TT view, output
  setup still read +245.7 ps against +278.0 ps.

SS had looked right only because its worst setup path is internal; its worst output setup read 46 ps
low. The views are now written and read back in the sign-off command's timer, and ``make views`` compares
each one with the sign-off run's reports of the same layout (``scripts/views_slack_compare.py``, 1 ps).
On release 1.0's layout all six views gave the sign-off slacks with a difference of 0.000 ps and the same
reference registers, and a sign-off figure moved by 1.5 ps failed the comparison. On release 1.1's
layout, against the release run's reports, every view agreed to the last digit::

    func   SS     setup   96.677 / 96.677     hold  37.233 / 37.233     output_setup 194.973 / 194.973
    func   TT     setup  259.741 / 259.741    hold  22.313 / 22.313     output_setup 299.044 / 299.044
    func   FF     setup  325.635 / 325.635    hold   9.176 /  9.176     output_hold   19.404 /  19.404
    shift  SS     setup  639.640 / 639.640    (likewise for TT and FF)
    worst_difference_ps 0.000, bound_ps 1.0, result passed, the same reference registers (six views)

Pin access
----------

``make views-pin-access`` writes a test top from the abstract, 332.5 x 227.3 um with the block 25.92 um
in from each edge (three times the common pitch of M2 to M7, so the block's pins stay on the top's
tracks), a port beyond each signal pin on its side and layer, and routes all 477 nets on M2 to M7. On
release 1.1's abstract::

    #access points         = 1690
    #stdCellPinNoAp        = 0
    signal_pins 477 north 101 south 50 west 67 east 259
    global_route_overflow 0
    routing_violations 0
    pins_reached 477 of 477
    result passed
    pin access run: 3 s

``make test-views-pin-access`` moves ``ahb_hsel`` 2 um into the block, under the obstructions of every
layer; the check then failed on that pin alone (``DRT-0073``, 476 of 477 reached, three shorts where the
router pushed a wire through the obstruction). Release 1.0's abstract gave the same figures. The
abstract was not changed. The supply pins on M7 were not tried.

Clock insertion
---------------

``make figures`` now times each corner in a session of its own and gives the insertion without derates,
as the midpoint of each flop's early and late arrival, beside the sign-off command's definition (the same
midpoint with the 5% derates). On this layout, against the record run's ``clock_arrival`` figures:

=========  ======  ================  ======================  ==============
clock      corner  insertion (ps)    sign-off definition,    sign-off (ps)
                                     own script (ps)
=========  ======  ================  ======================  ==============
``clk``    SS      269.9             270.4                   270.42
``clk``    TT      205.3             205.7                   205.69
``clk``    FF      169.6             169.9                   169.90
``hclk``   SS      142.0             142.2                   142.25
``hclk``   TT      104.4             104.6                   104.55
``hclk``   FF      83.5              83.6                    83.63
=========  ======  ================  ======================  ==============

The old script read 294.9 ps for ``clk`` at SS on this layout: the late arrival with the 5% late derate
(+14.1 ps), and the late side of the Liberty capacitance ranges, which the timer takes for late paths
only (+10.9 ps); the router's parasitics moved it by -0.2 ps. Loading SS and FF in one session changed
nothing. The figures still hold the delay of the constraints' driving cell at the clock ports, about
5 ps for ``clk`` at SS, and the same holds for the sign-off figure. ``make test-clock-figures`` failed as
expected on a port register clocked from the port (offset 289.9 ps), on an SS session given the FF cells,
and on parasitics cut after 50,000 nets (582 clock drivers without parasitics); the last test first
caught a fault in the new annotation check, which had passed the cut file with ``clk`` at 195.5 ps.

Before and after
----------------

"Flow" is the flow's timer, "sign-off" the release runs of the sign-off command on the two layouts
(run 07: commit ``969ccbc``; run 08: commit ``36081dc``), "own" the project's scripts of ``make
signoff``. Power is at TT over the workload's full-load and idle windows.

==========================================  =========================  =========================
figure                                      run 07 (release 1.0)       run 08 (release 1.1)
==========================================  =========================  =========================
synthesized cells (sign-off's count)        99,464 (99,456)            87,638 (87,630)
routed cells                                112,708                    100,978
flops / clock gates                         16,600 / 574               14,392 / 482
utilization, routed                         59.5%                      55.9%
wire (sign-off)                             1,087,436 um               1,029,084 um
overflow (gcell edges)                      22                         156
hold buffers                                3,355                      3,564
setup, func, SS / TT / FF (sign-off)        +75.2 / +278.0 / +336.8    +96.7 / +259.7 / +325.6
hold, func, SS / TT / FF (sign-off)         +34.0 / +21.7 / +11.1      +37.2 / +22.3 / +9.2
setup, shift, SS / TT / FF (sign-off)       +636.3 at SS               +639.6 / +751.4 / +811.4
hold, shift, SS / TT / FF (sign-off)        +11.1 at FF                +37.2 / +22.3 / +9.2
standard cells, full / idle (own)           10.374 / 0.804 mW          9.507 / 0.810 mW
idle ratio (own)                            7.7%                       8.5%
standard cells, full (sign-off)             10.40 mW                   9.52 mW
SRAMs, Liberty, full (sign-off)             13.70 mW                   13.72 mW
static IR drop, VDD / VSS (sign-off)        0.42% / 0.45%              0.30% / 0.28%
mutants, all / control                      30 of 30, 19 of 20         30 of 30, 19 of 20
coverage, lines / branches                  99.4% / 99.3%              99.4% / 99.3%
==========================================  =========================  =========================

The full-load power of the standard cells fell by 0.87 mW: the removed flops never changed, but their
clock pins and gates drew power whenever their entries were clocked. The idle figure, mostly the clock
tree up to the root gates and leakage, stayed, so the ratio rose from 7.7% to 8.5%, under the
specification's 15%.

DRC coverage
------------

The sign-off command's DRC check runs the kit's deck on a draw of 105 of the die's 522 windows. On this
layout it ran alone with four other seeds, each into a folder of its own (``signoff run ... --only drc
--seed N --out ...``), besides the release run's own draw:

=========  ==========  =============  ======================================  ==========
seed       result      judged         markers of rules stock blocks break     time
                       violations     too (not judged)
=========  ==========  =============  ======================================  ==========
2          PASS        0              60,739 in 15 rules                      2,849 s
3          PASS        0              63,086 in 15 rules                      2,914 s
4          PASS        0              60,247 in 13 rules                      3,862 s
5          PASS        0              64,448 in 14 rules                      2,524 s
release    PASS        0              62,012 in 15 rules                      6,893 s (in the whole run)
=========  ==========  =============  ======================================  ==========

Each window's GDS holds the die's outline, so a window was told by the centre of its M2 shapes. The
four seeds drew 245 distinct windows, and with the release run's draw 266 of the 522: the
draws overlap more than independent draws would. The most frequent unjudged rules were the via-to-metal
enclosure rules V5.M6.AUX.2, V4.M5.AUX.2 and V2.M3.AUX.2 and the M4 and M1 spacing rules M4.S.5 and
M1.S.2. The other windows were not checked.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit ``36081dc`` (release 1.1).
The clone was made at ``2d1ded2`` with an empty build folder, and ``make final`` built the layout there
while the record run went on; its routed DEF was the same file as the layout judged above. The clone was
then brought to ``36081dc``, whose layout inputs are unchanged, and the project's checks that need no
sign-off report (``bound-checks``, ``equiv-route``, ``scan-shift``, ``reset-state``, ``figures`` and
their tests, and the views up to the comparison with sign-off) ran there by the same make targets
before ``make signoff``, which found them up to date. The sign-off command ran with five jobs in 149
minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    7 of 7 items passed, 141 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 576 s
    PASS  equiv        6 of 6 items passed, 727 s
    PASS  lvs          7 of 7 items passed, 951 s
    PASS  placement    4 of 4 items passed, 955 s
    PASS  coverage     3 of 3 items passed, 1290 s
    PASS  bench        11 of 11 items passed, 1659 s
    PASS  grid         7 of 7 items passed, 1678 s
    PASS  rtl          7 of 7 items passed, 1714 s
            note: not a full proof: 30 of 44583 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_s2.gen_group[4].group_q[125], gen_lane[0].u_lane.u_s2.gen_group[4].group_q[126], gen_lane[0].u_lane.u_s2.gen_group[4].group_q[127] and 27 more)
    PASS  macros       7 of 7 items passed, 5183 s
    PASS  power        4 of 4 items passed, 5230 s
    PASS  gatesim      14 of 14 items passed, 5304 s
    PASS  electrical   13 of 13 items passed, 5572 s
    PASS  parasitics   3 of 3 items passed, 5582 s
    PASS  slack        39 of 39 items passed, 5586 s
    PASS  corners      11 of 11 items passed, 5586 s
    PASS  ir           2 of 2 items passed, 5985 s
    PASS  drc          3 of 3 items passed, 6893 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7108 s
            note: survivor 96 (control): rtl/merge.sv:237: gen_bank[1].u_merge.entry_high[322] stuck at 0 in 'entry_high[e][b] + HIGH_BITS'(entry_carry[e][b])', in the logic of gen_bank[1].u_merge.high_settled (Yosys's $add, pin A, bit 2 of 5)
    PASS  exceptions   3 of 3 items passed, 8617 s
    PASS  clocks       16 of 16 items passed, 8618 s
    PASS  constrained  19 of 19 items passed, 8618 s
    PASS  sdc          21 of 21 items passed, 8619 s
    PASS  routing      6 of 6 items passed, 8959 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clutter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the record run's. The worst setup path at SS runs from bank 3's write-sum register
into its SRAM's write data (+96.7 ps). The worst hold ends at FF are the address pins of tables 1 and 0
from the lane parameters in ``regs`` (+9.2 and +9.5 ps, on the SRAM's typical view with a 10% derate);
between flops the worst is +11.1 ps on ``hclk`` scan links in the bridge.

Not checked: the other 256 DRC windows, the supply pins of the abstract from a chip's routes, flat
timing of four engines at a chip top, and the SRAM at SS and FF beyond its typical view. Mutant 96
survives (see README, Open).

The project's checks after the command, in the same build::

    merge_width: caught, merge_span: caught; hot run: longest span 42 of 42 cycles, largest bin sum 514626 of 524287
    EQUIVALENT (exit 0): ... mode replace ...     (placed netlist against the RTL)
    EQUIVALENT (exit 0): ... mode settled ...     (routed netlist against the placed one)
    scan_shift: 24 of 24 chains pass;  test-scan-shift: pass, the check failed on chain 7 alone
    reset_four_state: 6 of 6 control outputs known after reset;  test-reset-state: pass, failed on ahb_hresp alone
    idle_power_ratio 0.085 <=0.15 pass;  gated_flops_share 0.9981 >=0.92 pass;  slvt_share 0.0000 <=0.25 pass
    clock_clk_port_offset_ss/tt/ff_ps 14.1 / 7.6 / 12.2 <=30 pass;  hclk 1.5 / 2.2 / 2.6 <=30 pass
    test-figures and test-clock-figures: every planted fault failed as expected
    signal_pins 477 netlist_ports 477 on_outline 477 layers M4 M5           (LEF abstract)
    scan_chains 24 flops 14390 of 14390 length 109 to 621                   (chains traced in the netlist)
    worst_difference_ps 0.85, bound_ps 5.0, result passed                   (Liberty models against flat timing)
    six constraint views: worst_difference_ps 0.000, bound_ps 1.0, result passed
    total_ours_pf 176.1655, total_reference_pf 176.1655                     (SPEF against sign-off's)


=================================
Road-clutter engine integration
=================================

The engine is handed to the chip as one flat hard block, ``clutter_engine``, and the chip carries four
of them. Each has a core clock ``clk`` (1.0 GHz), a fabric clock ``hclk`` (400 MHz, asynchronous to
``clk``), two active-low resets, eight SRAMs inside its outline and its supply pins on M7. The ports and
registers are described in *Road-clutter engine interface*, and the design in *Road-clutter engine
specification*.

Figures come from the layout of run 08, release 1.1, built from commit ``36081dc`` with the RTL of
commit ``49f87cc`` (run record Narrow merge sums), unless a sentence names another run. "Flow" marks the
flow's timer with propagated clocks and parasitics from the routes. "Sign-off" marks the sign-off
command's runs on this layout.

Release 1.4
===========

Release 1.4 lays out both grades again from repaired RTL and constraints (run record Chirp budget, core
reset and handshake bounds). For the chip this changes the following.

* The core reset. ``ego_tready`` and ``map_tvalid`` still fall with ``rst_n``, but the core registers
  are reset at the third ``clk`` edge after ``rst_n`` falls, all at the same edge, and a table write that
  the core has begun may complete (*Road-clutter engine interface*, section Core reset). The two
  synchronizer flops are now scan flops.
* The handshake bounds. The ``req`` and ``ack`` crossings are bounded to 500 ps (750 ps in the 1.2 GHz
  grade's functional mode), and flat timing at the chip must keep them (section Clock crossings).
* The merge buffers hold 28 entries a bank, so the chirp budget holds on the road grids of any sensor.
  The block has 17,176 flops in the ECO layout, and more cells and power than before (table below).
* Nothing at the boundary. Both grades take every pin from the abstract of release 1.3, and both LEFs
  equal it byte for byte. The views, the scan chains (section Scan and test controls) and the parasitics
  are new, and the chip must take them.

The sign-off command's and our figures of the new layouts, from the release run of 1.4 (run record 11,
run 11s, in which both hand-offs were signed off):

==========================================  ======================  ======================
figure                                      1.0 GHz, ECO layout     1.2 GHz grade
==========================================  ======================  ======================
setup at SS, hold at FF (ps, sign-off)      +71.2, +13.7            +33.8, +10.0
``clk`` insertion at SS (ps, ours)          285.6                   282.3
``hclk`` insertion at SS (ps, ours)         129.0                   135.1
port registers to the mean, worst (ps)      12.1                    20.6
power in the workload window (sign-off)     48.75 mW                58.21 mW
static IR drop (sign-off)                   0.46%                   0.36%
idle power, bench spacing                   7.7%                    6.6%
cells routed                                123,324                 136,256
==========================================  ======================  ======================

The sign-off power counts the SRAMs twice, their Liberty power and the configured 3 mW each (3.6 mW at
1.2 GHz); section Workload and power counts them once.

The sections below give the figures of earlier releases where they name them.

Release 1.2
===========

Release 1.2 adds one register, CHIRP_LENGTH_MAX at 0x8028 (*Road-clutter engine interface*, section
Register map), as a functional ECO on the routed layout of release 1.1 (run record Longest-chirp
register as a functional ECO). For the chip this changes the following.

* The register map. 0x8028 answers OKAY and reads the longest chirp, where releases 1.0 and 1.1 answer
  ERROR. Software that probed 0x8028 for an error must use 0x802C to 0x803C.
* Nothing at the boundary. The outline and every pin of the abstract, supply pins included, equal
  those of release 1.1 in direction, use, layer and shape (``make eco-checks``, ``eco-abstract-pins``).
  Every base cell keeps its place and size, and the clock trees keep their buffers.
* The views. GDS, LEF, Liberty models, netlist, chain file, SPEF and constraints are made again from the
  ECO layout into ``build/eco/views`` and checked as those of release 1.1. The chip must take these,
  since the netlist, the scan chains and the parasitics differ. Chain 4 holds 637 flops, 16 more than
  before, so a load shifts in 3.2 us at 200 MHz.
* Timing at the boundary barely moves. The ``clk`` insertion rises by 0.2 ps at each corner (270.1,
  205.5 and 169.8 ps at SS, TT and FF), the port registers stay within 14.2 ps of the mean, the
  models stay within 0.85 ps of flat timing, and the worst hold inside the block at FF is +11.1 ps.
* The sections below give the figures of release 1.1 unless they name release 1.2. Standard-cell power
  at full load is 9.425 mW at TT in release 1.2 against 9.507 mW, with the same idle figure.

Speed grade at 1.2 GHz
======================

Release 1.3 adds a grade of the engine with ``clk`` at 1.2 GHz (0.833 ns), with the function of release
1.2 (*Road-clutter engine specification*, section Speed grade at 1.2 GHz). Either grade takes the same
place on the chip. Figures in this section come from the grade's layout in ``build/1g2``, built from
commit ``11dddfc`` and rebuilt with the same figures by the release run of commit ``a7bf747`` (run record
Speed grade at 1.2 GHz), and "sign-off" marks the sign-off command's run of
``signoff/clutter_engine_1g2.toml`` on it in that release run.

* Outline and pins. The grade's LEF equals the 1.0 GHz grade's byte for byte: the outline, every signal
  pin's layer and shape, the pin order and the M7 supply pins. The grade's pins are fixed from the 1.0 GHz
  abstract, and ``make GRADE=1g2 grade-checks`` compares the two abstracts (0 differences).
* Ports. The external delays stay those of the 1.0 GHz grade in ns, so the chip's budgets in Timing at the
  ports hold, counted from the grade's own mean arrival. The core scan ports take 40% of the period,
  333.2 ps, and the path from ``rst_n`` is bounded to 833 ps.
* Views. ``make GRADE=1g2 views`` writes the same set of views into ``build/1g2/views``, from the grade's
  constraints (``create_clock -period 833``). The models stay within 0.78 ps of flat timing at every
  corner, and each constraint file gives the sign-off slacks within 0.001 ps.
* Scan. 24 chains, 23 on ``clk`` of 742 or 743 flops and one of 109 on ``hclk``. Chain contents differ from
  the 1.0 GHz grade's, so the chip's test program takes the grade's chain file.

========================================  =======================  =======================
figure                                    1.0 GHz, release 1.2     1.2 GHz grade
========================================  =======================  =======================
setup at SS, TT, FF (ps, sign-off)        +96.3, +258.9, +326.7    +53.2, +133.5, +169.0
hold at SS, TT, FF (ps, sign-off)         +37.2, +22.3, +11.1      +34.0, +21.2, +10.7
``clk`` insertion at SS, TT, FF (ps)      270.1, 205.5, 169.8      265.4, 197.3, 159.7
``hclk`` insertion at SS, TT, FF (ps)     142.0, 104.4, 83.5       128.3, 94.9, 76.1
port registers to the mean, worst (ps)    14.2                     12.7
========================================  =======================  =======================

The insertion figures are ours, counted as in Clocks. The worst hold at FF, +10.7 ps, leaves the chip the
same margin for flat timing as the 1.0 GHz grade.

Power and IR drop at 1.2 GHz
----------------------------

At TT on the workload, at 0.833 ns, the standard cells draw 11.51 mW at full load and 0.83 mW idle. Each
SRAM counts 3.6 mW at full rate, 28.8 mW for the eight. Counting each SRAM once, one engine draws 40.3 mW
at full load, 57.6 mA on each rail at 0.7 V, and four engines draw 161 mW and 230 mA (1.0 GHz: 33.5 mW
and 48 mA an engine).

The block keeps 0.6% of the 3% IR-drop limit at this grade and the chip grid 2.4% (16.8 mV). Sign-off
read 0.52% (3.6 mV) in the block, fed at its M7 pins, against the goal of 0.6%. Our estimate of 1.3% to
2.7% for the chip grid was made at a power density of 1.6 W/mm2 with each rail's bumps about 50 um apart,
the lower figure with source points on the straps under each pad and the upper with one point a bump.
Scaled with the engines' current it becomes about 1.6% to 3.2% at the grade's power. The chip grid must
therefore land its straps under the pads as in the lower estimate, with either grade: at the upper one
the 1.0 GHz grade also reaches 2.7% + 1.0% in the worst case. These are estimates, because the SRAM has
only a typical view.

Outline and pins
================

The die is 280.692 x 175.500 um with its origin at the lower left corner, around a core of 276.372 x
171.180 um and a margin of 2.16 um for the pins. The abstract blocks M1 to M7 over the whole outline, so
the chip routes over the block on M8 and M9 only.

Each signal pin is a 0.024 x 0.084 um shape on the die edge, on M5 at the north and south edges and on M4
at the west and east edges. The pins of an interface stand in groups near their logic, not in bit order,
and at least 0.096 um apart (two track pitches of M4 and M5). The side pins sit above the SRAM row, and
the clock pins near the middle of the north edge, ``clk`` at x 145.260 um and ``hclk`` at x 145.164 um
(release 1.0: the other way round).
The LEF gives each pin's place.

=====  ===================================  ====  =====  =================================================
edge   ports                                pins  layer  span of the pin centres (um)
=====  ===================================  ====  =====  =================================================
north  ``clk``, ``hclk``, ``rst_n``,        101   M5     x 145.164 to 166.476 (93 pins), and eight unread
       ``hresetn``, AHB-Lite                             inputs at x 10.092 to 10.476 and 270.156 to 270.636
west   ego-motion stream, ``chirp_start``   67    M4     y 88.332 to 101.484 (59 pins), and
                                                         ``ego_tdata[55:48]`` at y 164.748 to 165.420
east   map stream                           259   M4     y 88.332 to 113.100, all at 0.096 um
south  ``scan_en``, ``scan_mode``,          50    M5     x 112.908 to 167.340, in four groups
       ``scan_in``, ``scan_out``
=====  ===================================  ====  =====  =================================================

Power
=====

The supply pins are the block's M7 straps. They run north to south from y 2.151 to 173.349 um, in pairs
of one VSS and one VDD strap, 0.544 um wide with 0.16 um between them.

=====  =====  =====  ===========  ===========  ==================
net    layer  count  width (um)   pitch (um)   centres (um)
=====  =====  =====  ===========  ===========  ==================
VSS    M7     26     0.544        10.8         x = 4.160 + 10.8 k
VDD    M7     26     0.544        10.8         x = 4.864 + 10.8 k
=====  =====  =====  ===========  ===========  ==================

The first VSS strap stands 2.0 um inside the core's left edge (k = 0 to 25). The chip grid's M8 straps
run east to west across these straps, with V7 vias at each crossing of the same net, and its M9 straps
run north to south above M8. Note that the platform gives M8 and M9 no resistance, so the chip's drop
analysis must take it from the kit's extraction rules.

The static IR-drop limit of 3% is shared between the levels, because their drops add. The chip grid on
M8 and M9 takes 2.0% (14 mV at 0.7 V) and the block 1.0% (7 mV) from its M7 pins to its cells
(*Road-clutter engine specification*, section Power grid). The sign-off command read 0.30% on VDD and
0.28% on VSS (2.13 and 1.93 mV) on run 08, fed over the 26 M7 straps of each net (run 07: 0.42% and
0.45%).
These are estimates, because the SRAM has only a typical view.

Clocks
======

The insertion delays below are our clock figures of run 08 (release 1.1), one corner a session with the
routed parasitics. For each register clock pin the figure takes the midpoint of its early and late
arrival, without derates, on the rising edge, counted from the clock edge at the input of the
constraints' ``BUFx4_ASAP7_75t_L`` driving cell, so the port pin's own transition and that cell's delay
(about 5 ps for ``clk`` at SS) are inside it. Flops only: clock gates are left out, and the eight SRAM
clock pins are given apart. The sign-off command's ``clock_arrival`` figure is the same midpoint with the
5% derates, which moves it by 0.2 to 0.5 ps.

========  ======  ========  =========================  ==========  ===================
clock     corner  flops     mean, min / max (ps)       sign-off    SRAM clock pins
                                                       definition  (mean, ps)
========  ======  ========  =========================  ==========  ===================
``clk``   SS      14,291    269.9, 257.6 / 287.4       270.4       273.5
``clk``   TT      14,291    205.3, 195.3 / 220.3       205.7       209.1
``clk``   FF      14,291    169.6, 156.5 / 183.4       169.9       173.3
``hclk``  SS      109       142.0, 140.9 / 142.9       142.2
``hclk``  TT      109       104.4, 102.6 / 105.9       104.6
``hclk``  FF      109       83.5, 81.3 / 85.5          83.6
========  ======  ========  =========================  ==========  ===================

Release 1.0 gave two figures that did not agree: 282 ps for ``clk`` at SS from the sign-off command and
304.1 ps from our script, which took the late arrival with the 5% late derate in a session that loaded
SS and FF. On the layout of release 1.1 the same old script read 294.9 ps against the sign-off command's
270.7 ps. The late derate accounted for 14.1 ps, and the late side of the Liberty capacitance range,
which the timer takes for late paths and not for early ones, for 10.9 ps. The chip should take the table
above.

The registers behind the ports are kept near the mean arrival, so that a port budget means the same at
each port. The port registers of ``clk`` lie within 14.1 ps of the mean and those of ``hclk`` within
2.6 ps, at the worst of the three corners, against our bound of 30 ps.

The chip's tree must balance each block clock pin to the block's mean insertion delay, not to the pin
itself. A chip register that talks to the block then sees its edge when the port registers see theirs,
and the port budgets below apply unchanged. Each Liberty model also gives the insertion at its corner as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, without derates and without the driving cell.
These are the extremes over the pins, not the mean, so they bracket the figures above.

Timing at the ports
===================

Budgets are the external delays of the functional constraints, counted from the mean clock arrival at
the block's registers at each corner. An input budget is the time the chip may take after the edge to
bring the input to the pin. An output budget is the time the chip's path from the pin to its capturing
register may take, setup included. The clock uncertainties are 30 ps (setup) and 8 ps (hold) on ``clk``,
and 75 ps for both on ``hclk``.

===================  ==============================================  ========  ==========  ===========
interface            ports                                           clock     input (ps)  output (ps)
===================  ==============================================  ========  ==========  ===========
ego-motion stream    ``ego_tvalid``, ``ego_tdata``, ``ego_tready``   ``clk``   450         450
chirp strobe         ``chirp_start``                                 ``clk``   500
map stream           ``map_tvalid``, ``map_tdata``, ``map_tlast``,   ``clk``   400         400
                     ``map_tready``
AHB-Lite             ``hresetn`` and ``ahb_*``                       ``hclk``  1,250       1,250
scan chains 0 to 22  ``scan_in[22:0]``, ``scan_out[22:0]``           ``clk``   400         400
scan chain 23        ``scan_in[23]``, ``scan_out[23]``               ``hclk``  1,000       1,000
===================  ==============================================  ========  ==========  ===========

The minimum delays are 0 throughout, so an input must not change before the edge, and hold at the chip's
capturing register rests on the chip's path. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each
input and 5 fF on each output. ``rst_n`` is not timed as data. Its path from the pin is bounded to 1 ns
and has no hold check, because the two synchronizer flops sample both of its edges like any asynchronous
level.

Timing margins
==============

The sign-off slack check passed on run 08 (release 1.1) in both modes. The functional mode gives the
worst slacks below. The shift mode has the same hold figures and at least +639.6 ps of setup.

======  ==========  =========
corner  setup (ps)  hold (ps)
======  ==========  =========
SS      +96.7       +37.2
TT      +259.7      +22.3
FF      +325.6      +9.2
======  ==========  =========

The worst hold ends at FF are the address pins of tables 1 and 0, from the lane parameter registers in
``regs`` (+9.2 and +9.5 ps). Their timing rests on the SRAM's typical view with a 10% derate. Between
flops the worst is +11.1 ps, on ``hclk`` scan links inside the bus bridge, where the flow's timer reads
+11.0 ps at FF against its routed target of 10 ps. All include the hold uncertainty of their clock.

Flat timing at the chip reads hold a few picoseconds worse than the block timed alone, so the routed
hold repair aims at 10 ps on every end at FF. On its paths into and out of the block the chip must
keep 6 ps of hold slack when it times with the Liberty models, or time the block flat from its netlist
and SPEF. The two SRAM ends above lie 0.8 ps and 0.5 ps under the routed target in the sign-off
command. Read 4 to 6 ps worse in flat timing, they would stay positive, by an estimate that rests on the
SRAM's typical view.

Resets
======

A reset of one domain alone leaves the other running (*Road-clutter engine specification*, section Resets).

=============  =====================================================================================
reset          behaviour
=============  =====================================================================================
``rst_n``      Asserted at any time for at least three ``clk`` cycles, and synchronized in both
               directions by two ``clk`` flops. ``ego_tready`` and ``map_tvalid`` fall at once, and the
               core registers reset at the third ``clk`` edge after the fall (the fourth if it falls
               within the setup window of an edge), all at the same edge, so ``clk`` must run while
               ``rst_n`` is low. After the release the map is cleared for 256 cycles, and AHB
               accesses end in ERROR until the bridge's link is up, within 12 ``hclk`` cycles.
``hresetn``    Synchronous to ``hclk``, low for at least two ``hclk`` edges and released on an ``hclk``
               edge. While it is low ``ahb_hreadyout`` is high and no address phase is taken. The core
               and the streams go on.
=============  =====================================================================================

No order between the two resets is required. At power-up both are held low with both clocks running.
Software then waits until its accesses end in OKAY and the STATUS clear bit has fallen, and writes all
2,048 patches before it sets the arm bit, because the tables are unknown after power-up.

Clock crossings
===============

Each port belongs to one clock. Inside, ``clk`` and ``hclk`` meet only in the bus bridge, which carries
each access by a four-phase handshake (*Road-clutter engine specification*, section Crossings):

* the levels ``req``, ``link_clear``, ``ack`` and ``link_down``, each through a two-flop synchronizer,
* the held command and response words, qualified by the synchronized ``req`` or ``ack``,
* ``rst_n`` through the reset synchronizer, in both directions.

The ``req`` and ``ack`` paths are bounded by ``set_max_delay 500 -ignore_clock_latency`` (750 in the
1.2 GHz grade's functional mode), so that after a fabric reset a stale ``ack`` is gone 1 ns before the
``hclk`` edge that could take it (*Road-clutter engine specification*, section Fabric reset and a stale
acknowledge). The other paths are bounded to one core period, 1,000 ps (833 in the grade). None has a
hold check. In flat timing the chip must keep these bounds from the constraint views, and must not put ``clk`` and
``hclk`` into asynchronous clock groups, which would remove them.

Scan and test controls
======================

The 1.0 GHz ECO layout has 24 scan chains of 17,176 SDFH flops in all (release 1.4), stitched after
placement and dealt again by clock leaf after the clock tree. The two reset synchronizer flops are
scanned like the others. The SDFH output is QN, so a chain inverts at each stage, and a chain of odd
length inverts its data. One load of 758 bits takes 3.8 us at 200 MHz.

===================================================  ========  ==============================  =====================
chains                                               clock     flops each                      ``scan_out`` inverted
===================================================  ========  ==============================  =====================
0, 1, 3, 4, 6, 7, 9, 10, 12, 13, 15, 16, 18, 19, 21  ``clk``   741                             yes
2, 8, 11, 14, 17, 20, 22                             ``clk``   742                             no
5                                                    ``clk``   758, with the ECO's 16 flops    no
23                                                   ``hclk``  109, the bridge's ``hclk`` end  yes
===================================================  ========  ==============================  =====================

``scan_en`` opens all clock gates and selects the scan inputs. ``scan_mode`` lets ``rst_n`` assert the
core reset directly, while its release still passes the two synchronizer flops. The chip must hold both
low in functional operation. For shift both are high, both clocks run at 200 MHz and every port has a
budget of 2.0 ns. The tester holds ``rst_n`` high while it shifts, because in scan mode a low ``rst_n``
would reach ``ego_tready`` and ``map_tvalid``.

After a scan test the chip must reset the core with ``rst_n``, as after power-up, before the next chirp.
Shifting leaves any state in the merge buffers, and their bounds (*Road-clutter engine specification*,
section Merge sum width) hold only from a core reset. Nothing in the block enforces this reset. Shifting
also writes the patch tables, so software writes all 2,048 patches again after that reset, before it sets
the arm bit.

Hand-off views
==============

``make views`` builds the views into ``build/views`` from the routed layout in ``build``.

=============  ============================================  ===============================================
view           files                                         made from
=============  ============================================  ===============================================
layout         ``clutter_engine.gds``                        the final GDS, each SRAM an empty cell
abstract       ``clutter_engine.lef``                        the final LEF, checked against the ports
timing models  ``clutter_engine_SS.lib``, ``_TT``, ``_FF``   the routed block, one corner a session
netlist        ``clutter_engine.v``                          the routed netlist, without fillers and taps
scan chains    ``clutter_engine.scan_chains.txt``            a trace of that netlist
parasitics     ``clutter_engine_SS.spef``, ``_TT``, ``_FF``  extraction of the routed DEF
constraints    ``clutter_engine_func_SS.sdc`` to ``_FF``,    each mode and corner, read back to equal slacks
               ``clutter_engine_shift_SS.sdc`` to ``_FF``
=============  ============================================  ===============================================

Each model is written from the functional constraints with only its corner loaded, because with several
corners the fast model took the slow clock-to-output and hid hold misses at the chip. The constraints
are read without ``set_driving_cell``, whose delay would otherwise enter each arc from the clock ports
and make hold at the chip look better than it is. The setup and hold checks of the models carry the
block's derates, but their delay arcs do not, so the chip applies the block's 5% derates to the
instance. The kit's extraction rules hold one model, so the three SPEF files are the same.

Each constraint file is written in the sign-off command's timer (OpenSTA), with only its corner loaded,
and read back there in a session of its own with the netlist and its corner's SPEF. ``make views`` fails
unless every file gives the sign-off run's worst setup and hold, and its worst input and output setup
and hold, within 1 ps, with the same reference register for the port budgets. The budgets count from
that register's clock pin (``-reference_pin``): the late arrival for setup and the early one for hold, at
outputs as at inputs. A timer that reads an output's reference pin as a capturing clock, with credit for
the shared clock path, gives about 30 ps less output slack at TT; the place-and-route timer does so,
which is why the views of release 1.0 matched the sign-off slacks at SS only.

The abstract's M5 obstruction covers the outline up to the north and south pins. ``make
views-pin-access`` places the abstract in a test top with a port beyond each interface edge and routes a
net to every signal pin on M2 to M7. On the abstracts of release 1.0 and of release 1.1 the router found
1,690 access points and reached 477 of 477 pins with no violation and no global-route overflow, and with
``ahb_hsel`` moved 2 um under the obstructions the check failed on that pin alone. The abstract was
therefore left as written. The test top does not try the supply pins on M7.

A model arc more than 5 ps from flat timing fails the build. On run 08 the SS, TT and FF models differ
from flat timing by at most 0.85, 0.50 and 0.48 ps, the largest at the latest ``map_tvalid`` output at
SS (638.14 ps flat, 639.00 ps in the model). Since release 1.4 ``ego_tready`` and ``map_tvalid`` also
fall with ``rst_n`` through a gate, so each model holds a combinational arc from ``rst_n`` as well; the
check compares its latest and earliest delay in the same way, and keeps that arc out of the output's
clocked arc.

The SRAM has only a typical Liberty view, so its typical delays with a 10% derate stand in at SS and FF
(a read takes about 240 ps against 218 ps typical). Setup and hold on SRAM read data, address and write
data at SS and FF therefore rest on an estimate, in the block and in its models.

Workload and power
==================

A chirp must end within 3,900 cycles, against a strobe every 4,000. The workload run takes 2,587 cycles
in its worst chirp (the road rings over all Doppler bins) and 2,582 on the road scene, in the sign-off
bench run on the RTL of release 1.1, the same as release 1.0, since the narrowed sums change no output.

Idle power of standard cells must stay under 15% of full load, at TT over the workload's idle and
full-load windows. Our figures come from simulated activity of the routed netlist of run 08 in zero
delay, so they hold no glitch power. They are for one engine.

===========================================  ==============  ==============
figure at TT                                 full load (mW)  idle (mW)
===========================================  ==============  ==============
standard cells                               9.507           0.810
SRAMs, Liberty power                         13.524          1.031
SRAMs, configured figure (3 mW each)         24.0
===========================================  ==============  ==============

The idle to full ratio of the standard cells is 8.5% (release 1.0: 7.7%, with 10.374 and 0.804 mW):
the narrowed entries took 0.87 mW off full load, and idle power, mostly the clock tree and leakage,
stayed. The configured figure is the one the sign-off configuration gives each SRAM at full rate. The
sign-off power check adds it to the Liberty power, so it counts the SRAMs twice (47.25 mW in all, of
which 9.52 mW are standard cells), and its standard-cell figure agrees with ours. For the chip budget we
count each SRAM once, at the larger configured figure: 33.5 mW an engine at full load, and about 134 mW
for the four engines, of which 96 mW is the SRAM estimate.

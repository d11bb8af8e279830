Speed grade at 1.2 GHz (release 1.3)
====================================

Release 1.3 adds a second grade of the engine with ``clk`` at 0.833 ns, built from the RTL of release 1.2
on the outline, pins and power grid of the 1.0 GHz grade (specification, section Speed grade at 1.2 GHz).
``make GRADE=1g2 final`` builds it in ``build/1g2`` from a patched copy of ``rtl/`` and ``tb/``, with the
constraints in ``constraints/1g2`` and the settings of ``flow/grade_1g2.tcl``. The layout below is that
of trial 2, built at commit ``11dddfc``; the later commits of this record change no input of its stages.

.. image:: route-10.png

Budget
------

``scripts/grade_budget.tcl`` timed release 1.2's routed layout with the grade's constraints and grouped
every endpoint's worst path by class. Bank write data came out at -70.7 ps, lane stage 1 to 2 at
-64.2 ps, the combine and merge classes at -54.9 to -60.7 ps, and the stall's gate enables and the
fetch's table address at -7.6 to -38.5 ps. SRAM read data kept +262 ps or more and the SRAM input hold
+15.2 to +24.2 ps at FF, which left the clock lever about 10 ps. The column that the review asked for
(finding G5) showed why the write data was short: its worst paths carry two to four hold buffers, worth
58 to 121 ps at SS, for the SRAM's 50 ps input hold. The layout had been repaired to a setup margin of
50 ps at 1.0 GHz, no further, so the table measured what had to be won, not what the RTL could reach.
The specification lists the levers in order, with a candidate RTL change for each short class.

Trials
------

The first lever, synthesis and repair at the grade's period with the flow of the 1.0 GHz grade, was
tried first, as one trial through routing, since placement took under a minute and met the margin.

==========  ========  ==================  ==========  ==========  ========  =====  ========  ==========
trial       commit    stage               setup (ps)  hold (ps)   overflow  DRC    cells     SLVT
==========  ========  ==================  ==========  ==========  ========  =====  ========  ==========
1           7525243   placement           +60.2 (i)   n/a         n/a       n/a    100,573   0
1           7525243   routed, GDS         +29.0       +12.3 (FF)  90        0      107,214   0
2           11dddfc   placement           +57.0 (i)   n/a         n/a       n/a    98,463    0
2           11dddfc   routed, GDS         +43.8       +11.5 (FF)  73        0      103,436   0
==========  ========  ==================  ==========  ==========  ========  =====  ========  ==========

(i) ideal clocks, against the placement's setup margin of 50 ps. The routed figures are the flow's
timer on its own extraction.

Synthesis at 0.833 ns gave 86,666 cells (86,486 at 1.0 ns from the same RTL). In trial 1 placement repair in
LVT closed 3,209 violating endpoints by sizing, buffering and rebuilding cones, with 2% more area. No
path was left under the margin, so no SLVT cell was freed. Trial 1 routed with +29.0 ps, bank 0's write
data the worst class, then lane stage 1 to 2 at +50.6 ps and the merge buffers at +53.8 ps.

Trial 1's abstract did not equal the 1.0 GHz grade's: the pin placer runs again after global placement,
and put 371 of 479 pins elsewhere (review finding G1). Trial 2 takes every pin from the 1.0 GHz abstract
as a fixed pin (``flow/grade_1g2_pins.tcl``), and its LEF equals the 1.0 GHz LEF byte for byte. The pins
moved the placement, and the new one came out better: +43.8 ps, with no class under +44 ps. The
classes of trial 2's routed layout, from the budget script::

    lane stage 1 to stage 2                                  44.7     329
    u_request_combine.u_slots to gen_bank[].u_merge          49.3    2052
    gen_lane[].u_lane to u_request_combine.u_slots           51.9     113
    gen_bank[].u_merge to gen_bank[].u_merge                 56.1   14526
    input ports map_*                                        58.5     260
    into bank SRAM write data                                59.2     512
    clock-gate enables in gen_bank[].u_merge                 62.6     276

On trial 2 the worst write-data path of each bank carries one or two hold buffers, 24 to 56 ps at SS,
against two to four on release 1.2's layout. With the other classes closed, levers 3 to 6 and the RTL
candidates were not needed, and none was tried.

Vt mix, clock trees and hold
----------------------------

The routed layout has no SLVT cell (0 of 103,436). The flow's clock report after routing::

    clock_clk_registers 14299
    clock_clk_latency_slow_ps 275.9 287.8 300.3
    clock_clk_spread_slow_ps 24.4
    clock_clk_port_offset_ps 9.8
    clock_clk_sram_offset_slow_ps -7.2 13.3
    clock_hclk_latency_slow_ps 130.1 138.5 141.5
    clock_hclk_port_offset_ps 8.5

The project's clock figures, one corner a session on the view SPEF, give ``clk`` insertion of 265.4,
197.3 and 159.7 ps at SS, TT and FF (the SRAM clock pins 273.9, 203.1 and 163.3 ps) and ``hclk`` 128.3,
94.9 and 76.1 ps, with the port registers within 12.7 ps of the mean. Hold repair placed 2,828 hold
buffers (3,640 on release 1.2's layout). On global routes hold read -12.1 ps at FF; after repair and on
the routed extraction the flow read +9.3 ps, and one more round lifted every end to its 10 ps target,
+11.5 ps at FF.

Power
-----

The project's figures ran the workload at 0.833 ns (full-load window 3,334 ns, idle window 3,336 ns).
Standard cells draw 11.508 mW at full load and 0.8275 mW idle at TT, a ratio of 7.2%. Over the rig's
4 us chirp, with the idle power for the last 666 ns, full load is 9.730 mW and the ratio 8.5%. Both are
under 15% with no SLVT cell, so the Vt plan leaves the idle figure where the 1.0 GHz grade has it.
99.8% of flops are gated (14,380 of 14,408).

The 1.0 GHz grade rebuilt
-------------------------

The grade's work changed ``flow/common.tcl``, ``flow/pins.tcl`` and ``flow/gds_merge.py``, which the
1.0 GHz stages read, so they ran again. ``scripts/compare_builds.sh`` compared the rebuilt results with a
build of commit ``65dd707`` (release 1.2's last commit) in another folder::

    same     7e0d327cb8b2c3f5  synth/clutter_engine.v
    same     e1083400e8249be3  route/clutter_engine.def
    same     d8d6a0503d4611c1  route/clutter_engine.v
    same     b27f248d1661a278  cts/scan_chains.tsv
    same     ed21af8f9182b924  final/clutter_engine.lef
    same     2db70566afbc1a9e  final/clutter_engine.gds (gds_compare: 22577121 records the same, 121 of them but for their dates)
    same     e2bbfbe63a014d5d  eco/synth/clutter_engine.v
    same     eb8275a1d4c05d22  eco/route/clutter_engine.def
    same     ff211e20b1af8807  eco/route/clutter_engine.v
    same     77f1519ec763ad90  eco/route/scan_chains.tsv
    same     ed21af8f9182b924  eco/final/clutter_engine.lef
    same     e4a0e8061c610450  eco/final/clutter_engine.gds (gds_compare: 22762274 records the same, 122 of them but for their dates)
    12 of 12 files the same

The GDS writer stamped each file with the time of its run, so until this release no two builds gave the
same GDS bytes. From commit ``11dddfc`` the GDS is written without stamps, and the old files are compared
record by record with the dates of the library and structure records set aside. Compared with each
other, the base and ECO GDS fail that comparison at record 64,274, as they should.

Sign-off runs
-------------

The release run below judged both hand-offs with the whole sign-off command at the release bars. The
1.2 GHz grade, ``signoff/clutter_engine_1g2.toml``::

    PASS  equiv        6 of 6 items passed, 1402 s
    PASS  rtl          7 of 7 items passed, 1727 s
            note: not a full proof: 30 of 44631 compare points rest on 20000 random cycles
    PASS  bench        12 of 12 items passed, 1767 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        4 of 4 items passed, 2528 s
    PASS  ir           2 of 2 items passed, 3046 s
    PASS  coverage     3 of 3 items passed, 3048 s
    PASS  slack        39 of 39 items passed, 3136 s
    PASS  routing      6 of 6 items passed, 5706 s
    PASS  gatesim      16 of 16 items passed, 6944 s
    PASS  clocks       16 of 16 items passed, 7234 s
    PASS  drc          3 of 3 items passed, 7568 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7637 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS clutter_engine_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures behind it, from the run's report:

=====================================  ==============================================================
item                                   1.2 GHz grade
=====================================  ==============================================================
setup/func                             +53.2 ps SS (``map_tready`` to ``u_map_tx.g_slice[3].out[26]``),
                                       +133.5 ps TT, +169.0 ps FF (``chirp_start`` to
                                       ``u_sequencer.strobe``)
hold/func                              +34.0 ps SS, +21.2 ps TT, +10.7 ps FF (a scan path in
                                       ``u_bus_bridge``)
setup/shift, hold/shift                +669.5 ps SS; +10.7 ps FF
output setup, output hold              +123.2 ps SS (``ego_tready``); +16.8 ps FF (``ahb_hrdata[13]``)
min_period at the SRAM clock pins      +676 ps at every corner
clocks                                 port skew 8.5 ps SS on ``clk`` (at most 41.65 ps), 8.8 ps on
                                       ``hclk``; slew 41.4 ps at TT (at most 60); clock skew 27.7 ps
IR drop                                0.515% VDD (3.61 mV), 0.423% VSS (2.96 mV); goal 0.6%
power at TT                            56.58 mW, of which 45.05 mW SRAM (Liberty and 3.6 mW each)
coverage                               98.8% lines (686 of 694), 98.6% branches (275 of 279)
mutants                                30 of 30 and 20 of 20 caught
equivalence                            14,410 of 14,410 registers and 293 of 293 outputs proved
size                                   86,658 synthesized, 85,891 cells buffers and ties aside
routing, LVS                           0 opens of 110,950 signal nets, 0 shorts, 0 nets above M7
=====================================  ==============================================================

The 1.0 GHz grade's run of ``signoff/clutter_engine_eco1.toml`` gave ``SIGNOFF PASS`` with 30 passed and
antenna, rebuilt, levels and faults not applicable, with the figures of run 09 to the last digit (setup
+96.3 ps, hold +11.1 ps, IR drop 0.30%, 47.29 mW, 86,478 cells synthesized).

The grade's coverage stands below the 1.0 GHz grade's (99.4% and 99.3%). Four lines and two branches
that the 1.0 GHz runs reach are missed at 0.834 ns: ``bus_bridge.sv`` lines 277 and 281, where a fabric
reset abandons a request while the core side is still serving it. The bench's reset runs time their
steps partly in ``clk`` periods and partly in ``hclk`` periods, so their order against a core access
changes with the ratio. At 1.0 GHz only the ``resets`` run reaches line 277, and once (the per-run
coverage data of the ECO configuration's run); why it misses at 0.834 ns was not traced further. The testbench is locked for this release, so no run was added, and the case stays open at this
grade.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit ``a7bf747`` with an empty build
folder, in a session that began with none of the earlier builds at hand, with nothing else running
beside it. It took
12,097 s (3 hours 22 minutes): 668 s to build the three layouts (release 1.1's base, the ECO layout on
it, and the grade), 7,648 s for the two sign-off runs side by side with three jobs each, and 3,113 s for
the DRC-window count and the project's checks of both layouts. Used memory, sampled every 20 s as the
machine's total less its available memory, peaked at 37.6 GB, during the sign-off runs.

Both sign-off runs gave ``SIGNOFF PASS`` (section Sign-off runs). The project's checks, in the order
``make signoff`` runs them::

    drc-windows FAILED
    === eco eco-equiv-route passed in 43 s
    === eco scan-shift passed in 5 s
    === eco test-scan-shift passed in 4 s
    === eco reset-state passed in 1 s
    === eco test-reset-state passed in 6 s
    === eco eco-bench-cases passed in 1 s
    === eco eco-probe passed in 3 s
    === eco test-eco-probe passed in 2 s
    === eco figures passed in 801 s
    === eco test-figures passed in 296 s
    === eco power-groups passed in 17 s
    === eco views passed in 608 s
    === eco views-spef-compare passed in 26 s
    === eco eco-abstract-pins passed in 1 s
    === eco test-eco-abstract-pins passed in 1 s
    === 1g2 equiv passed in 26 s
    === 1g2 equiv-route passed in 9 s
    === 1g2 scan-shift passed in 4 s
    === 1g2 test-scan-shift passed in 3 s
    === 1g2 reset-state passed in 1 s
    === 1g2 test-reset-state passed in 5 s
    === 1g2 figures passed in 894 s
    === 1g2 test-figures passed in 320 s
    === 1g2 power-groups passed in 17 s
    === 1g2 views passed in 644 s
    === 1g2 views-spef-compare passed in 25 s
    === 1g2 probe passed in 4 s
    === 1g2 pins passed in 1 s
    === make signoff ended in 11429 s

The grade's figures equal those of
the trial-2 run above: idle ratio 7.2% over the bench's spacing and 8.5% over the rig's 4 us chirp,
99.8% of flops gated, no SLVT cell, ``clk`` insertion 265.4, 197.3 and 159.7 ps, port registers within
12.7 ps of the mean. The grade's scan chains: 23 on ``clk`` of 621 or 622 flops and one of 109 on
``hclk``, 24 of 24 shifting, and the cut chain caught. Its abstract's 479 pins equal the 1.0 GHz grade's,
shape for shape, and the buried-pin test fails as it should.

The command ended with status 2, on one step alone. The DRC-window count, added in ``a7bf747``, refused
the grade's window 59: a wire on M3 crossing the window's south edge stretched that layer's extent to
3.8 um beyond the edge, and the count took the largest window-sized extent as the window's place.
Commit ``b37eb5d`` takes each edge of a window as the median of that edge over its window-sized layers.
``make drc-windows test-drc-windows`` at ``b37eb5d`` on the same run folders::

    build/signoff/eco1: 105 windows
    windows_checked 105 of 522
    listed_cells 971 in 95 windows, of which 19 checked
    build/1g2/signoff/full: 105 windows
    windows_checked 105 of 522
    test-drc-windows: a wrong grid and a run with no window were refused

Grids of 30 by 18, 26 by 16 and 29 by 17 fail on both folders with the mended count, as they should. The
two draws together cover 116 grid cells. The release run was not repeated at ``b37eb5d``.

The 1.0 GHz layouts rebuilt byte for byte
-----------------------------------------

The release run's build folder holds files whose SHA-256 begins with the same 16 digits as those listed
in section The 1.0 GHz grade rebuilt, all twelve: release 1.1's synthesized netlist, routed DEF and netlist, scan chains, LEF
and GDS, and the same six of the ECO layout. Those earlier files were built in an earlier session,
and with the GDS now written without stamps, the GDS files too are equal. The grade's routed layout
repeated trial 2 exactly (setup +43.8 ps, hold +11.5 ps, 103,436 cells, 73 overflowing gcell edges in
the flow's reports), and its LEF again equals the 1.0 GHz LEF byte for byte.

The earlier releases
--------------------

After the release run, clean clones of ``969ccbc``, ``36081dc`` and ``b2221ce``, each with an empty build
folder, were built side by side (``make final``, and ``make final eco`` for ``b2221ce``) in 150, 151 and
574 s. ``969ccbc`` gave run 07's figures in the flow's reports (112,708 cells, setup +65.8 ps, hold
+12.1 ps, 22 overflowing gcell edges). ``36081dc``'s synthesized netlist, routed DEF and netlist, scan
chains and LEF equal those of run 10r's base byte for byte, and its GDS record for record but for the
dates. ``scripts/compare_builds.sh`` on ``b2221ce``'s folder against run 10r's::

    same     2db70566afbc1a9e  final/clutter_engine.gds (gds_compare: 22577121 records the same, 121 of them but for their dates)
    same     e4a0e8061c610450  eco/final/clutter_engine.gds (gds_compare: 22762274 records the same, 122 of them but for their dates)
    12 of 12 files the same

(the other ten lines read ``same`` with the sums listed above).

Overflow over the whole die
---------------------------

The count of ``make eco-overflow``, a fresh global route of the whole die on a routed database, ran on
the layouts of run 10r after the release run: 122 gcell edges on release 1.1's base and 144 on the ECO
layout, as in run record 09, and 50 on the grade (``make ECO=build/1g2
build/1g2/overflow/eco/overflow.txt``, which points the same rule at the grade's database), each edge
one track over the adjusted capacity with free tracks left. The grade's own route had counted 73.

CI
--

CI runs the grade's bench at 0.833 ns, its synthesis and placement, the equivalence of its placed netlist
to the patched RTL, its early sign-off run and its floorplan check, after the 1.0 GHz steps. On commit
``b37eb5d``, ``.ci/run`` in a clean clone with an empty HOME and only ``PATH`` set passed all 12 steps
in 1,081 s, with two of the DRC runs below beside it; in a clean clone of ``60e71dc`` with nothing
beside it, 798 s. The grade's steps took 427 s of that run::

    === grade-bench passed in 69 s
    === grade-place passed in 46 s
    === grade-equiv passed in 25 s
    === grade-early passed in 216 s
    === grade-check passed in 71 s
    12 passed, 0 failed

What failed and what went unchecked
-----------------------------------

- The release run's DRC-window count failed on a true draw (above); the count was mended after the run
  and the run was not repeated.
- DRC ran on part of the die. After the release run, the sign-off command's DRC check ran alone on the
  grade's layout of that run with seeds 2 to 7 (``signoff run signoff/clutter_engine_1g2.toml --only drc
  --seed N -j 3``, each into a folder of its own, two to four side by side, 20 to 22 minutes each); each
  passed on 105 windows with no judged marker (57,873 to 63,024 markers in 12 to 15 rules that stock
  blocks break too). With the release run's draw, ``scripts/drc_windows.py`` counts 287 of the die's 522
  windows checked; the other 235 were not.
- At 0.834 ns the bench misses four lines and two branches of ``bus_bridge.sv`` that the 1.0 GHz runs
  reach (section Sign-off runs). The locked testbench was not changed.
- The grade's trials compared only one lever, synthesis and repair at the grade's period; levers 3 to 6
  and the RTL candidates of the specification were not tried, since no class fell short.
- The grade's timing at SS and FF at the SRAM pins, its SRAM power and its IR drop rest on the SRAM's
  typical-only Liberty view and are estimates.
- The grade's chip-level hold margin was judged from the block's own FF slack (+10.7 ps); no flat timing
  of a chip with the grade's views was run.

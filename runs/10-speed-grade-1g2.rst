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

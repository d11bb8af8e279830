Runs
====

Each row is a run that decided something. Setup figures are at SS (0.63 V, 100 C) with 5% derates and
30 ps of setup uncertainty. Hold is at SS with ideal clocks before the tree, and at FF after it. Cells are
the synthesized count, or the placed or routed count from placement on. Area is the standard-cell area
without SRAM (11,236 um2 of SRAM in every run).

====  ========  =================  ==================  ==========  ========  ==========  ========  =====  ========  ==========
run   commit    LANES / ENTRIES    stage reached       WNS (ps)    TNS (ns)  hold (ps)   overflow  DRC    cells     area (um2)
====  ========  =================  ==================  ==========  ========  ==========  ========  =====  ========  ==========
01a   bdf5e81   4 / 16             synthesis           -151 (e)    -33.0     n/a         n/a       n/a    89,773    12,427
01b   bdf5e81   3 / 20             synthesis           -106 (e)    -31.9     n/a         n/a       n/a    87,422    12,513
02a   bdf5e81   3 / 20             placement           -107.8      -48.5     n/a         n/a       n/a    n/a       n/a
02b   ef99497   3 / 20             placement, repair   +53.2       0         n/a         n/a       n/a    98,149    14,892
03    0d1aa9b   3 / 22             placement, repair   +109.7      0         -74.7 (i)   n/a       n/a    108,733   16,446
04    a9c4cfb   3 / 22             routed, GDS         +65.8       0         +7.2 (FF)   173       2      117,015   17,266
05    ef3d620   3 / 22             routed, GDS         +61.2       0         +4.9 (FF)   965       0      117,846   17,321
06    668c048   3 / 22             routed, GDS         +79.3       0         +8.4 (FF)   121       0      112,679   16,903
07    7df0ced   3 / 22             routed, GDS         +65.8       0         +12.1 (FF)  22        0      112,708   16,895
08    2d1ded2   3 / 22, 19-bit     routed, GDS         +91.4       0         +11.0 (FF)  156       0      100,978   15,224
09    ca8eab2   3 / 22, 19-bit     ECO, routed, GDS    +96.3 (o)   0         +11.1 (FF)  6 (g)     0      101,823   15,306
09r   b2221ce   3 / 22, 19-bit     release run, both   +96.3 (s)   0         +11.1 (FF)  144 (w)   0      101,823   15,306
10a   7525243   3 / 22, 19-bit     1.2 GHz, routed     +29.0 (p)   0         +12.3 (FF)  90        0      107,214   not kept
10b   11dddfc   3 / 22, 19-bit     1.2 GHz, routed     +43.8 (p)   0         +11.5 (FF)  73        0      103,436   15,644
10r   a7bf747   3 / 22, 19-bit     release run, both   +53.2 (t)   0         +10.7 (FF)  73        0      103,436   15,644
11a   8be36c0   3 / 28, 20-bit     routed, GDS         +39.1       0         +10.4 (FF)  115       0      120,521   18,098 (x)
11b   783e184   3 / 28, 20-bit     routed, GDS         +62.9       0         +13.8 (FF)  59        0      122,492   18,339 (x)
11c   783e184   3 / 28, 20-bit     ECO, routed, GDS    +71.2 (o)   0         +13.7 (FF)  1 (g)     0      123,324   18,419 (x)
11g   783e184   3 / 28, 20-bit     1.2 GHz, routed     +33.1 (p)   0         +11.6 (FF)  102       0      136,256   19,629 (x)
11r   f34e5c2   3 / 28, 20-bit     release run, both   +71.2 (r)   0         +13.7 (FF)  1 (g)     0      123,324   18,419
11s   b46f477   3 / 28, 20-bit     release run, both   +71.2 (r)   0         +13.7 (FF)  1 (g)     0      123,324   18,419
====  ========  =================  ==================  ==========  ========  ==========  ========  =====  ========  ==========

(o) the flow's timer on OpenROAD's extraction with sign-off's via resistances, which the ECO stage
judges on; sign-off gave the same +96.3 and +11.1 ps. (g) the incremental global route of the ECO's
changed nets alone, not a count over the whole die as in the rows above. (s) run 09r is the release run
of both configurations from an empty build folder, which rebuilt run 09's layout: the sign-off command's
figures of the ECO layout, with the base at +96.7 and +9.2 ps. (w) ``make eco-overflow`` on that layout,
a fresh global route of the whole die (122 on the base layout). (e) synthesis's own estimate with a
layout estimate and no repair. Runs 04 to 06 give the flow's own timer; the sign-off figures of runs 04,
06 and 07 are in their records. (i) ideal clocks, AHB inputs with a minimum input delay of 0 against 75
ps of hold uncertainty, left for the clock-tree stage. (p) runs 10a and 10b are the 1.2 GHz grade, timed
at its period of 0.833 ns by the flow's timer on its own extraction. The area of run 10b is the sign-off
command's cell area; run 10a's area was not kept. (t) run 10r is the release run of both hand-offs from
an empty build folder, which rebuilt runs 09 and 10b: the sign-off command's figures of the grade at
0.833 ns, with the 1.0 GHz ECO layout at +96.3 and +11.1 ps as in run 09r. (x) the flow's cell area less the
SRAMs' 11,236 um2. Run 11a is the first build of release 1.4 at 1.0 GHz,
whose pin placer moved the abstract's pins; it was not kept. Runs 11b, 11c and 11g take every pin from
release 1.3's abstract. (r) run 11r is the release run of both hand-offs from an empty build folder,
which rebuilt runs 11c and 11g: the sign-off command's figures of the ECO layout, with the grade at
+33.8 ps and +10.0 ps at 0.833 ns. Every check passed but the record of figures, so neither was signed
off. Run 11s is the release run after the figures were recorded, again from an empty build folder, with
the same figures: ``SIGNOFF PASS`` for both hand-offs.

Records:

- ``01-first-synthesis.rst``: cell counts at four and three lanes, the lane count, the free-count path.
- ``02-first-placement.rst``: the first placement's failing paths and their fixes.
- ``03-placement-after-rtl-fixes.rst``: placement of the fixed RTL, the trial netlist's result.
- ``04-first-routed-pass.rst``: clock trees, routing, GDS and the first whole sign-off run.
- ``05-sram-gap-and-shift-reset.rst``: the SRAM gap and the shift-mode reset, routed again.
- ``06-sram-columns.rst``: SRAM columns and the scan order by clock gate, the whole sign-off run, the
  project's own checks and the RTL freeze.
- ``07-facing-pairs.rst``: the ports back on their required edges, SRAMs in facing pairs on the south
  edge, the IR-drop share, the scan chains dealt by clock leaf, the hold target, the two power figures
  and the release run.
- ``08-narrow-merge-sums.rst``: release 1.1, the merge sums narrowed to the longest span, the bound's
  review and assertions, the fixed outline, the merge-region trial, the test nets' slew, the constraint
  views, pin access, clock insertion, DRC coverage and the release run.
- ``09-longest-chirp-eco.rst``: release 1.2, the longest-chirp register as a functional ECO on the routed
  layout of release 1.1: its review, the cone copy, clock gate, scan, placement, routing and hold on
  sign-off's extraction, the ``[frozen]`` figures, the sign-off runs of the ECO layout and the
  release run of both configurations.
- ``10-speed-grade-1g2.rst``: release 1.3, the 1.2 GHz speed grade on the same outline and pins: the
  budget at 0.833 ns, the two trials, the fixed pins, the Vt mix, clock trees and hold, power, the
  1.0 GHz layouts rebuilt byte for byte, the sign-off runs and the release run of both hand-offs.
- ``11-chirp-budget-reset-handshake.rst``: release 1.4, merge buffers of 28 entries for the road grids,
  the core reset on clock edges, the handshake bounds, both grades laid out again on release 1.3's
  abstract, the surviving mutants, the sign-off runs, the release runs and the recorded figures.

Pictures up to run 06 are the stage pictures of ``make place`` and ``make route`` reduced with
ImageMagick (``convert place.png -resize 640x -colors 16 PNG8:place-3.png``). ``route-7.png`` and
``route-8.png`` are ``build/route/modules.png`` of runs 07 and 08, written by
``scripts/module_picture.py``. ``eco-9.png`` is ``build/eco/route/eco.png`` of run 09, written by
``scripts/eco_picture.py``. ``route-10.png`` is ``build/1g2/route/modules.png`` of run 10b, written by
``scripts/module_picture.py``. ``route-11.png`` and ``route-11g.png`` are ``build/route/modules.png`` and
``build/1g2/route/modules.png`` of runs 11b and 11g, and ``eco-11.png`` is ``build/eco/route/eco.png`` of
run 11c.

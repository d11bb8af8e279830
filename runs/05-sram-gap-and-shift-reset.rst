SRAM gap and the shift-mode reset
=================================

Two faults of record 04 were fixed and the layout was built again from the floorplan with ``make final``:

- ``flow/macros.tcl`` now keeps one placement site between SRAMs that stand back to back, since their M4
  pin and obstruction shapes reach the macro edge. Record 04 had them 0.02 um apart, with 2 counted router
  markers and 876 more against supply pins.
- ``constraints/shift.sdc`` holds ``rst_n`` high by case analysis, because the tester holds it high while
  it shifts. Scan mode lets ``rst_n`` past the reset synchronizer, and the scoped sign-off run of record
  04's layout had timed its path to ``ego_tready`` and ``map_tvalid`` against the shift-mode output
  budget (-1.56 ns at SS, -1.40 ns at TT, -1.31 ns at FF).

.. image:: route-5.png

======================================  ==========  ==========
figure (flow's timer)                   record 04   this run
======================================  ==========  ==========
setup WNS at SS                         +65.8 ps    +61.2 ps
hold WNS at FF                          +7.2 ps     +4.9 ps
clk spread of arrivals at SS            28.7 ps     32.2 ps
clk port registers from the mean        14.2 ps     12.9 ps
clk clock-pin slew at SS                61.2 ps     58.8 ps
cells                                   117,015     117,846
utilization                             60.2%       60.4%
global-route overflow (adjusted)        173         965
router DRC markers                      2           0
wire length                             1,082,178   1,092,117 um
======================================  ==========  ==========

The global-route overflow counts gcell edges over their capacity less the 25% adjustment. Detailed
routing finished with no marker. The sign-off command has not yet been run on this layout.

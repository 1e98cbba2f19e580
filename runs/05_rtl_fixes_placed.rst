Run 5: placed timing met after the lane and array fixes
=======================================================

Runs 3 and 4 missed setup by 181 and 254 ps, all of it in two RTL stages.
Commit 374b208 changed both, and this run takes it through synthesis and
detailed placement with the settings of run 4 (SLVT left to repair).

- The lane forms each 24x24 product in Booth carry-save form, with the
  carry-propagate addition moved into the next stage, and keeps its
  multiplicands fixed across modes, so the mode selects only the Booth
  operand.
- The array fetches each coefficient a cycle ahead into a register, so
  the bank select and its buffers no longer precede the coefficient sum.

Results
-------

Timing repair at detailed placement::

    [INFO RSZ-0094] Found 441 endpoints with setup violations.
    final |       9 |    1929 |       93 |      9 |    37 |    +0.1% |    0.110 |   -14400.0 |        0.0 |      0 | ...
    [INFO RSZ-0051] Resized 1929 instances: 246 up, 0 up match, 0 down, 1683 VT

``flow/report_timing.tcl`` after legalization, slow corner, placement
parasitics, ideal clocks, 5% derates::

    mode func   core_clk   WNS      1.0 ps  TNS        0.0 ps  failing endpoints 0
    mode func   fabric_clk WNS    775.9 ps  TNS        0.0 ps  failing endpoints 0
    mode shift  core_clk   WNS    885.2 ps  TNS        0.0 ps  failing endpoints 0
    mode shift  fabric_clk WNS    869.0 ps  TNS        0.0 ps  failing endpoints 0

``scripts/design_figures.tcl``::

    standard cells 97250: LVT 39638, RVT 56012, SLVT 1600
    pass  SLVT share 1.6% of standard cells (limit 25%)
    note  utilization 50.14% (cells 12105, taps 98, macros 2388 um2 over a core of 29101 um2; target 52%)

================================  ==========  ==========
figure                            run 4       run 5
================================  ==========  ==========
func core_clk WNS (ps)            -254.4      +1.0
func core_clk TNS (ps)            -34,000.2   0
failing endpoints                 371         0
lane cells at synthesis           19,497      13,180
standard cells placed             107,884     97,250
SLVT share                        3.7%        1.6%
placed utilization                51.6%       50.1%
die (um)                          222.9 x     218.6 x
                                  139.3       136.6
================================  ==========  ==========

The lane's stage 1 now reads about 744 ps at the slow corner without
wires, and the whole block meets the -50 ps target of the trial netlist
with no margin to spare at placement.

Not checked
-----------

- Clocks are ideal. The tree adds insertion delay and skew, and the port
  budgets then count from the mean arrival.
- Hold was not judged.
- The floorplan check and the layout picture were taken on run 6, which
  adds the term fetch and the register-read split of commit 8ecc5ca.

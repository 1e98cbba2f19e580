Run 6: the released RTL placed
==============================

Run 6 takes commit 8ecc5ca through synthesis and detailed placement with
the settings of run 5. Against run 5 it adds the array's term fetch a
cycle ahead and the split register read in the bridge, which answer the
other two failing paths of run 4 (``position`` into the term pre-sum,
and the register read into ``response_data``).

Results
-------

Synthesis (``flow/count_cells``)::

    input stage and basis           13860     1614.3
    array                           34951     4095.6
    capture and Gram                29140     3694.9
    solver                          10823     1228.3
    register port and gating         1795      218.4
    bus stages                       1028      172.4
    total                           91597    11023.8

Timing repair at detailed placement::

    final |       4 |     697 |       26 |      0 |    18 |    +0.0% |    0.037 |   -14400.0 |        0.0 |      0 | u_refit/u_lane/sum_2_im\[27\]$_DFF_P_/D

``flow/report_timing.tcl``, slow corner, placement parasitics, ideal
clocks, 5% derates::

    mode func   core_clk   WNS      0.2 ps  TNS        0.0 ps  failing endpoints 0
    mode func   fabric_clk WNS    720.8 ps  TNS        0.0 ps  failing endpoints 0
    mode shift  core_clk   WNS    885.4 ps  TNS        0.0 ps  failing endpoints 0
    mode shift  fabric_clk WNS    876.1 ps  TNS        0.0 ps  failing endpoints 0

``scripts/check_floorplan.tcl`` passed every item, with chains of 577 and
578 flops and a fabric chain of 83::

    pass  outline 218.59 x 136.62 um, width/height 1.600
    pass  placed utilization 49.8%
    pass  core chains 577 to 578 flops
    chain lengths: 578 578 578 578 578 578 578 577 578 578 578 578 578 578 578 83

``scripts/design_figures.tcl``::

    standard cells 95633: LVT 37931, RVT 57125, SLVT 577
    pass  SLVT share 0.6% of standard cells (limit 25%)

``signoff run --early`` on this database: lock, placement, constrained,
exceptions and sdc pass, verdict SIGNOFF PARTIAL.

================================  ==========  ==========
figure                            run 5       run 6
================================  ==========  ==========
synthesized cells                 91,403      91,597
func core_clk WNS (ps)            +1.0        +0.2
func core_clk TNS (ps)            0           0
repair: resized / buffers         1929 / 93   697 / 26
standard cells placed             97,250      95,633
SLVT share                        1.6%        0.6%
placed utilization                50.1%       49.8%
================================  ==========  ==========

Repair had less to do, since the term pre-sum no longer waits for the
position multiplexer. The worst endpoint is now in the lane's second
stage, at +0.2 ps, so the placed block has no margin for the clock tree.
The clock tree will add skew, and the port budgets then count from the
mean arrival. The next work is to find margin in the lane's second stage
and to see how much the tree takes.

The layout picture ``runs/layout.png`` is of this database. The two
empty columns are the fences of the bus stages at one and two thirds of
the width.

Not checked
-----------

- Hold, clock tree, routing.
- The database was saved before ``flow/config.mk`` gained the clock-tree
  settings, which do not touch the stages through detailed placement.

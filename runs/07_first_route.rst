Run 7: first clock tree and routing pass
========================================

This run takes the placed database of run 5 (commit 374b208, setup met
by 1.0 ps at placement) through the new stages of ``flow/route.mk``:
clock tree, global route, detailed route and antenna repair. It ran from
a copy of run 5's results in ``build/route``, with 6 threads.

Clock tree
----------

The SRAM clock pins are taken off their gated clock nets before
``clock_tree_synthesis`` and put back on the leaf net of their nearest
flop after it::

    u_refit/u_capture/u_rescap_ram/u_sram/clk on clknet_leaf_16_u_refit\/u_capture\/capture_clk, 7.2 um from its flop
    u_refit/u_capture/u_txcap_ram/u_sram/clk on clknet_leaf_13_u_refit\/u_capture\/capture_clk, 14.2 um from its flop
    u_refit/u_gram/u_gram_ram/u_sram/clk on clknet_leaf_110_u_refit\/lane_clk_regs, 23.0 um from its flop
    u_refit/u_solver/u_cg_ram/u_sram/wclk on clknet_leaf_24_u_refit\/u_solver\/gated_clk, 6.8 um from its flop
    u_refit/u_solver/u_cg_ram/u_sram/rclk on clknet_leaf_24_u_refit\/u_solver\/gated_clk, 7.0 um from its flop

The tree has 974 ``BUFx12`` clock buffers and 54 delay buffers, with
clock wires estimated on M5. Hold is repaired at the slow and the fast
corner together, in shift and then in func, with a margin of 10 ps.

The first attempt used a margin of 20 ps. It inserted 1,065 hold buffers
in shift and 10,888 in func (+5.3% area), nearly all on scan inputs,
since most endpoints sat between 10 and 20 ps of slack. It then stopped
in its reports (``can't read "clks"`` from ``report_clock_skew -clocks``)
before the database was written. The stage now writes its database
ahead of the reports, which report every clock at once. At 10 ps the
repair took 560 buffers in shift and 5,080 in func.

============================  ===============  ===============
figure, slow corner           core_clk         fabric_clk
============================  ===============  ===============
insertion delay (ps)          411 to 541       132 to 160
skew, rising edge (ps)        130              28
============================  ===============  ===============

Setup no longer meets after the tree. The worst path runs from
``u_refit/solver_owns`` to ``u_refit/u_lane/sum_2_re[35]`` and fails by
98.9 ps, which is the skew between the two flops::

    330.8 ^ delaybuf_50_core_clk/Y (BUFx12_ASAP7_75t_L)
    355.3 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    516.6 ^ u_refit/solver_owns$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
   1416.5 ^ u_refit/u_lane/sum_2_re[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder balances the ungated registers (``core_clk_regs``)
against the gated branches with a chain of twelve delay buffers
(``delaybuf_39`` to ``delaybuf_50``, 290 ps) and overshoots. The ungated
flops are clocked at about 516 ps and the lane's gated flops at 416 ps.
Every failing endpoint is a lane sum or carry register or a MAC register
of the array, launched from an ungated flop.

Global route
------------

Global route has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              703775        329418           46.81%             0 /  0 /  0
    M3              967966        253756           26.22%             0 /  0 /  0
    M4              737693        194728           26.40%             0 /  0 /  0
    M5              742003         17453            2.35%             0 /  0 /  0
    M6              515774         40143            7.78%             0 /  0 /  0
    M7              547819           345            0.06%             0 /  0 /  0
    Total          4215030        835843           19.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 634546 um

Repair with global-route parasitics added 1 buffer for slew and 291
hold buffers.

===========================  ===========  ============
figure                       clock tree   global route
===========================  ===========  ============
setup WNS, slow (ps)         -98.9        -133.1
setup TNS, slow (ps)         -22,836.0    -35,856.0
failing setup endpoints      437          571
hold WNS, slow (ps)          +9.9         +10.1
hold WNS, fast (ps)          +5.3         +10.0
setup WNS, fast (ps)         +236.1       +225.0
standard-cell area (um2)     12,814       12,835
stage time (min)             5            19
===========================  ===========  ============

Detailed route
--------------

The first attempt stopped at once with
``[ERROR DRT-0509] -bottom_routing_layer is deprecated``. The stage now
sets the layers with ``set_routing_layers`` before ``detailed_route``.

Detailed route ran on 6 threads and was stopped in its third pass, so
this run has no routed database, fill or GDS. Its passes::

    [INFO DRT-0199]   Number of violations = 27144.
    [INFO DRT-0267] cpu time = 02:33:57, elapsed time = 00:26:50, memory = 26058.96 (MB), peak = 27331.77 (MB)
    [INFO DRT-0199]   Number of violations = 3164.
    [INFO DRT-0267] cpu time = 02:57:29, elapsed time = 00:31:09, memory = 27896.58 (MB), peak = 29737.98 (MB)

==================  ==========  ==========
violations          pass 1      pass 2
==================  ==========  ==========
M2                  19,884      2,229
M3                  5,038       614
M4                  1,548       215
V3 and V4           254         48
other layers        420         58
total               27,144      3,164
==================  ==========  ==========

Most markers are end-of-line keep-out and spacing on M2, which carries
160 mm of the 495 mm of wire, while M5 carries 10 mm and M7 almost
none. Pin access and the first pass take about 33 minutes, and each
later full pass about 30, so the route needs roughly two hours on 6
threads at this size, with 30 GB of memory at its peak.

Diagnosis
---------

- The setup loss after the tree is skew, not logic. The next pass should
  keep the ungated register tree from running ahead of the gated
  branches by latency balancing alone, for example by taking delay
  buffers out of ``delaybuf_*_core_clk`` after the tree, or by giving
  the lane's clock gate a later tap, and then judge the lane paths again.
- Global route spreads demand evenly with one adjustment of 0.25 on M2
  to M7, so the detailed router finds M2 at 47% of its capacity and
  M5 to M7 nearly empty. A higher adjustment on M2 (and a lower one on
  M5 and M6) should move wire up and shorten detailed routing. That is
  judged at global route, by the layer usage and then the first pass's
  M2 markers.
- The bus ports (``dl_in_*``, ``dl_out_*``, M6) and the scan ports (M5)
  are centred on the die edge, half outside it. Global route warns
  ``GRT-0036 Pin dl_out_data[82] is outside die area`` for 546 ports,
  and sign-off's routing check will find those pins not inside the die.

Not checked
-----------

- Detailed routing did not finish, so the final stage, the GDS and the
  sign-off checks of placement, macros, grid, routing and antennas were
  not run on this block. The final stage and the GDS rule were run once
  on an unrouted placement only, to check fill, supply connection, the
  written views and the KLayout merge.

- ASAP7's technology LEF has no antenna rules and the kit has no diode
  cell, so ``repair_antennas`` and ``check_antennas`` have nothing to
  judge.
- Timing here is from placement or global-route parasitics. The final
  stage reports the slow corner from extracted parasitics.
- Port budgets, clock slew and the scan chains were not checked on this
  database.

Run 8: balanced clock tree and the first routed block
=====================================================

This run rebuilds the block from synthesis at commit b9d8bc6 (the RTL of
run 6) with the fixes that run 7 asked for, and takes it to a routed
database. Stages up to global route ran with 8 threads, detailed route
with 12.

Placement
---------

The bus and scan pins now stand wholly inside the die on their tracks.
Nothing else changed before the tree. Placement holds 96,915 cells, 850
of them SLVT, and misses setup by 0.24 ps at SS with ideal clocks.

Clock tree
----------

The tree builder takes each clock gate for a macro sink. It balances the
ungated registers against the gates with a chain of 14 delay buffers
(``delaybuf_43`` to ``delaybuf_56``, 340 ps) that ends at the root of the
register tree, and so counts the register tree's own four levels twice.
Two trials on run 6's placement with ``-delay_buffer_derate`` at 0.5 and
0.0 built the same tree, so no setting of the builder changes this.

``flow/clock_balance.tcl`` measures the mean clock arrival of each branch
(the ungated registers and each clock gate's registers) at SS, takes
buffers out of the chain while the ungated branch is late, and puts a
``BUFx4`` ahead of each early clock gate, until every branch mean lies
within 12 ps of the sink-weighted mean::

    core_clk branch ungated                          662 flops, mean arrival  532.5 ps (+26.6)
    core_clk branch u_refit/u_lane_clock_gate/u_icg 2315 flops, mean arrival  495.6 ps (-10.4)
    core_clk: round 1, delaybuf_50_core_clk taken out
    core_clk branch ungated                          662 flops, mean arrival  509.2 ps (+2.4)

The word-bank gates of the array stay 20 to 40 ps late (36 flops each,
one ``ICGx1`` driving two tree levels), which the script does not shorten.

The buffer list is now ``BUFx4``, ``BUFx8`` and ``BUFx12``, and the
builder used ``BUFx8`` at the leaves.

==============================  ===========  ===========  ===========
setup at SS, ``func``           tree built   balanced     repaired
==============================  ===========  ===========  ===========
worst (ps)                      -140.8       -117.4       -21.4
total (ps)                      -20,850.5    -11,894.5    -40.9
failing endpoints               422          376          2
==============================  ===========  ===========  ===========

The remaining setup paths after balancing are inside the lane (stage 1,
from the operand multiplexers through the Booth rows and five
carry-save levels) and inside the array's MACs. Setup repair after the
tree takes them to -21.4 ps. Hold is repaired in shift and then func at
a margin of 10 ps.

============================  ===============  ===============
figure, slow corner           core_clk         fabric_clk
============================  ===============  ===============
insertion delay (ps)          419 to 554       118 to 154
============================  ===============  ===============

Hold buffers by class (``scripts/hold_buffers.tcl`` on ``4_1_cts.odb``)::

    hold buffers: scan 3815 sram 0 functional 1014 other 0

The scan class is large because a chain joins a flop's output straight
to the next flop's scan input, with no logic between them, and the
chains are stitched by location across clock branches. With 5% early
and late derates on the part of the tree that two neighbours do not
share, each such hop needs 30 to 40 ps of delay. Ordering the chains by
leaf net after the tree would remove most of them.

Global route
------------

The layer adjustments are now 0.55 on M2, 0.4 on M3, 0.25 on M4 and
0.15 above. Global route has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              389137        223483           57.43%             0 /  0 /  0
    M3              738540        249119           33.73%             0 /  0 /  0
    M4              737693        277691           37.64%             0 /  0 /  0
    M5              828746         37997            4.58%             0 /  0 /  0
    M6              591615         63518           10.74%             0 /  0 /  0
    M7              629549           373            0.06%             0 /  0 /  0
    Total          3915280        852181           21.77%             0 /  0 /  0

Setup repair at global route took the slow corner to -1.2 ps on one
endpoint, and hold repair added 190 buffers::

    slow max: worst -1.2 ps, total -1.2 ps, 1 failing endpoints
    slow min: worst 10.0 ps, total 0.0 ps, 0 failing endpoints
    fast max: worst 253.5 ps, total 0.0 ps, 0 failing endpoints
    fast min: worst 10.0 ps, total 0.0 ps, 0 failing endpoints

The database holds 105,480 cells (3,913 SLVT, 3.7%) on 15,447 um2 of
standard-cell area, 53% of the core.

Detailed route
--------------

Detailed route ran on 12 threads, with no maze log, and finished clean
in 57 minutes at a peak of 33 GB::

    [INFO DRT-0199]   Number of violations = 21655.
    [INFO DRT-0199]   Number of violations = 1998.
    [INFO DRT-0199]   Number of violations = 1009.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:28:15, elapsed time = 00:57:38, memory = 27798.75 (MB), peak = 33244.52 (MB)

M2 carries 119 mm of the 499 mm of wire (run 7: 160 of 495), and the
first pass left 21,655 markers against run 7's 27,144. ASAP7's technology
LEF has no antenna rules and the kit has no diode cell, so
``repair_antennas`` and ``check_antennas`` find nothing, and they took 25
minutes on one thread doing so.

Sign-off
--------

The whole run (``signoff run signoff/sic_top.toml -j 8``) on the filled
routed database took about 18 minutes. Every check of function, logic,
layout and decks passes or is open on an item below, and the crossings
check finds the 81 crossings that the configuration lists::

    OPEN  rtl          5 of 6 items passed, 989 s
    OPEN  drc          3 of 5 items passed, 786 s
    OPEN  slack        33 of 36 items passed, 432 s
    OPEN  clocks       14 of 16 items passed, 789 s
    OPEN  electrical   7 of 13 items passed, 431 s
    figures: die_area_um2=29864 core_area_um2=29101 cell_area_um2=12961 power_mw=66.418
             setup_slack_ns=-0.02088 hold_slack_ns=-0.005977 ir_drop_pct=2.05
             clock_skew_ns=0.0914 port_skew_ns=0.0358 clock_slew_ps=96.721

==============================  ==========================================================
item                            cause
==============================  ==========================================================
setup, func, SS, -20.9 ps       ``u_refit/solver_owns`` into lane stage 1, 148 endpoints
hold, FF, -6.0 ps               flop outputs into scan inputs, 33 endpoints
clock slew, 96.7 ps at TT       both clock pins of the CG SRAM on one solver leaf net
slew on 8,806 SE pins           ``scan_en`` held by case analysis in both modes, so no
                                repair buffered its 8,797 loads
rtl, 15 registers               synthesis re-encoded ``u_gram.kind`` (``kind[2]`` only in
                                the netlist), so ``kind``, ``row_term`` and ``column_term``
                                do not match by name; equiv and gatesim pass
DRC, 58 markers                 49 of M6.W.2 and 9 of V7.M7.EN.1 in 62 of 308 sampled
                                windows, shapes not yet read
==============================  ==========================================================

With the pending list brought up to date, the recording run ends::

    SIGNOFF OPEN sic_top (not signed off): 24 passed; open: rtl, drc, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same database: scan shift through all 16
chains, the four-state run, SLVT share (3.7%), macro orientation, bus
stage columns and pin sides pass, and the power ratios pass at 52.5% and
8.2% of 40.91 mW (``08_power.txt``). Utilization fails at 53.08% against
52%.

ECO
---

``flow/eco.tcl`` restarts from the routed database, buffers ``scan_en``
with its case analysis taken off, gives a leaf's SRAM clock pins a buffer
of their own where they see more than 70 ps at SS, repairs setup and then
hold at a 5 ps margin with extracted parasitics, moves only new and
resized cells, and reroutes the nets that it touched.

- First attempt: hold repair on placement parasitics added 1,183 buffers,
  and legalization stopped on a resized ``scan_en`` buffer that stayed
  locked (DPL-0033). Resized cells are now unlocked.
- Second attempt: extraction in the same session drops the router's
  patches, and the incremental route found 2.2 million violations before
  it stopped on broken nets (``checkConnectivity break``). The routed
  database is now extracted in a session of its own.
- Third attempt: 174 buffers on ``scan_en``, a ``BUFx12`` ahead of the CG
  SRAM's clock pins (103.8 ps at SS), 340 resized cells for setup
  (+0.1 ps) and 121 hold buffers (+5.0 ps). Of 1,085 rerouted nets the
  route went from 5,715 violations to 869 and then stopped in its third
  pass with ``[ERROR DRT-1231] Pin u_refit/u_solver/u_cg_ram/read_data[15]$_DFF_P_/SI
  does not have access point``, a pin beside a new cell whose net was not
  touched. Its wires must be destroyed too, or all wires with the guides
  kept.

Not checked
-----------

- The ECO's database was not routed, so its figures are from extracted
  parasitics of the routes before the ECO, and it reached neither the
  final stage nor sign-off.
- The DRC deck ran on a sample of windows, as signoff draws them.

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

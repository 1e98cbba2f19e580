Run 9: frozen RTL, clock-ordered scan and the ECO route
======================================================

This run rebuilds the block from synthesis at the frozen RTL of commit
ad51c59 with every flow fix that run 8 asked for. Stages up to global
route ran with 8 threads, detailed route and the ECO with 12.

Synthesis and placement
-----------------------

- The Gram iterator's ``kind`` keeps its encoding (``kind[0]`` and
  ``kind[1]`` only in the netlist), and the lane operand groups have seven
  copies of ``solver_owns`` in ``sic_lane_select``. Synthesis took 2.5
  minutes.
- ``repair_design`` at global placement ran with the case analysis on
  ``scan_en`` lifted and buffered the enable with 157 buffers.
- The power grid's M5 to M8 stacks have eight rows of cuts (see the
  floorplan notes), which cost placement nothing.
- Detailed placement holds 97,473 cells and meets setup with ideal clocks
  (+0.54 ps at SS), against -0.24 ps in run 8.

Clock tree
----------

The tree is built with the default routing rule (``-apply_ndr none``).
Each SRAM clock pin gets a ``BUFx8`` of its own, a sibling of the nearest
flop's leaf buffer, so the CG SRAM's two pins no longer load a leaf net.

``flow/clock_balance.tcl`` now also moves late clock gates up the tree,
one level a round, and makes its buffers by odb. Three rounds took one
delay buffer out, made 53 moves and put five buffers ahead of early
gates. The branch means went from -19.4 to +47.2 ps around the
sink-weighted mean to -14.3 to +12.6 ps. The array's word-bank gates,
which stayed 20 to 40 ps late in run 8, are inside that band.

After the balance, ``flow/scan_order.tcl`` stitches every chain again in
clock order: the flops of a leaf net in a row, sibling leaves next to
each other, the branches of a gate together. Chains keep 578 or 579 core
flops and 83 fabric flops, and chain 15 ends on the second stage of the
acknowledge synchronizer. The chains now change leaf net 1,022 times.

==============================  ===========  ===========
hold buffers after the tree     run 8        run 9
==============================  ===========  ===========
on scan inputs                  3,815        41
on functional inputs            1,014        1,009
on SRAM inputs                  0            0
==============================  ===========  ===========

The counts come from ``scripts/hold_buffers.tcl`` on ``4_1_cts.odb``.

==============================  ===========  ===========  ===========
setup at SS, ``func``           tree built   balanced     repaired
==============================  ===========  ===========  ===========
worst (ps)                      -133.0       -102.2       -8.5
total (ps)                      -34,957.0    -18,305.1    -16.2
failing endpoints               456          404          2
==============================  ===========  ===========  ===========

Hold after repair is +19.1 ps at SS and +7.6 ps at FF.

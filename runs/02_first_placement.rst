Run 2: first placement, stopped at detailed placement
=====================================================

The netlist of run 1 went through every stage from floorplan to detailed
placement (``make detail_place``), at commit 68d8d7e, on eight threads.

Global placement
----------------

The global placement stage printed these lines. Its SDC and timing setup
checks did not in fact run, since the procedure that wrapped them lost
its script (see "Run 15: the placement checks restored")::

    SDC: clean
    timing setup: clean
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    worst slack max -323.53
    tns max -38330.16

It took 28 minutes, most of it in the timing-driven passes of
``global_placement``, which rebuffer about 90,000 pins at each timing
update. The placer inflated the cells by 14.5% for routability (final
weighted congestion 0.72) and by 1.7% for timing::

    [INFO GPL-1012] Total routability artificial inflation: 1948.30 (+14.53%)
    [INFO GPL-1013] Total timing-driven delta area: 223.29 (+1.66%)

Failure
-------

``repair_timing`` brought the slack from -324 ps to -182 ps, and then the
stage stopped after ``improve_placement``::

    [WARNING DPL-0008] Region placement check failed (28).
    [ERROR DPL-0033] detailed placement checks failed.

The 28 cells named in the check are all bus stage flops (``u_bus/stage1_data``
and ``u_bus/stage2_data``). The detailed placement optimizer swaps cells by
wire length and does not honour the exclusive regions that hold the two
stages in their columns, so it moved them out.

Fix
---

``improve_placement`` is removed from the detailed placement stage. The
legalizer and ``optimize_mirroring`` respect the regions. The optimizer had
gained 4.3% of wire length, which is given up.

Not checked
-----------

No timing report was written, since the stage stopped before its database.

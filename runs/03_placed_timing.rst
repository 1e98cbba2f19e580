Run 3: first placed timing
==========================

Run 2 again from its scan-stitched database, without ``improve_placement``,
at commit 68d8d7e. Timing is at the slow corner with placement parasitics,
ideal clocks, 5% derates and 30 ps of setup uncertainty on ``core_clk``.

Results
-------

``repair_timing`` found 284 failing endpoints and left 231::

    [INFO RSZ-0094] Found 284 endpoints with setup violations.
    final | 5 | 2530 | 74 | 1 | 70 | +0.1% | -181.669 | -36039.3 | -18360.4 | 231 | u_refit/u_lane/partial_4_low\[34\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

After legalization (``flow/report_timing.tcl``):

======  ============  =========  ===========  =================
mode    clock         WNS (ps)   TNS (ps)     failing endpoints
======  ============  =========  ===========  =================
func    core_clk      -181.2     -17,985.5    230
func    fabric_clk    668.3      0            0
shift   core_clk      882.8      0            0
shift   fabric_clk    776.2      0            0
======  ============  =========  ===========  =================

=====================  =======  ==========  =========
unit                   failing  TNS (ps)    WNS (ps)
=====================  =======  ==========  =========
``u_refit/u_lane``     195      -16,625.5   -181.2
``u_cancel/u_array``   35       -1,360.1    -84.7
=====================  =======  ==========  =========

The placed block holds 101,968 cells (taps and macros aside) with
12,651 um2 of cell area, 50% of the core with the macros. Of the cells,
26.5% are SLVT, over the limit of 25%.

Diagnosis
---------

Both failing units have too much logic in one stage of their RTL.
Placement adds little: the worst path carries five buffers (about 140 ps).

- ``u_refit/u_lane``, 1,123 ps against 942 ps required. The path starts at
  ``u_refit/solver_owns`` (fanout through five buffers), which selects the
  lane operands between the solver and the Gram unit in ``sic_refit``. Inside
  ``sic_lane`` the mode selects again (square or product), and the 24x13
  partial product with its final carry chain completes in the same cycle into
  ``partial_4_low``. All 195 failing endpoints are partial-product registers.
- ``u_cancel/u_array``, 1,026 ps. The path starts at ``sample_bank``, whose
  fanout of several hundred takes four buffers (180 ps), selects the
  coefficient bank through an AO222, and then runs a ripple chain of 14
  ``MAJx2`` cells (400 ps) into ``operand_coefficient_sum`` in each MAC.

Neither can be closed by the flow at this netlist. The fixes belong in the
RTL: a register on the lane operands after both selections (or a
carry-save split of the partial products with the final addition one stage
later), and a registered bank select per MAC with the coefficient sum moved
a stage after the bank multiplexer.

The SLVT share comes from synthesis, which maps 30.7% of cells to SLVT
before any repair. The next run keeps SLVT out of synthesis, so that only
timing repair puts it on the paths that need it.

Not checked
-----------

- Hold was not repaired or judged. Clocks are ideal until the tree is built.
- The floorplan check (``make check_floorplan``) was not run on this
  database.

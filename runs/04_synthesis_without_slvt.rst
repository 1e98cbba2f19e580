Run 4: SLVT kept out of synthesis
=================================

Run 3 ended with 26.5% SLVT cells against the limit of 25%, and the
synthesized netlist already held 30.7%. In this run synthesis maps to LVT
and RVT only (``SYNTH_DONT_USE`` adds ``*_ASAP7_75t_SL``), and SLVT is left
to ``repair_timing``. The RTL is that of run 1 (commit 68d8d7e).

Synthesis gave 96,479 cells and 11,562 um2, within 0.2% of run 1, so the
outline stayed 222.912 x 139.320 um.

Results
-------

Global placement, before repair::

    worst slack max -495.47
    tns max -84070.41

against -323.5 ps in run 2. Timing repair at detailed placement::

    [INFO RSZ-0094] Found 468 endpoints with setup violations.
    final | 4 | 4639 | 174 | 16 | 142 | +0.2% | -252.782 | -60952.2 | -34542.1 | 382 | u_refit/u_lane/partial_4_low\[35\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 4639 instances: 556 up, 0 up match, 0 down, 4083 VT

========================  ==========  ==========
figure                    run 3       run 4
========================  ==========  ==========
func core_clk WNS (ps)    -181.2      -254.4
func core_clk TNS (ps)    -17,985.5   -34,000.2
failing endpoints         230         371
func fabric_clk WNS (ps)  668.3       713.1
shift WNS (ps)            776.2       837.8
SLVT share                26.5%       3.7%
LVT share                 24.1%       40.9%
placed cells              101,968     107,884
placed utilization        50.0%       51.6%
========================  ==========  ==========

=================================  =======  ==========  =========
unit                               failing  TNS (ps)    WNS (ps)
=================================  =======  ==========  =========
``u_refit/u_lane``                 236      -29,244.5   -254.4
``u_cancel/u_array``               132      -4,727.4    -141.0
``u_registers/u_bridge_core``      3        -28.4       -14.5
=================================  =======  ==========  =========

Worst paths, one per unit:

- ``u_refit/solver_owns`` to ``u_refit/u_lane/partial_4_low[33]``, as in
  run 3.
- ``u_cancel/u_array/position[0]`` to
  ``u_cancel/u_array/g_mac[1].u_mac/operand_term_sum[18]``. The slot
  position selects the term in the array and feeds the operand pre-sum in
  the same cycle.
- ``u_registers/u_bridge_core/access_address[7]`` to
  ``response_data[2]``: the register read decode and multiplexer in one
  core cycle.

``make check_floorplan`` passed on this database (chains of 560 and 561
flops, fabric chain 83, utilization 51.6%).

Diagnosis
---------

Repair used SLVT on only 3.7% of the cells. It swapped 4,083 cells, mostly
RVT to LVT, and stopped at -253 ps, 73 ps worse than run 3. The SLVT
limit is met with a wide margin, so the margin can go back into timing. The
next run should let repair reach for SLVT harder (more passes, or SLVT
allowed in synthesis on the lane and array only) and hold the share with
the report written by every stage (``REPORTS/*.vt.txt``).

Neither setting closes the block. The lane and array paths of run 3 are
150 to 250 ps too long in the RTL, and commit 374b208 changes both. That
RTL is synthesized (91,403 cells, 10,979 um2) but not yet placed.

Not checked
-----------

- The global placement stage ended with
  ``Error: global_place.tcl, 57 invalid command name "ower_grid"`` after it
  had written its database and reports, because a comment in the script was
  edited while OpenROAD was still reading the file. The database is whole,
  and the later stages started from it.
- This run's floorplan report was overwritten when the stamps were
  refreshed by hand after a comment edit, which rebuilt synthesis to
  floorplan from commit 374b208. The check used the figures of this run's
  floorplan log (11,562.1 um2, die 222.912 x 139.320 um).
- Hold, clock tree and routing were not run.

Run 12: hold cells by cause, and downsizing in the ECO stage
============================================================

Run 12's record left two questions on its area: what the 116.0 um2 hold
class is made of, and whether the cells with setup slack to spare could
give back area by a smaller drive in the ECO stage. Both were measured on
run 12's own databases. Nothing in the flow changed for the hold figures.

Hold cells
----------

``make hold-classes`` on run 12's ``6_final.odb`` and ``6_final.spef``
times the tightest hold path through each hold cell at FF, in ``shift``
and ``func``. All 1,591 hold cells are ``BUFx2_ASAP7_75t_R``, the
smallest buffer that the flow allows. Every tightest path is a ``func``
path (740 cells also have a ``shift`` path, none tighter). Medians over
the hold cells:

==============  =====  =====  =========  ======  =========  ==========  ======
endpoint        cells  um2    endpoints  skew    hold time  data delay  span
==============  =====  =====  =========  ======  =========  ==========  ======
scan SI         46     3.4    22         31.5    5.0        56.9        3.2 um
SRAM input      573    41.8   211        11.3    50.0       57.8        26.4 um
functional D    972    70.9   394        42.0    3.2        69.2        1.3 um
other           0      0.0    0          n/a     n/a        n/a         n/a
==============  =====  =====  =========  ======  =========  ==========  ======

Skew, hold time and data delay are in ps. Skew is the capture clock's
arrival less the arrival at the startpoint, which for a port is the clock
arrival of its reference register plus the input delay. The data delay
includes the hold cells.

Functional endpoints by launching and capturing unit:

============================================  =====  =====  =========  ========
launch and capture                            cells  um2    endpoints  skew (ps)
============================================  =====  =====  =========  ========
port to ``u_bus``                             727    53.0   257        42.2
port to ``u_refit/u_capture``                 122    8.9    33         28.0
port to ``u_cancel/u_input``                  43     3.1    33         44.6
port to ``u_registers/u_slave``               41     3.0    34         11.1
``u_refit/u_term_generator`` inside           33     2.4    33         0.8
port to ``u_cancel/u_basis``                  4      0.3    3          44.9
port to ``u_cancel/u_array``                  2      0.1    1          40.0
============================================  =====  =====  =========  ========

The causes, largest first:

- Input ports, 939 cells (68.5 um2). The minimum input delay is 0 ps
  from the register nearest the mean clock arrival, and the input stage
  registers sit later in the tree: the DFE bus's first stage by a median
  of 42 ps at FF. With the 8 ps uncertainty and the derates, each of the
  257 bus inputs needs about 70 ps from port to D, two or three buffers.
- SRAM inputs, 573 cells (41.8 um2). The macro models ask for 50 ps of
  hold on every input, and the SRAM clock arrives 11 ps after the clock
  of the launching registers, so each input pin takes about 58 ps of data
  delay. The SRAM models are typical-only, so this figure is an estimate.
- Scan inputs, 46 cells. Chain hops between neighbours 3.2 um apart with
  31.5 ps of skew, which points to hops across leaf nets.
- Term generator, 33 cells. Flop to flop with no skew and 19 ps of data
  delay, which the uncertainty and derates need.

The fixes at the cause, none of them made here:

- The tree stage could clock the input stage registers (bus first stage,
  transmit and receive input registers) from a point at or before the
  mean arrival. 1,572 of the 1,591 hold cells sit on paths with more than
  100 ps of setup slack at SS (``make area-classes``), so the earlier
  clock costs no setup. The DFE's minimum output delay, if the
  integration notes can give one, would do the same from the constraint
  side.
- The SRAM clock buffers could bring each macro's clock about 40 ps
  ahead of its input registers. That costs the input paths 40 ps of
  setup and gives it to the read paths, whose hold must then be checked.
- Chain hops across leaf nets could run from the later leaf to the
  earlier one.

Downsizing in the ECO stage
---------------------------

``repair_timing -recover_power 100`` on the routed database, after the
ECO stage's own repairs, made 4,067 resizes in 560 s, which left 3,143
cells changed. 2,880 swapped threshold voltage at their size (2,799 LVT
to RVT), 221 became smaller at a higher threshold voltage, 9 smaller at a
lower one (8 of them SLVT), and 33 smaller at the same voltage. The area
fell by 9.4 um2. It swapped scan output buffers too,
and setup at SS fell from +7.8 to +3.9 ps, under the 5 ps margin, since it
keeps a change while the worst slack stays above half its old value. The
ASAP7 libraries carry no ``cell_footprint``, so ``-match_cell_footprint``
cannot hold it to one footprint.

A scripted step was tried in its place: a cell with more than 100 ps of
setup slack at SS in both modes took the smallest drive of its function
and threshold voltage that left 50 ps at its outputs. Clock tree,
sequential, hold, scan, port, SRAM and dont_touch cells kept their size.
Two findings shaped it:

- Of 4,685 cells that have a smaller allowed drive, 1,015 have the slack.
  ``XNOR2x2`` and ``XOR2x2`` are smaller than their ``x1`` twins.
- Resized without a slew check, 964 cells raised the slew violations
  from 24 to 3,526, on the stages after them, since the worst slew goes on
  from each gate. The step therefore gave back the drive of every resized
  cell within four stages before a violating pin (410 cells).

==================================  ===========  ====================
figure                              run 12 ECO   with downsizing
==================================  ===========  ====================
cells resized                       0            554
area recovered (um2)                0            16.9
setup at SS, func, in the ECO       +7.8         +7.5
session before routing (ps)
hold buffers after resizing         n/a          0
nets rerouted                       588          15,649
route violations, pass 1 and 2      2,135, 130   17,149, 1,182
result                              0 DRC        stopped, DRT-1231
ECO stage wall time                 11 min (12   31 min (4 threads)
                                    threads)     to the stop
==================================  ===========  ====================

The route stopped in its third pass on the scan inputs of
``u_refit/u_term_generator/g_chain[3].g_kept.g_slot[1].value[17]$_DFF_P_``
and ``u_cancel/u_basis/term6[28]$_SDFFE_PP0P_``, both untouched, both
times: once with the neighbour rule limited to new and grown cells, and
once with the full rule. No database was written, so setup and hold in
``shift``, the final DRC count and the area classes after the step were
not measured.

The ceiling explains the small gain. With the sizes that the flow
excludes left out, the 7,325.8 um2 of cells with more than 100 ps of
slack stand only 26.9 um2 above their smallest allowed drive; the 416 um2
of the run 12 record counted ``xp`` sizes. Downsizing does not pay in the
ECO stage, and the step stays out of the flow.

Seen on the way, not resolved here:

- The ECO session counts 24 slew violations after its own electrical
  repair, the worst at 333 ps against the libraries' 320 ps, on the
  routed parasitics. Before that repair the routed database had 46, on
  array bank word flops' outputs and in ``u_refit/u_solver/u_round_im``.
  Sign-off passed on the final database.
- After 300 unchecked swaps, ``report_worst_slack`` read -976.8 ps while
  ``report_checks`` found every path group met. The step's own checks use
  pin slack and ``find_timing_paths``.

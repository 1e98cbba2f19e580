Run 1: first synthesis of the full RTL
======================================

The first synthesis of ``sic_top`` at ``TERMS = 16``, from the RTL at
commit 68d8d7e, with the settings in ``flow/config.mk``: slow corner,
``LVT RVT SLVT``, empty adder map, ``SYNTH_ARGS = -noabc``, ``DFFHQx4``
excluded, every module kept (``SYNTH_HIERARCHICAL = 1``,
``SYNTH_MINIMUM_KEEP_SIZE = 0``). Yosys took 3 minutes 18 seconds, most of
it in ABC.

Cells per unit
--------------

Counted by ``flow/count_cells`` on ``build/flow/results/1_synth.v``, which
assigns each leaf cell to the unit of its innermost known module. Macros are
left out of the counts and listed apart. Areas are the cells' LEF sizes.

==========================  =========  ===========  ============
unit                        planned    cells        area (um2)
==========================  =========  ===========  ============
input stage and basis       10,000     13,658       1,602.8
array                       19,000     34,145       3,995.3
capture and Gram            11,000     35,108       4,371.4
solver                      5,000      10,819       1,230.9
register port and gating    3,000      1,689        204.0
bus stages                  1,500      1,028        172.4
total                       49,500     96,447       11,576.8
==========================  =========  ===========  ============

The largest instances behind these figures:

==============================  ===========  ============
instance                        cells        area (um2)
==============================  ===========  ============
``u_cancel/u_array``            34,145       3,995.3
``u_refit/u_lane``              19,497       2,359.7
``u_cancel/u_basis``            13,357       1,565.5
``u_refit/u_term_generator``    11,326       1,434.6
``u_refit/u_solver``            10,819       1,230.9
==============================  ===========  ============

The netlist holds 96,447 cells, under the locked ceiling of 100,000 but
almost twice the planned 50,000. About 6,900 of them are ABC's buffers. The
MAC lane alone (four 24x13 partial-product pairs a cycle) is larger than
the whole plan for capture and Gram, and the array is 1.8 times its plan.
The outline follows the synthesized area, not the plan: 11,577 um2 against
the plan's 7,000 um2.

Netlist read
------------

The first floorplan run stopped on the netlist::

    [ERROR STA-0171] /work/main/build/flow/results/1_synth.v line 9, syntax error

Yosys writes ``input signed [17:0] a;`` for the signed ports of the kept
modules (``sic_multiplier`` first), and OpenSTA's Verilog reader has no
``signed``. The synthesis target now drops ``signed`` from port and wire
declarations when it copies the netlist to ``1_synth.v``. A mapped netlist
has no arithmetic, so the keyword carries no meaning there.

Not checked
-----------

- The share of SLVT cells is read from the placed database (run 3), not from
  this netlist, whose kept modules are written once however often they are
  instantiated.
- Yosys's own warnings were not reviewed one by one.

Term count
----------

The plan asks for the ``TERMS`` from 12 to 20 that comes nearest 50,000
cells. We keep ``TERMS = 16``.

- The count falls only a little with fewer terms. The array keeps
  ``ceil(TERMS/8) = 2`` MACs from 9 to 16 terms, and the lane, the solver
  and the register port do not depend on ``TERMS``. The unit syntheses
  gave 7,540 solver cells at 12 terms against 7,585 at 16, and 996
  register-port cells against 1,001. The term generator's history and
  the coefficient banks shrink by a quarter, a few thousand cells in all.
  ``TERMS = 12`` was not synthesized in the flow, so we have no measured
  total for it.
- The requirements define full load as 16 terms with continuous refit and
  partial load as 12 enabled terms, and bind the refit budget at 16 terms.
  Below 16 terms none of these can be shown.
- At 20 terms a third MAC, a larger history and a 220-word Gram push the
  count further from 50,000, and the refit at 20 terms would take 65,197
  cycles by the cycle model.

So 16 is the nearest count to 50,000 at which the requirements can be
met. The size is an open item (the synthesized count is 1.9 times the
plan), listed with its main causes in the sign-off pending list.

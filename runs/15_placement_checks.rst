Run 15: the placement checks restored, and the ECO clock slew from the SDC
==========================================================================

Run 15 is run 14's flow with two faults fixed, built from synthesis in a
clean checkout of commit edaa087 (the RTL of commit 0220ecc, unchanged):

- The SDC and timing setup checks at global placement never ran.
- The ECO stage buffered an SRAM clock pin only above 70 ps, where the
  SDC limits clock-path slew to 60 ps.

The placement checks
--------------------

``require_clean`` in ``flow/common.tcl`` ran its script as
``with_output_to_variable text { uplevel 1 $script }``. OpenSTA's
``with_output_to_variable`` evaluates its body with ``catch`` inside its
own procedure, where ``script`` does not exist. The error was caught and
dropped, the captured text was empty, and the stage printed ``SDC: clean``
and ``timing setup: clean`` without having run ``read_sdc`` or
``check_setup``. The record of run 2 quotes those two lines.

``require_clean`` now starts a string redirect, runs the script in the
caller's frame and passes any error on. The same procedure, taken from
the flow before and after the fix and called as the global placement
stage calls it, on a netlist of two flops and an inverter with two
unconstrained outputs, gave:

=======================================  ======================================
SDC and flow                             printed
=======================================  ======================================
a line on a missing port, before         ``SDC: clean``, ``timing setup: clean``
a line on a missing port, after          ``[WARNING STA-0366] port
                                         'no_such_port' not found.``, stop,
                                         ``There are 2 unconstrained
                                         endpoints.`` (``y1``, ``y2``), stop
both outputs constrained, after          ``SDC: clean``, ``timing setup: clean``
=======================================  ======================================

No wrapper of this kind is left in the flow. The power script
(``scripts/power_ratios.tcl``) reads two reports through
``with_output_to_variable``. Their bodies use no variables, and an error
in them leaves an empty report, which its parser rejects, so they were
left as they are.

What the checks found on the design
-----------------------------------

On run 15's placement, with the fix:

- ``read_sdc`` of the func SDC is clean. Every line matches.
- ``check_setup`` finds no register without a clock, no loop, no
  register on more than one clock and no generated clock fault.
- ``check_setup -unconstrained_endpoints`` lists 8,901 endpoints. 8,897
  of them are ``SI`` pins, which the scan swap leaves open until the scan
  stitch stage connects them. The other four are the first ``D`` pins of
  the four reset synchronizers.

The reset ports carry no input delay. Their only paths go to those four
pins and are timed against the SDC's ``set_max_delay 1000
-ignore_clock_latency -from`` the reset ports (981 ps of slack on the
scan swap database). ``check_setup`` lists them all the same, as the
bound names no ``-to`` pins. Sign-off's ``constrained``
check passes the same SDC, as it asks for such a bound on an asynchronous
input. Neither finding is a fault of the constraints, which are
unchanged.

The global placement stage keeps the SDC check and the other setup
checks. The endpoint check moved to the scan stitch stage, which ends
global placement by connecting every ``SI`` pin, and passes an endpoint
whose worst max path ends on a ``set_max_delay`` bound. It reads on run
15::

    endpoint bounded by set_max_delay only: u_core_reset_fabric_sync/meta_q$_DFF_P_/D
    endpoint bounded by set_max_delay only: u_core_reset_sync/meta_q$_DFF_P_/D
    endpoint bounded by set_max_delay only: u_fabric_reset_core_sync/meta_q$_DFF_P_/D
    endpoint bounded by set_max_delay only: u_fabric_reset_sync/meta_q$_DFF_P_/D
    endpoints: none unconstrained, 4 bounded by set_max_delay only

A listing read through OpenSTA's redirect came back with five of the
8,901 pin names garbled (``.../SII`` and ``.../SISI`` for ``.../SI``),
where the same listing printed directly was whole. The endpoint check
therefore looks each listed name up in the timer and stops on one that
it does not find.

The stages stop
---------------

Each stage ran once on run 15's databases (a build in the working tree,
equal byte for byte to the clean run's up to the scan stitch) with a broken copy of the
func SDC, at four threads, outside the build:

- Global placement, with ``set_false_path -to [get_ports no_such_port]``
  added at the end of the SDC, exit status 1::

      [WARNING STA-0366] port 'no_such_port' not found.
      [WARNING STA-0473] no valid objects specified for -to.
      Error: global_place.tcl, 48 SDC is not clean

- Scan stitch, with ``irq`` left out of the AHB outputs' delays, exit
  status 1 after the four bounded endpoints::

      unconstrained endpoint: irq
      Error: scan_stitch.tcl, 76 1 unconstrained endpoints

The ECO clock slew
------------------

The flow settings held ``ECO_CLOCK_SLEW = 70``, from before the SDC had
a clock-path limit. The ECO stage buffered an SRAM clock pin only above
that, so a pin between 60 and 70 ps at SS would have reached sign-off's
clock slew check unrepaired. The tree and ECO stages now read the limit
from the func SDC's ``set_max_transition -clock_path`` line
(``clock_path_slew_limit`` in ``flow/common.tcl``) and stop if it is not
there once. The setting is gone.

In run 15 the ECO stage buffered no SRAM clock pin, as in run 14. On the
final database the clock slew check reads 52.7 ps at SS at the worst
clock pin of the block, a balance buffer, and 37.4 ps at the worst
register or SRAM clock pin, ``u_txcap_ram``'s.

The build
---------

Run 15 is ``make signoff`` from a clean clone of commit edaa087 with
``build/`` empty, followed by ``make views``. The placement, the tree and
the routes are run 14's:

=================  ====================  ====================
stage              run 14                run 15
=================  ====================  ====================
detail place       -1.1 ps (-2.1 ps)     -1.05 ps (-2.05 ps)
tree               +6.6 ps, hold +8.4    +6.6 ps, hold +8.4
global route       +4.1 ps, hold +10.0   +4.1 ps, hold +10.0
detailed route     0 violations          0 violations
ECO                +1.3 ps, hold +5.4    +1.28 ps, hold +5.4
=================  ====================  ====================

The two fixes add checks and lower a threshold that no pin reaches, and
the final database is unchanged. The clean run wrote the GDS, netlist
and SPEF of run 14 and its second build (``make views-checksums``):

============================  ====================================================================
file                          SHA-256, run 14 and run 15
============================  ====================================================================
``6_final.gds``               ``b569fd47a64b60c56659ba71f44b1b5daf721271c67a9afb4fd9f3391e9fa794``
``6_final.v``                 ``4490c6c3894018db47e37518fc8e97aaed6d21e1d86f7be45a5c93a987ecb493``
``sic_top_{SS,TT,FF}.spef``   ``580ffb796a60980273ab8548658ff8f9fb38be887d5a6d0fe3d90e066d018f40``
============================  ====================================================================

Its LEF, Liberty views and spare list equal the committed ones, which
came from run 14. The clean run and CI's build of commit c4b4bf5 wrote
the same ``3_1_global_place.odb``, ``3_2_scan_stitch.odb`` and
``3_3_detail_place.odb``, as did the working tree's build up to the scan
stitch.

Sign-off ended in ``SIGNOFF PASS`` with 30 checks passed, ``rebuilt``
among them, and ``frozen``, ``antenna``, ``levels`` and ``faults`` not
applicable. Its figures are run 14's: setup in ``func`` +1.3, +192.8 and
+279.9 ps at SS, TT and FF, in ``shift`` +764.7, +839.6 and +882.0 ps,
hold +24.2, +13.9 and +5.4 ps, core_clk skew 43.1 ps, port skew 14.6
ps, clock slew at TT 29.0 ps, IR drop 2.16%, 87,660 placed cells and
61.4 mW.

Every own check passed with its broken copy: scan shift, four-state
simulation, design figures, clock insertion, clock slew, power ratios,
hold classes and spare cells, and the views check with its broken copy.
Their figures are run 14's: full load 35.736 mW, partial 17.844 mW,
idle 2.740 mW, 1,488 hold cells in 108.5 um2, 1,751 spare cells in 103
groups with every standard cell within 13.39 um of a spare flop.

``make signoff`` took 4 h 8 min wall time (14,863 s) at a peak of 14.9
GB in one process, 1 h 54 min of it to GDS, and exited with status 0.
``make views`` then exited with status 0 in 6 s. CI checks of later
commits ran beside it for 105 of its minutes, one of them the function
run that failed on the locked ``tests/cases/README.rst`` (commit
8867c0f, taken back in d2b68a0).

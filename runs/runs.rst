Runs
====

Timing is setup at the slow corner in ``func``. Up to detailed placement
it comes from placement parasitics and ideal clocks (``flow/report_timing.tcl``),
from the clock tree on with propagated clocks, at global route from
global-route parasitics, and after detailed route from the sign-off run's
extracted parasitics. Hold is the worst of the slow and fast corners.
Area is the standard-cell area without taps, fill and macros.

===  ==============================  ==============  ========  ==========  ======  ========  =====  ===========
run  commit or state                 stage reached   WNS (ps)  TNS (ps)    hold    overflow  DRC    area (um2)
===  ==============================  ==============  ========  ==========  ======  ========  =====  ===========
1    68d8d7e, first synthesis        synth           n/a       n/a         n/a     n/a       n/a    11,577
2    68d8d7e                         global_place    -323.5    -38,330.2   n/a     n/a       n/a    n/a
3    68d8d7e, no improve_placement   detail_place    -181.2    -17,985.5   n/a     n/a       n/a    12,651
4    68d8d7e, no SLVT in synthesis   global_place    -495.5    -84,070.4   n/a     n/a       n/a    n/a
4    68d8d7e, no SLVT in synthesis   detail_place    -254.4    -34,000.2   n/a     n/a       n/a    13,119
5    374b208, lane and array fixes   detail_place    +1.0      0.0         n/a     n/a       n/a    12,105
6    8ecc5ca, term fetch             detail_place    +0.2      0.0         n/a     n/a       n/a    12,009
7    374b208, run 5 placement        cts             -98.9     -22,836.0   +5.3    n/a       n/a    12,814
7    374b208, run 5 placement        global_route    -133.1    -35,856.0   +10.0   0         n/a    12,835
7    374b208, stopped in pass 3      detail_route    n/a       n/a         n/a     n/a       3,164  n/a
8    b9d8bc6, pins inside the die    detail_place    -0.2      -0.2        n/a     n/a       n/a    12,120
8    b9d8bc6, balanced tree          cts             -21.4     -40.9       +5.8    n/a       n/a    12,921
8    b9d8bc6                         global_route    -1.2      -1.2        +10.0   0         n/a    12,961
8    b9d8bc6, 12 threads             detail_route    -20.9     -1,130.5    -6.0    0         0      12,961
8    0a65656, stopped in pass 3      eco             +0.1      0.0         +5.0    n/a       869    n/a
9    ad51c59, frozen RTL             detail_place    +0.5      0.0         n/a     n/a       n/a    12,204
9    f3c6e6f, scan by clock leaf     cts             -8.5      -16.2       +7.6    n/a       n/a    12,709
9    f3c6e6f                         global_route    -0.4      -0.4        +10.1   0         n/a    12,728
9    f3c6e6f, 12 threads             detail_route    n/a       n/a         n/a     0         0      12,728
9    f3c6e6f, neighbours rerouted    eco             +6.1      0.0         +4.9    n/a       0      12,729
10   b017a79, nets named apart       eco             -1.0      -1.7        +4.8    n/a       0      12,729
10   b017a79                         signoff         -2.8      -5.3        +2.8    n/a       0      12,729
11   42a14b8, tree stage fixes       cts             +2.2      0.0         +8.9    n/a       n/a    12,564
11   42a14b8                         global_route    -1.5      -2.4        +8.6    0         n/a    12,589
11   42a14b8, 12 threads             detail_route    n/a       n/a         n/a     0         0      12,589
11   42a14b8                         eco             +5.6      0.0         +4.9    n/a       0      12,591
11   42a14b8                         signoff         +5.6      0.0         +5.0    n/a       0      12,591
11   a9e1f4a, clean checkout         make signoff    +5.6      0.0         +5.0    n/a       0      12,591
12   d3324f2, measured balance       cts             +1.7      0.0         +9.1    n/a       n/a    12,585
12   d3324f2                         global_route    -0.9      -0.9        +10.1   0         n/a    12,605
12   d3324f2, 12 threads             detail_route    n/a       n/a         n/a     0         0      12,605
12   d3324f2                         eco             +7.7      0.0         +5.3    n/a       0      12,606
12   d3324f2                         signoff         +7.7      0.0         +5.3    n/a       0      12,606
12   247cbcf, clean checkout         make signoff    +7.7      0.0         +5.3    n/a       0      12,606
12   downsizing, stopped in pass 3   eco             n/a       n/a         n/a     n/a       1,182  n/a
13   0220ecc, carry-save products    synth           n/a       n/a         n/a     n/a       n/a    10,188
13   0220ecc                         detail_place    +0.3      0.0         n/a     n/a       n/a    10,845
13   0220ecc                         cts             +4.6      0.0         +9.1    n/a       n/a    11,257
13   0220ecc                         global_route    +5.0      0.0         +10.1   0         n/a    11,270
13   0220ecc, 12 threads             detail_route    n/a       n/a         n/a     0         0      11,270
13   3db945b, stopped on DRT-1231    eco             n/a       n/a         n/a     n/a       n/a    n/a
13   126cbf6, retried in session     eco             n/a       n/a         n/a     n/a       510    n/a
13   6abf058, route in new session   eco             +14.1     0.0         +5.2    n/a       0      11,273
13   1da5c85, clean checkout         make signoff    +13.5     0.0         +4.4    n/a       0      11,274
14a  7d38a85, spares, 52% outline    detail_place    -1.1      -2.1        n/a     n/a       n/a    11,036
14a  7d38a85, tree at its causes     cts             +6.6      0.0         +9.2    n/a       n/a    11,410
14a  7d38a85                         global_route    -0.6      -0.6        +10.0   0         n/a    11,421
14   32db386, mirroring apart        detail_place    -1.1      -2.1        n/a     n/a       n/a    11,036
14   32db386                         cts             +6.6      0.0         +8.4    n/a       n/a    11,410
14   32db386, hold keeps setup       global_route    +4.1      0.0         +10.0   0         n/a    11,421
14   32db386, 12 threads             detail_route    n/a       n/a         n/a     0         0      11,421
14   32db386                         eco             +1.3      0.0         +5.4    n/a       0      11,423
14   003e56d                         signoff         +1.3      0.0         +5.4    n/a       0      11,423
15   edaa087, clean checkout         detail_place    -1.1      -2.1        n/a     n/a       n/a    11,036
15   edaa087                         cts             +6.6      0.0         +8.4    n/a       n/a    11,410
15   edaa087                         global_route    +4.1      0.0         +10.0   0         n/a    11,421
15   edaa087, 12 threads             detail_route    n/a       n/a         n/a     0         0      11,421
15   edaa087                         eco             +1.3      0.0         +5.4    n/a       0      11,423
15   edaa087, clean checkout         make signoff    +1.3      0.0         +5.4    n/a       0      11,423
===  ==============================  ==============  ========  ==========  ======  ========  =====  ===========

Run 11's last row is ``make signoff`` from a clean checkout of commit
a9e1f4a with ``build/`` empty, in one go: 2 h 31 min wall time, a peak of
18.4 GB in one process, ``SIGNOFF PASS`` with 30 checks passed, and an
exit with an error on the own clock slew check at SS. A CI check of the
same commit ran beside it for its first 26 minutes.

Run 12's last row is ``make signoff`` from a clean checkout of commit
247cbcf with ``build/`` empty, in one go, followed by ``make views``: 2 h
37 min wall time, a peak of 18.5 GB in one process, ``SIGNOFF PASS`` with
30 checks passed, every own check and the views check passed, and exit
status 0 for both targets. A CI check of an earlier commit ran beside it
for about its first 20 minutes.

The downsizing row is a trial of the ECO stage with a downsizing step on
run 12's routed database, at 4 threads. Its record, "Run 12: hold cells
by cause, and downsizing in the ECO stage", gives the figures. The step
is not part of the flow.

Run 13's last row is ``make signoff`` from a clean checkout of commit
1da5c85 with ``build/`` empty, followed by ``make views``: 3 h 9 min wall
time, a peak of 15.3 GB in one process, ``SIGNOFF FAIL`` with 29 checks
passed and ``rebuilt`` failed, every own check and the views check
passed, exit status 2 for ``make signoff`` and 0 for ``make views``. Its
tree stage mirrored one cell other than run 13's build, and its Liberty
views differed from the committed ones by more than 1%. The record is
"Release 1.2: the clean run of run 13".

Run 14a ran the tree stage with its mirroring in the stage's own session
and hold repair at global route without the setup margin. Run 14 changes
both and restarts from detail placement. Its area includes 186.2 um2 of
spare cells. The record is "Run 14: spare cells, the outline at 52%, and
the tree at its causes".

Run 15 is ``make signoff`` from a clean checkout of commit edaa087, the
release 1.3 commit, with ``build/`` empty, followed by ``make views``:
4 h 8 min wall time, a peak of 14.9 GB in one process, ``SIGNOFF PASS``
with 30 checks passed, every own check and the views check passed, and
exit status 0 for both targets. CI checks of later commits ran beside it
for 105 of its minutes. Its stage slacks are run 14's, and its GDS,
netlist and SPEF equal run 14's byte for byte. The record is "Run 15:
the placement checks restored, and the ECO clock slew from the SDC".

Clean-checkout run with the clock round and the edge-fed bump pattern
=====================================================================

The machine was replaced and the build folder was lost, so every result was rebuilt from
committed files: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit f8cacd9
with an empty build folder, on 4 threads (detailed routing and the ECO router on 12). Against
commit c85797e (run record "ECO route sessions and further func rounds") the commit adds
the clock round (``make eco4``, flow/eco_clock.tcl), chooses the bump shift by the distance
from the die edges to the nearest fed strap (flow/pdn.tcl), and runs the sign-off command
after the views and the own checks instead of beside them.

Sign-off
--------

The own checks ran after the views: chains, slvt_share (9.8%), outline, test_figures,
xcheck, scan_shift and port_skew passed, views_readback failed (its pending row: the slow
model at ref_ready and ring_so differs from flat timing by 8.6 and 9.2 ps). The sign-off
command then ran alone at -j 8 (2,505 s, 32 GB of swap on the machine) and gave::

    SIGNOFF FAIL kodiak_ime (not signed off): 25 passed; failed: rtl, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the three failed on its pending row alone::

    FAIL  ir           2 of 3 items passed, 1360 s
            fail pending/*: nothing fails under the pending row kodiak_ime:ir: remove the row
    FAIL  clocks       21 of 22 items passed, 1755 s
            fail pending/*: nothing fails under the pending row kodiak_ime:clocks: remove the row
    FAIL  rtl          7 of 8 items passed, 2505 s
            fail pending/*: nothing fails under the pending row kodiak_ime:rtl: remove the row

With the rows removed (commit bc106df), the sign-off command alone on the same build folder
(``signoff run signoff/kodiak_ime.toml -j 8 --record``) gave::

    SIGNOFF PASS kodiak_ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is not a make signoff from a clean checkout of bc106df. So the drop, the clock slew and port skew, and the rtl check inside a whole run all meet
their limits, and the three rows were removed (commit bc106df). The drop analysis read
19.5 mV (2.78%) worst on VDD over its 55 pins and 14.7 mV (2.10%) on VSS over its 70
(build/signoff_full/ir), where the ECO rounds run had read 2.05% and 3.19%. Setup +5.2 ps
at SS and hold +3.2 ps at FF over all modes, power 157.6 mW at TT (runs/signoff.csv).
The rtl check passed with 16 of 44,215 compare points resting on 20,000 random cycles and
the rest proved. The clock slew and skew figures that the check read were not copied out
of its report before this record was written.

Bump pattern
------------

The floorplan log::

    bumps: largest distances from a die edge to a fed strap 25.90, 19.00, 12.99, 11.69 um
    bumps: first VDD bump at (6.024, 3.420) um, first VSS bump at (26.024, 23.420) um
    VDD: 55 pins under bumps at 40.0 um pitch
    VSS: 70 pins under bumps at 40.0 um pitch

==========================  =====================  =====================
nearest fed strap from      c85797e (16.524 um)    f8cacd9 (6.024 um)
==========================  =====================  =====================
west edge, VDD              11.69 um               11.69 um
west edge, VSS              39.22 um               19.00 um
east edge, VDD              2.88 um                12.99 um
east edge, VSS              15.79 um               25.90 um
pins VDD / VSS              65 / 65                55 / 70
==========================  =====================  =====================

The c85797e column was read by rebuilding the pins of this run's placed database at the
old shift in a scratch session (the sign-off drop check could not be run on the placed
database: its extraction found no routed net). The flow's own analysis at
placement read 5.22% (VDD) and 5.57% (VSS), both at pe_array.active_gate, as before
(pending row ir_drop_early): it does not see the edges.

Flow results
------------

Every stage up to the ECO stage gave the closure run's figures to the tenth of a picosecond
(placement +1.1 / +32.9 ps, 29,370 um2; clock tree -11.3 ps, TNS -343 ps, hold -17.6 ps;
global route -8.7 / +5.0 ps; detailed route -15.8 / +5.0 ps, 0 markers, 0 antenna
violations): the flow repeats exactly at a fixed thread count, and the M9 pins take no part
in placement or routing.

================  =========  ========================================================
stage             time       result
================  =========  ========================================================
synthesis         326 s      78,244 cells
floorplan         132 s      pins as above
global placement  444 s
placement         360 s      setup +1.1 ps, hold +32.9 ps
clock tree        1,001 s    setup -11.3 ps, hold -17.6 ps
global route      811 s      overflow 0, setup -8.7 ps, hold +5.0 ps
detailed route    3,642 s    0 markers, 0 antenna violations
ECO round 1       3,465 s    route sessions
ECO round 2       1,556 s    route sessions
ECO round 3       1,897 s    route sessions
clock round       1,917 s    typical 76 s, slow 78 s, func 253 s, route 1,510 s
finish            82 s       func setup +5.3 ps, hold +5.0 ps; shift hold +4.7 ps; mbist
                             setup +5.3 ps, hold +5.0 ps; 30,164.6 um2
================  =========  ========================================================

Clock round
-----------

The typical-corner session (``ECO: 3 clock buffers swapped to SLVT at the typical corner``)
swapped the drivers of clkbuf_leaf_6_pe_array.active_clock, clkbuf_3_5_0_pe_array.left_clock[1]
and clkbuf_leaf_6_pe_array.shadow_clock, whose register pins read more than 55 ps of slew.
The slow-corner session read::

    ECO: mean late arrival of clk at 13837 register clock pins 611.4 ps, buffers swapped above 656.4 ps
    ECO: 23 clock buffers swapped to SLVT at the slow corner

and left setup at -0.0 ps and hold at +8.7 ps in its own report. The func session after it
read setup +5.5 ps and hold +5.0 ps, and the route sessions routed its changes. The finish
stage reads func setup +5.3 ps, against +3.0 ps (sign-off) at the third round of the ECO
rounds run. Sign-off's clocks check passed after the round (see Sign-off).

Views
-----

The views stage wrote every view, and the read-back began: the GDS (216 cells, 297.648 by
186.840 um) and the LEF (371 signal pins, 55 VDD and 70 VSS M9 shapes, obstructions on 15
layers) read back in KLayout; OpenSTA on the func SDC read setup 5.3 ps against the flow's
5.3 ps.

CI
--

A CI rehearsal on a clean clone of commit f8cacd9 with an empty HOME, run beside this run's
synthesis and placement, passed in 1,137 s (18 minutes 57 s).

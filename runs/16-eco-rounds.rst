ECO route sessions and further func rounds
==========================================

The closure run (run record "Closure run: register names, supply feed points, scan hold
and clock wires") reached detailed routing with no marker, but its func ECO route ended
with 307 markers. This run repeats the ECO stage on the closure run's routed database
(route.odb, unchanged) with the flow files of commit f4f3713, and adds two more func rounds
(commits a0b83fc and later), each on the routed database of the round before.

Router stop
-----------

The first route session stopped in its third iteration, as in the closure run, on a pin
whose access point the pin-access step had found::

    [INFO DRT-0199]   Number of violations = 341.
    ...
        Completing 80% with 307 violations.
    [ERROR DRT-1231] Pin result_store.gen_hold\[12\].result_q\[14\]$_DFF_P_/SI does not have access point

In the closure run the recovery removed that net's wires and called the router again in the
same session. That route began ``Completing 10% with 307 violations``, the stopped route's
count, and ended at 307 after 64 iterations, 222 of them pairing a signal with VDD or VSS
on M1 and M2. We read this as the stopped router's state left behind in the session. The
func ECO session now saves its edits (eco_edit) and exits, and the route runs in sessions of
its own (flow/eco_route.sh with flow/eco_route.tcl). A session that stops on DRT-1231
removes the named nets' wires, saves eco_retry and exits with status 3, and the next session
routes from that database, at most four sessions in all.

=========================  ==========================  ==========================
route                      closure run                 this run
=========================  ==========================  ==========================
first session              2,286 / 341, DRT-1231       2,286 / 341, DRT-1231
retry                      same session                new session from eco_retry
retry markers              2,596 / 648 / 595 / 315     2,289 / 341 / 288 / 7 / 0
                           ... 307 at iteration 64
ECO stage                  stopped, no database        3,287 s, 785 nets routed,
                                                       0 markers, 0 antenna violations
=========================  ==========================  ==========================

Setup after routing
-------------------

The func session repaired setup from -73.4 ps (TNS -3,375 ps, 517 endpoints) to +5.4 ps on
the extracted wires of its starting database with 5 ps of margin (72 cells resized, 53 of
them to a faster flavour, 27 buffers). Once routed and extracted, the finish stage read
-10.6 ps (TNS -79.4 ps). The worst path starts at load_op_valid, whose QN
drives a shift-session hold buffer (hold27362, 112 ps) ahead of the func logic. Shift mode
times hold at the D pins as well, since the SDFH cell's Liberty has an unconditional hold
check on D beside the SE-conditioned ones; which endpoint that buffer served was not
traced.

The rerouted nets are judged on placement estimates during the repair, and routing made
them slower. Each further round repairs the routed database on its own extracted wires with
the same scripts and margin, in a folder of its own (build/kodiak_ime/eco2, eco3), so that
only the nets that the round changes are estimated:

=================  ============  ============  ============  =============================
round              start         repaired to   routed        changes
=================  ============  ============  ============  =============================
1 (eco)            -73.4 ps      +5.4 ps       -10.6 ps      72 resized, 27 buffers,
                                                             785 nets routed, 3,287 s
2 (eco2)           -10.6 ps      +5.0 ps       -7.2 ps       19 resized, 14 hold buffers,
                                                             68 nets routed, 1,473 s
3 (eco3), sizing   -7.2 ps       +5.5 ps       -6.3 ps       7 resized (1 up, 6 flavour),
                                                             4 hold buffers, 30 nets
                                                             routed, 1,814 s
3 (eco3), flavour  -7.2 ps       +5.5 ps       +3.0 ps       29 flavour swaps, 4 hold
                                                             buffers, 91 nets routed,
                                                             1,805 s
=================  ============  ============  ============  =============================

Start and repair figures are the ECO session's own (slow corner, func, extracted wires of
the starting database). Routed figures are the finish stage's func report on the final
database's SPEF (build/kodiak_ime/final_func.figures). After round 2 three endpoints
failed: pe_array.pair[69] and pair[62] (-7.2 and -5.7 ps) from pe_array.row_second[1],
whose QN drives a chain of placement buffers to the row's PEs, and
pe_array.gen_left[6].column_q[33] (-1.7 ps).
Hold stayed met in every mode at the flow's fast corner (+4.7 ps after round 2).

The third round first ran with every move, as the second, and stopped in the setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'pe_array.gen_right\[14\].row_q\[19\]$_DFF_P_/QN' and net '_004961_' at grid (92625, 110865):
    found route to 4 pins, expected 5

The buffering moves rebuild a net's tree from the global routes, which this session had
restored from the guides saved with the second round's database. The round then ran with
resizing only (commit 92c3c0c). Its router stopped once in the first iteration, on a pin of
the scan enable's tree (``Pin hstore.gen_bank\[4\].bank.bist_fail$_SDFFE_PP0P_/SE does not
have access point``), and the second session routed 314 / 128 / 128 / 0. It read -6.3 ps
(TNS -10.7 ps) on 2 endpoints once routed: pe_array.pair[69] now through place20835, which
the round had resized from BUFx10 (SLVT) to BUFx12f (LVT).

Each round so far lost 11 to 16 ps between its repair and the routed result, at the cells
that it resized or added. Their new wires are estimated from placement during the repair,
and a resized cell that no longer fits among the locked cells moves to the nearest gap. A
cell swapped to another threshold voltage keeps its footprint and pins (the LEF of the
three flavours differs only in the implant layers), so the third round was run again with
threshold-voltage swaps alone (``repair_timing -sequence vt_swap``), the swapped cells
locked in place and their wires kept (ECO_VT_ONLY in flow/eco.tcl and
flow/kodiak_ime/eco.tcl). The round swapped 29 cells to a faster flavour and inserted 4 hold
buffers. The session removed the wires of the 8 nets of those buffers; the swaps
themselves left 83 more nets without wires, so 91 nets were routed again, all of them at
cells that had not moved. The router stopped on the same SE pin as before, and the second
session routed 344 / 128 / 128 / 0. The finish stage then read +3.0 ps of setup in func and
mbist at SS and +4.8 ps of hold, with no failing endpoint.

=================  ===========  ===========  ===========
finish stage       round 1      round 2      round 3
=================  ===========  ===========  ===========
setup, func (SS)   -10.6 ps     -7.2 ps      +3.0 ps
TNS                -79.4 ps     -14.6 ps     0
hold (FF)          +4.3 ps      +4.7 ps      +4.8 ps
design area        30,161.7     30,163.4     30,163.8 um2
router markers     0            0            0
=================  ===========  ===========  ===========

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the build folder of this run, with the flow
files of commit c85797e (every stage's stamp unchanged, so nothing was rebuilt). It is not a
run from a clean checkout. The command gave::

    SIGNOFF OPEN kodiak_ime (not signed off): 25 passed; open: rtl, ir, clocks

==========================  ==============================  ==============================
item                        ECO run (f721ae7)               this run (c85797e)
==========================  ==============================  ==============================
setup, worst mode, SS       -1.5 ps, 1 endpoint             +3.0 ps (func and mbist)
hold, worst mode, FF        +4.2 ps                         +3.2 ps
drop VDD / VSS              3.61% / 4.94%                   2.05% / 3.19%
worst VSS node              hstore bank 0 (north row)       vstore bank 0 (west edge)
clock slew at TT            71.3 ps on 5 pins               65.5 ps on 17 pins
clk port skew at SS         48.0 ps                         62.0 ps (1 of 391 registers)
rtl                         registers without partners      killed for memory; alone, pass
electrical, routing, drc,   pass                            pass
lvs, equiv, crossings
power at TT, workload       157.5 mW                        157.6 mW
synth_cells                 77,230                          78,221
==========================  ==============================  ==============================

* ir. VDD now passes. The worst VSS node moved from the north store row to vstore bank 0
  at (9.44, 21.888) um on the die's west edge. The VSS bump columns start at x = 36.5 um,
  20 um east of the VDD columns, so the west edge's VSS current runs 27 um or more on M9
  and M8 to its nearest pin. This is the grid's third configuration, and it is left open
  here; a feed-point pattern that puts a column of each net near both edges needs a new
  floorplan and so a whole run.
* clocks. Buffering every clock wire over 40 um did not bring the clock slew under 60 ps.
  The worst pins hang on one pe_array.shadow leaf (65.5 ps at TT, 17 pins). The clk port
  skew at SS (62.0 ps at vstore.read_data[82], 47.5 ps at TT and 40.0 ps at FF) comes
  from the same run's tree. A scratch OpenSTA session on the final database and SPEF at
  TT (not part of the flow) found every pin over 58 ps on two leaves, each driven by a
  BUFx8 (RVT): clkbuf_leaf_6_pe_array.shadow_clock (22 sinks, 65.5 ps) and
  clkbuf_leaf_6_pe_array.active_clock (24 sinks, 64.7 ps). With the wires as routed, the
  two drivers swapped to BUFx8 (SLVT), which keeps the footprint, read 55.7 and 53.8 ps,
  and BUFx12 (RVT) 54.8 and 52.6 ps. In the same kind of session at SS and FF, with the
  flow's func constraints, the SLVT swap left setup at +3.0 ps and brought hold from
  +4.8 to +1.5 ps, so it needs the round's hold repair behind it. That swap is an ECO on
  the clock nets that this run did not make; its effect on the port skew is not timed.
* rtl. Inside the whole run Yosys's read_slang was killed for memory (``yosys exited with
  -9``) beside the other checks. Run alone afterwards (``signoff run
  signoff/kodiak_ime.toml --only rtl``, 1,093 s), the check passed every item but its
  pending row: the final netlist matched the RTL with 16 of 44,215 compare points
  (best_result[223], [255], [351] and 13 more) resting on 20,000 random cycles and the
  rest proved. The register names that synthesis now keeps closed the 9,043 unpartnered
  registers of the ECO run. The row stays while the whole run cannot hold the check: a
  whole run at -j 4 (``signoff run signoff/kodiak_ime.toml -j 4``) with nothing beside it,
  stopped after that check, lost read_slang again, killed by the kernel with Yosys at
  16.7 GB resident.
* The own checks passed but views_readback: the slow model's setup at ref_ready and
  ring_so reads 8.6 and 9.2 ps more slack than flat timing. scan_in[15], whose first
  register is on ring_clk in func, is now left out of the comparison by name, as the
  resets are.

The layout pictures (runs/layout.png, runs/layout_small.png, ``make pictures``) and the
VSS drop map (runs/drop_vss.png, flow/drop_map.py on the command's VSS.voltage.csv, 22.30 mV
worst at (9.44, 21.89) um) are drawn from this run. The map's worst nodes are the supply
pins of the two westmost store macros, at the north and south edges; the standard-cell
rows stay under about half of the worst drop.

.. image:: drop_vss.png

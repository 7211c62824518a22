Second routed run
=================

The second run of the whole flow took the frozen RTL (commit a61c5bc) through the new
grid over the macro rows, hold repair in every mode and the new routing set-up. Its stages
up to global routing ran from commit 29f8bdc, on 4 threads, and detailed routing on 12.

Stages
------

==============  ===========  ==========================================================
stage           time         result
==============  ===========  ==========================================================
synthesis       unchanged    77,253 cells (a61c5bc)
floorplan       220 s        24 VDD and 33 VSS pins under bumps, 160 M8 straps per net
                             joined across the macro channels
global place    687 s        check_setup clean
placement       637 s        setup +0.5 ps, hold +31.2 ps, 53.8%; the flow's drop
                             analysis reads 38.1 mV (VDD) and 35.3 mV (VSS) at two PE
                             array clock gates, which draw their whole clock net's
                             power before the tree exists
clock tree      1,497 s      setup -30.2 ps (TNS -2,234 ps), hold -3.6 ps, 254 hold
                             buffers
shift hold      222 s        319 endpoints, 307 hold buffers, shift hold +5.0 ps
mbist hold      207 s        no hold violation
global route    1,574 s      overflow 0 (21.2% usage, M2 33.3%), 16 + 290 buffers and
                             52 hold buffers in repair; setup -9.3 ps (TNS -235 ps),
                             hold +5.0 ps in func
==============  ===========  ==========================================================

At global route each mode was also read alone, one corner per session, as sign-off
reads it (estimated wires, slack in ps):

=====  ======  =========  ======  =====================================================
mode   corner  setup      hold    worst hold endpoint
=====  ======  =========  ======  =====================================================
func   slow    -16.2      +16.6
func   fast    +202.3     +5.0
mbist  slow    -16.2      +16.6
mbist  fast    +202.3     +5.0
shift  slow    +2,760.2   +16.6
shift  fast    +3,949.8   -6.4    ``hstore.read_data_$_DFF_P__Q_297/SI``
=====  ======  =========  ======  =====================================================

The func repair at global route does not see the shift mode, so the ECO stage now repairs
hold in shift and mbist, each in a session of its own, ahead of func.

Detailed routing
----------------

The first try was killed by the kernel in iteration 1, when a sign-off run started beside
it took the memory that the router needed. The second try ran the same set-up from the
same database and repeated the first try's iteration 0 exactly.

=========  ========  ============  =======
iteration  markers   time          peak GB
=========  ========  ============  =======
0          26,580    31 min 31 s   33.4
1          4,633     38 min 58 s   37.1
2          3,551     21 min 29 s   37.1
3          401       12 min 17 s   37.1
4          255       3 min 20 s    37.1
5          223       2 min 14 s    37.1
6          198       2 min 4 s     37.1
7          182       2 min 4 s     37.1
8          156       2 min 39 s    37.1
9          147       2 min 47 s    37.1
10         138       2 min 57 s    37.1
11         128       3 min 11 s    37.4
12         121       4 min 2 s     38.2
=========  ========  ============  =======

Pin access took 6 min 50 s on 12 threads. After iteration 3 the markers fell by about ten
an iteration. The router's report after iteration 10 held 138 markers: 123 Rect Only and
12 metal spacing markers on M4 and M5, and 3 end-of-line keep-out markers. Of them, 84
lay on clock nets and the rest on other nets of the clock trunk, all of which carry the
trunk rule at double width and double spacing::

   violation type: Rect Only
           srcs: net:clknet_4_5_0_clk_regs
           bbox = (163.8240, 122.5760) - (163.8480, 122.6030) on Layer M5
   violation type: Metal Spacing
           srcs: net:VDD net:clknet_2_3_0_clk
           bbox = (223.9170, 114.1320) - (223.9200, 114.1980) on Layer M4

The wider wire and the pad of a via on it merge into shapes that are not rectangles,
which the kit's M4 and M5 forbid. The trunk rule now keeps the default width and only
doubles the spacing (commit fb2f30d).

The run was stopped in iteration 12 with 121 markers, after 2 hours 25 minutes of
detailed routing, for two reasons. The sign-off command's early run showed that the new
false path on the scan data pins (commit 99a4617) broke its constrained check, which
lets no false path override a crossing bound, so the constraints changed (commit
837091d, a bound of one ring period instead) and with them every stage's inputs. And the
clean-checkout CI rehearsal of those constraints needed the memory that the router held.
So this run made no GDS, and the next run starts again from the floorplan with the fixed
constraints and trunk rule.

Restart
-------

The flow was started again from the floorplan on the fixed constraints and trunk rule
(stage inputs of commit fb2f30d) and reached global routing by the end of the session.
The clock tree read setup -23.5 ps (TNS -2,324 ps) and hold -4.2 ps, and the shift hold
stage added 107 hold buffers (307 in the second run) and met +5.0 ps. Global routing
took 1,388 s and read setup -14.3 ps (TNS -560 ps) and hold +2.8 ps in func.

Not run
-------

The ECO stage, finishing, the views, sign-off and the own checks on a routed database.
The own scan shift simulation passed through all 16 chains of the placed database
(``checks/scan_shift.py build/kodiak_ime/place.odb``, 12 minutes), and the four-state
Icarus run passed (16 s).

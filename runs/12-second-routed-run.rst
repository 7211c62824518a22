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
reads it (estimated wires):

=====  ======  =========  ======  =====================================================
mode   corner  setup ps   hold ps  worst hold endpoint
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
it took the memory that the router needed. Its iteration 0 took 29 minutes on 12 threads
(47 minutes on 8 in the set-up test) and left 26,580 markers, at a peak of 33.8 GB.

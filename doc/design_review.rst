Kodiak-IME design review
========================

The plan was reviewed twice before and during the RTL work by reading it against the
requirements and working concrete cases through it. Each finding below had a failing
case. The table keeps the case, its severity, the fix that the specification now
carries, and the test or run that covers it. Bench runs are named by their plusargs
(test=NAME), model tests by their unittest names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A 96-bit beat or column segment is one and a half 64-bit words, so every third
       store word is written by two beats, 128 beats apart in the horizontal store and
       16 cycles apart in the vertical one. Without a write mask the second write wipes
       the first half, and a plain read-modify-write stalls the odd strips (about 6,500
       cycles a CTU).
     - The horizontal writer reads the shared word of row y+8 during row y's beat (four
       banks away) into an 8-entry buffer. The vertical writer holds the shared half
       words of two blocks in a 512-bit stage. Only whole words are written, with no
       stall, and the project's SRAM model replaces whole words.
     - Model tests of the bank mapping and of the write schedule over a whole window
       load; bench run test=sweep, whose walks read every window pixel through both
       stores.
   * - DR-02
     - high
     - The ping-pong current store could take CTU n+1's pixels during CTU n's search, a
       slot before its window, so its results would leave a slot late counted from
       those pixels (about 6,226 cycles against 6,144).
     - The current link takes a CTU's beats only once its first reference beat is taken
       (now both first beats are taken together, DR-11).
     - Bench assertion in test=workload and test=stalls: each CTU's last result beat
       leaves before the end of the slot after the one holding its first pixel.
   * - DR-03
     - high
     - Results merged into a half that still holds older results, power-up or March
       data let a stale low cost win, and a program that skips blocks sent leftovers.
     - A 21-bit written mask, cleared at CTU start, makes a block's first step write
       without comparing. Unsearched blocks are sent as cost 0x7FFFF and vector (0, 0).
       Each block has nine words of its own.
     - Bench run test=skip (consecutive CTUs of very different content, a program that
       skips blocks).
   * - DR-04
     - high
     - The code store is read during the search and a reload takes about 11 us, so CTUs
       would run mixed programs. The ring has no flow control, so an update during a
       pending request was lost unseen.
     - A hold bit lets the engine finish its CTU and then keep both readys low, with an
       idle status bit. Code writes while not idle are refused and flagged. The ring
       segment has a pending bit, and an update while it is set is ignored and flagged.
     - Bench run test=control (reload under hold in mid-stream, a write while running,
       two updates back to back).
   * - DR-05
     - medium
     - MBIST started mid-CTU corrupts results in flight, and afterwards the code store
       holds March data with no last bit, so every CTU runs 32 one-point steps.
     - MBIST starts only while held and idle. Clearing hold is refused until a code word
       has been written since MBIST. The pass and fail register stays readable.
     - Bench run test=mbist (start refused while running, FIGURE mbist_cycles, a macro
       forced to fail through the bench's SRAM model, a CTU after reload).
   * - DR-06
     - medium
     - The links carried no framing, so after a core reset in mid-traffic every later
       CTU was out of step and no port could tell.
     - ref_first, cur_first and res_first mark each CTU's first beat. After a core reset
       the engine drops input beats until both first beats wait, and abandons a results
       burst.
     - Bench runs test=core_reset and test=ring_reset, each with an access in the first
       cycle after the reset ends.
   * - DR-07
     - medium
     - A 5-bit half-height in pixels reaches 31 at most, so the 1/16 step could not
       reach y = -32 (360 points instead of 384).
     - Width and height count grid steps of the step's subsampling.
     - Model test of the point count of every standard step; bench run test=edges
       (the 1/16 step visits y = -32).
   * - DR-08
     - medium
     - Filling the array at the start vector while the walk starts at the shape's corner
       cost up to 14 extra moves a step (276 cycles a CTU, 6,132 to 6,153 in all).
     - The array is filled at the walk's first point, computed in cycle 4 of the step
       start.
     - Assertion in ime_seq (at most 16 cycles after a dependent step); bench run
       test=latency; the slot goal in sign-off.
   * - DR-09
     - high
     - A column of four 256x64 macros is 168 um tall, while 52% utilization at 1.6:1
       gives a core of 166 to 170 um.
     - Single macro rows in facing pairs on the north and south edges, the data path in
       the middle band, the results macros side by side at the east end.
     - The CI floorplan check (macro fit, orientation, flush edges, pin sides) and the
       first placement run with its congestion map.
   * - DR-10
     - low
     - The power density was given as near 2 W/mm2. With 71 mW of macros and about 40
       mW of logic on the real core it is 2.3 to 2.5 W/mm2.
     - The strap pitch is set from an early static drop analysis on the synthesized
       core area.
     - Early IR run at the floorplan, recorded under runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - high
     - A core reset after CTU n's first reference beat but before its late first
       current beat left the current link one CTU behind for good. The engine dropped
       reference beats to the first beat of n+1 and then paired it with current block n.
     - Both first beats are taken in one cycle, only when both wait. A reset then finds
       both taken or neither.
     - Bench run test=core_reset, with the reference first beat waiting and the current
       one late.
   * - DR-12
     - high
     - A second step on an already written block needs nine reads and nine writes on one
       single-port macro, 18 cycles and more, while the compare units keep its results
       for 14 cycles before the next step overwrites them.
     - The 33 results are copied into holding registers at the step's end and merged
       from there. A step that would end during a merge repeats its last point until
       the merge is done.
     - Bench run test=skip (a block searched twice and several one-point steps in a row).
   * - DR-13
     - high
     - In scan capture the ring flops and the core flops take each other's data on the
       same clk edge, and no mode timed it. Func and mbist treat the clocks as
       asynchronous, and shift held scan_en at 1.
     - The shift mode keeps scan_mode at 1 and sets no case analysis on scan_en, so
       shift and capture paths, with hold between ring and core flops, are timed on clk
       at 10 ns.
     - Sign-off timing in mode shift at the fast corner (routed run, not yet made).
   * - DR-14
     - medium
     - The state of hold after a core reset was open. Clear, the engine could run March
       data or a half-written program. Set, it contradicted the stated restart.
     - Every core reset sets hold. The engine restarts at the next first beats once
       software has loaded or confirmed the program and cleared hold.
     - Bench run test=core_reset.
   * - DR-15
     - medium
     - After two steps on one block the start table could give the later step's vector
       while the results store kept the earlier, better one.
     - The start table keeps the 16x16 cost beside each vector and is replaced only by a
       strictly lower cost. All entries are empty at CTU start.
     - Bench run test=skip (a block searched twice, the second step worse, a third step
       starting from it).

Power grid review
-----------------

The power grid of the specification (Power grid) was reviewed after it changed to M8
straps over the macros and over the logic. The reviewer measured the grid as built at the
floorplan, with the flow's KLayout deck on windows of it and with the drop analysis fed
with the macro estimates alone. Cases that held: every rail segment in a pin channel
reaches an M9 strap of its net, every M4 stripe of the code store has a stack, and no
macro lost all its stacks.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-16
     - high
     - A store macro's 4.8 mA runs along the one or two M9 straps that cross it, since
       its M8 stops at its edges and the M8 over the logic stops 1.5 um short. Over
       22.5 um of a 1.2 um strap that is 32 mV, above the 18.9 mV limit, and the
       analysis gave 25 to 36 mV for one macro alone. The specification's 10 mV left
       this path out.
     - The macros' M8 straps now continue across every channel and abutment, narrowing
       to 0.144 um straps on their own net's rails over the other net's channel M9 strap,
       so that each row carries a continuous M8 bus per net (flow/pdn.tcl, CHANNEL
       CROSSINGS, commit 942a68d). With the macro estimates alone the flow's analysis
       read 12.1 mV (VDD) and 18.0 mV (VSS) at the worst macro on the floorplan trial,
       with no shorts and no deck rule beyond the stock ones. The 15.1 mV aimed at
       (80% of the limit) is not reached on VSS, which DR-19 limits.
     - Sign-off ir check on the routed layout (first whole run, runs table).
   * - DR-17
     - medium
     - The deck's M8.S.8 asks 1 um beside any M8 edge longer than 1 um, so the narrow
       straps over the logic (0.126 um apart) and the stack pads beside them are marked,
       as are V7.M8.AUX.2 at stacks under wide M8, M8.W.2 on the 0.188 um stack pads
       and M8.W.3 on pdngen's 40 nm fill pads. The specification read M8.S.6 only.
     - Sign-off counts M8.S.8, M8.W.2, M8.W.3 and V7.M8.AUX.2 among the rules that
       stock ASAP7 blocks break and does not judge them. The specification now says so.
       The V8 spacing markers of an earlier trial (narrow M8 in a pdngen grid) are gone.
     - Sign-off drc on the routed layout (first whole run).
   * - DR-18
     - medium
     - The M8 over the logic stops short of the code store, so no M8 crosses x = 100 um
       between y = 127 and 141 um, where the current store's bank 0 feeds in.
     - Open. A trial drew the band straps across the code store up to its stack pads, so
       both nets cross x = 100 um near y = 131 um. It came with the M9 pitch of DR-19 and
       was not taken into the flow with it.
     - Sign-off ir check (first whole run).
   * - DR-19
     - medium
     - The M9 pitch (10.11 um) does not divide the bump pitch (50 um), so a bump lands
       on one strap or two by its position. Only 18 VSS bumps fit, so a VSS bump feeds
       9.8 mA, not 7.9. The integration notes gave 22 VDD pins where the floorplan makes
       24.
     - The integration notes give the pin counts of the floorplan run. From commit
       f8cacd9 the east-west shift is the one whose farthest fed strap from the west or
       east die edge is nearest, which gives 55 VDD and 70 VSS pins. Closure run: the
       bumps now lie at 40 um per net, centred north-south and shifted east-west to
       where the net with fewer pins has the most, and the M9 straps are 1.8 um wide, so
       that each net has 65 pins (Kodiak-IME specification, Supply feed points). Before
       that: a trial at
       an M9 pitch of a seventh of the bump pitch (7.143 um), each pair centred between a
       VDD and a VSS bump column, put every bump on two straps of its net (48 VDD and 36
       VSS pins) and read 11.0 mV (VDD) and 12.7 mV (VSS) at the worst store macro with
       1.9 to 2.0 um straps. It needs 41% more rail stacks through M3 to M7 and moves the
       code store by 1.39 um, and at 2.0 um one via cell broke V8.AUX.1, which is not a
       stock rule. It was left out of the first whole run, whose detailed routing is the
       open risk, and is taken up with the sign-off drop figures.
       In that trial the worst nodes of the whole analysis were two clock gates in the
       PE array (31.3 mV VDD, 27.0 mV VSS), each drawing its whole clock net's power
       (0.435 mA) before the tree exists. The rails and stacks set that drop, not M8 or
       M9.
     - Pin counts printed by the floorplan stage (24 VDD, 33 VSS).
   * - DR-20
     - medium
     - The block claimed the whole 3% of drop, which the requirements share between the
       block and the chip.
     - Open. Sign-off measured 2.05% (VDD) and 3.19% (VSS) on the ECO rounds run, which
       leaves the chip 0.95% on VDD and nothing on VSS (Kodiak-IME integration notes, Power
       grid). The share is agreed once the block's own drop is well below 3%.
     - Sign-off ir check (run record "ECO route sessions and further func rounds").
   * - DR-21
     - medium
     - The flow's drop analysis read 1.83 V for one 3 mW macro with the macro's Liberty
       loaded, and carried a macro's current on one node column of a strap.
     - The analysis no longer counts Liberty power on top of the estimates and agrees
       with a hand calculation on a small case. The strap fault is the tool's, so its
       macro figures are not quoted.
     - Run record "Drop analysis at placement against a hand calculation".

Kodiak-IME specification
========================

Kodiak-IME is an HEVC integer motion estimation engine. It searches one 64x64 CTU at a
time against a reference window of ±48 by ±32 pixels and returns the best vector and cost
of each of the 33 inter partitions of 21 blocks (the 64x64 CTU, its four 32x32 quadrants
and its sixteen 16x16 blocks). A microcoded sequence of search steps moves a 16x16
reference register array over the window, and a SAD tree sums the absolute differences
against a 16x16 current array into the 33 partition costs every cycle. The search
algorithm follows Huang, Fan, Gu and Zeng, "A Micro-Code-Based IME Engine for HEVC and
Its Hardware Implementation" (Sect. 3 and 4).

The block is one flat level, ``kodiak_ime``, in ASAP7 at 1.0 GHz, with about 77,000
standard cells (see Planned size) and 23 SRAM macros. Ports, registers and result fields
are given in the interface description (Kodiak-IME interface). This document gives the
function, the sizes and margins, the floorplan and the clocking.

Main sizes
----------

We derive the sizes from the window and the 6-bit pixel.

* Pixels are cut from 8 to 6 bits on entry by dropping the two low bits.
* The window is 160 x 128 pixels. Its pixel (0, 0) lies at vector (-48, -32) from the
  CTU's top-left pixel, so the CTU sits at window position (48, 32). Vectors run from
  -48 to +47 in x and from -32 to +31 in y. A 64x64 block at vector (47, 31) ends at
  window pixel (158, 126), so every search point of every block lies inside the window.
* A 16-pixel row or column segment is 96 bits, one and a half 64-bit words.
* A window row is 960 bits, 15 words. A window column is 768 bits, 12 words.
* The reference load is 160 / 16 = 10 strips of 128 rows, 1,280 beats.
* The current CTU is 64 rows of four 16-pixel beats, 256 beats.
* A 16x16 block of 6-bit pixels is 1,536 bits, twelve 128-bit words.

Store capacities
~~~~~~~~~~~~~~~~

=================  ===========  =================================  ===============
store              macros       content                            words used
=================  ===========  =================================  ===============
horizontal         8 x 256x64   128 rows x 16 slots (15 used)      1,920 of 2,048
vertical           8 x 256x64   160 columns x 12 words             1,920 of 2,048
current            4 x 256x64   two halves, 21 blocks x 12 x 128   252 of 256 rows
results            2 x 256x128  one half each, 21 blocks x 9       189 of 256
code               1 x 32x46    32 steps                           32 of 32
=================  ===========  =================================  ===============

Operation per CTU
-----------------

The engine is data driven. A CTU starts when the first reference beat and the first
current beat of a CTU are both waiting at the ports and the engine is neither held nor
blocked by a full results half. Both first beats are taken in the same cycle. The CTU then
runs through four phases.

1. Reference load. The window arrives on the reference link as ten strips of 16 columns,
   each strip top to bottom, one 16-pixel row per beat. Strip ``s`` row ``y`` holds window
   pixels (16s to 16s+15, y). The reference link is ready in every cycle of the load.
2. Current load. The 256 current beats arrive in raster order, four beats a row (beat
   ``j`` holds CTU row j/4, columns 16(j mod 4) to 16(j mod 4)+15). The current link
   takes one beat every fourth cycle, so the current load ends within 1,024 cycles of the
   start, inside the reference load.
3. Search. Once the window and the current CTU are stored, the sequencer runs the program
   from code word 0 until a word with its last bit set, or word 31.
4. Results. At the end of each step its 33 results are merged into the results store.
   When the program and its last merge are done, the results half is handed to the output
   side, which sends 693 results as 347 beats while the next CTU runs.

Window store layout
~~~~~~~~~~~~~~~~~~~

A row or column is packed as a bit string, pixel ``i`` at bits 6i to 6i+5, and cut into
64-bit words, word ``w`` holding bits 64w to 64w+63.

* Horizontal store. Word ``w`` (0 to 14) of row ``y`` lies in bank (w + 4 y[3]) mod 8 at
  address 2y + w/8 (integer division). Slot 15 of each row is unused.
* Vertical store. Word ``w`` (0 to 11) of column ``x`` has the linear index 12x + w, and
  lies in bank (12x + w) mod 8 at address (12x + w) / 8.

A read of 16 pixels at any stride spans at most seven consecutive words, which lie in
seven different banks in both stores. Two half-rows eight window rows apart differ in
y[3], so their words lie four banks apart, and two reads of at most four words each never
meet in a bank.

Window load schedule
~~~~~~~~~~~~~~~~~~~~

The reference array doubles as the transpose buffer (the reference paper, Sect. 4.3).
Block ``k`` = 8s + t is the 16x16 block of strip ``s`` and rows 16t to 16t+15. An even
block enters the array by shifts up, its beat written into row 15. An odd block enters by
shifts left, its beat written into column 15, pixel ``i`` into row ``i``. In both cases
the row or column that leaves the array (row 0 or column 0) is column ``i`` of the
previous block, in the order i = 0 to 15 and pixels top to bottom. After the last block,
16 more shifts up drain it, so the load takes 1,296 cycles.

The macros have no write mask, so shared words need care.

* Horizontal store. Strip 2m writes word 3m of row ``y`` whole and word 3m+1 with its
  low half only (upper half zero). Strip 2m+1 completes word 3m+1. During the beat of
  row ``y`` of strip 2m+1 the writer reads word 3m+1 of row y+8, and during the last
  eight beats of strip 2m it reads word 3m+1 of rows 0 to 7. The word read is kept in an
  8-entry buffer and written back whole, with the new upper half, eight beats later. The
  read lies four banks away from the two writes of the same cycle, because y[3] differs.
  Each word of the store is thus written whole, once, except the five shared words of
  each row, which are written twice, the second time with their final content.
* Vertical store. Block 2m of a strip writes word 3m of each of its 16 columns whole and
  keeps the low half of word 3m+1 in a 512-bit stage (16 columns x 32 bits). Block 2m+1,
  16 cycles later, writes words 3m+1 and 3m+2. Every word is written whole, once.

At most two writes and one read reach each store in a cycle, and never two in one bank.
The reference model checks this schedule over a whole window load.

Current store
~~~~~~~~~~~~~

The current store has two halves of two banks. The half in use alternates from CTU to
CTU, starting with half 0 after a reset. A half holds 21 blocks of twelve 128-bit words,
block ``b`` at addresses 12b to 12b+11 of both banks, bank 0 holding the low 64 bits.
The 1,536-bit block is packed row by row, pixel (r, c) at bits 96r + 6c.

=========  ====================================================================
block      content
=========  ====================================================================
0 to 15    16x16 block ``k`` of the CTU (see Block numbering)
16 to 19   quadrant q = b - 16 subsampled by 2 in x and y (pixels at even rows
           and columns of the quadrant)
20         the CTU subsampled by 4 (pixels at rows and columns divisible by 4)
=========  ====================================================================

Beats of even and odd rows of a block share a 64-bit word, so the writer keeps the
shared half word for four beats (one per beat column, 128 bits). The subsampled rows are
gathered over two and four beats. With one beat every four cycles, the writer has a cycle
for the full block, one for the 1/4 copy and one for the 1/16 copy of each beat.

Block numbering
~~~~~~~~~~~~~~~

Blocks are numbered for results and for the start field of a step.

=======  ======================================================================
block    region
=======  ======================================================================
0        the 64x64 CTU, searched at 1/16
1 to 4   quadrant q = block - 1, 32x32, searched at 1/4; q[0] selects the right
         half and q[1] the lower half
5 to 20  16x16 block k = block - 5, searched at full resolution; k[3:2] is its
         quadrant and k[1:0] its place inside it (k[0] right, k[1] lower)
=======  ======================================================================

The block's origin in the window is (48 + ox, 32 + oy), with (ox, oy) its offset in the
CTU.

Partitions
~~~~~~~~~~

Every step searches a 16x16 array, so each block has the same 33 partitions, listed in
the interface description in result order. They are built from the sixteen 4x4 sums
(4x4 sum ``(i, j)`` covers array rows 4j to 4j+3 and columns 4i to 4i+3): one 16x16, two
16x8, two 8x16, four AMP shapes of two partitions each (16x4 and 16x12 above and below,
4x16 and 12x16 left and right), four 8x8, and an 8x4 pair and a 4x8 pair in each 8x8.
At 1/4 and 1/16 each partition stands for one four or sixteen times as large.

Step format
-----------

A code word has 46 bits. Fields are given low bit first in the interface description.

==============  ====  =============================================================
field           bits  meaning
==============  ====  =============================================================
rate shift      2     rate term scale (see Cost)
block           4     16x16 block k; for 1/4 the quadrant in bits 3:2; unused at 1/16
subsampling     2     0 none, 1 1/4, 2 1/16; 3 is taken as none
slopes          12    one 3-bit slope per corner: upper left, upper right, lower left,
                      lower right
height          5     half-height H in grid steps
width           6     half-width W in grid steps
start           13    fixed: x (7 bits) and y (6 bits), two's complement; earlier: block
                      number (5 bits) in the low bits, the other eight bits unused
start kind      1     0 fixed vector, 1 best 16x16-partition vector of an earlier block
last            1     last step of the program
==============  ====  =============================================================

The grid step ``g`` is 1, 2 or 4 pixels for none, 1/4 and 1/16. The block that a step
searches is 5 + k at full resolution, 1 + q at 1/4 and 0 at 1/16.

Start vector
~~~~~~~~~~~~

A fixed start is taken as given. An earlier start reads the start table, which holds for
each block the vector and cost of its best 16x16 partition so far (partition 0). An entry
is replaced only when a later step on that block finds a strictly lower cost. All entries
are empty at the start of a CTU, and an empty entry gives (0, 0). The start vector is then
clamped into the window (x to -48..47, y to -32..31).

Shape and walk
~~~~~~~~~~~~~~

Points lie at (sx + g i, sy + g j) around the start (sx, sy), with grid indices ``i`` and
``j``. Row ``j`` of the shape runs from i = -W + cut_l(j) to W - cut_r(j), where the cut
comes from the corner slope on that side and half.

========  ========  ========================================
code      slope     cut at row distance d = abs(j) (j != 0)
========  ========  ========================================
0, 6, 7   infinite  0
1         4         d / 4
2         2         d / 2
3         1         d
4         1/2       2d
5         1/4       4d
========  ========  ========================================

Rows with j < 0 take the upper corners and rows with j > 0 the lower ones. A cut is
limited to W, so each row contains i = 0. The shape is then clipped to the window. Grid
indices outside -48 <= sx + g i <= 47 and -32 <= sy + g j <= 31 are removed, which
leaves rows j0 to j1 and columns i0 to i1 of the bounding box. Because the start is inside
the window, no row is empty.

The array walks the clipped shape row by row from its first point (i0, j0), the top-left
corner of the clipped bounding box. Rows alternate in direction, starting rightwards.
With [a(j), b(j)] the clipped extent of row ``j``:

* a rightward row ends at max(b(j), b(j+1)), a leftward row at min(a(j), a(j+1)), and
  the last row ends at b(j1) or a(j1);
* each row starts where the previous one ended (row j0 starts at i0);
* every position that the array takes is a search point and costs one cycle, the move
  down to the next row included.

A rectangle of 2W+1 by 2H+1 points therefore takes (2W+1)(2H+1) cycles, and points
passed on a sloped edge are searched too. The points of a step are compared in walk order.

Standard program
~~~~~~~~~~~~~~~~

==========  =============  ===================  ==========  =======
steps       subsampling    start                shape       points
==========  =============  ===================  ==========  =======
0           1/16           fixed (0, 0)         W 12, H 8   384
1 to 4      1/4            block 0              W 4, H 4    81 each
5 to 20     none           block 1 + k[3:2]     W 7, H 7    225 each
==========  =============  ===================  ==========  =======

All slopes are infinite. The 1/16 step covers x -48 to +48 and y -32 to +32 in steps of
4, clipped to 24 columns (x -48 to +44) and 16 rows (y -32 to +28), 384 points. The
quadrant and block steps are never clipped when their start lies at least 8 or 7 pixels
inside the window. The program has 4,308 points when no step is clipped.

Cost
~~~~

The cost of a partition at a point is

    cost = (SAD << s) + ((abs(vx) + abs(vy)) << rate shift)

where ``s`` is 0, 2 or 4 for none, 1/4 and 1/16 and (vx, vy) is the point's vector in
pixels. The largest cost is 16 x 256 x 63 + (48 + 32) x 8 = 258,688, so it fits 19 bits
with no saturation, and 0x7FFFF is never a cost. That value marks a block that no step
searched. A compare unit takes the first point of a step, and then a point only when
its cost is strictly lower, so ties keep the earlier point.

Results merge
~~~~~~~~~~~~~

At the end of a step its 33 results are copied into holding registers and merged into
the results half of the CTU. A 21-bit written mask, cleared at the start of each CTU,
tells whether the block has a result yet. The first step on a block writes its nine words
without reading. A later step reads each word and keeps, partition by partition, the
stored result unless the new cost is strictly lower. The merge takes at most 24 cycles.
When a step would end while the previous merge still runs, the sequencer repeats the
step's last point until it sees the merge done, 25 cycles after the previous step's last
point, which cannot change a result because a repeated point never has a lower cost. The
walk runs five cycles ahead of the absolute-difference stage (six at 8 SAD rows), so the
step's last point then reaches that stage 30 cycles (31 at 8 SAD rows, counted between the
last cycles of the two points) after the previous step's last point.

Output
~~~~~~

The 693 results leave in block order (0 to 20), partitions in result order within each
block, two results a beat, the lower-numbered result in res_data[31:0]. The last beat
carries one result and zeros in res_data[63:32]. A block whose mask bit is clear is sent
as cost 0x7FFFF and vector (0, 0). The first beat of each CTU is marked by res_first.

Cycle budget
------------

Step start latency
~~~~~~~~~~~~~~~~~~

The array is filled at a step's first point in eight cycles: one left-half column (from
the vertical store) and two right-half half-rows (from the horizontal store) a cycle. The
two half-rows are eight window rows apart, so their words never share a bank.

===========  ======================================================================
subsampling  right-half row pairs, cycles 0 to 7
===========  ======================================================================
none         (0, 8) (1, 9) (2, 10) (3, 11) (4, 12) (5, 13) (6, 14) (7, 15)
1/4          (0, 4) (1, 5) (2, 6) (3, 7) (8, 12) (9, 13) (10, 14) (11, 15)
1/16         (0, 2) (1, 3) (4, 6) (5, 7) (8, 10) (9, 11) (12, 14) (13, 15)
===========  ======================================================================

For a step whose start is the best vector of the previous step's block, counted from the
cycle in which the previous step's last point is in the absolute-difference stage:

=====  ============================================================================
cycle  work
=====  ============================================================================
0      absolute differences of the last point
1      4x4 sums
2      partition sums with rate term
3      compare, results registered
4      start vector from the table with bypass, clamp, first point
5      store addresses to the macros
6      read data registered beside the macros
7      alignment
8-15   array fill, one column and two half-rows a cycle, written at the end of each
16     first point of the new step in the absolute-difference stage
=====  ============================================================================

The first point thus follows the last point of the previous step by 16 cycles, the limit
that the requirements set. When the start is fixed or comes from a block that an earlier
step searched, the fill starts right after the last point and the step starts 12 cycles
after the previous step's last point. The current block of the next step is loaded into
the shadow array during the previous step (12 cycles) and swapped in with the first point.
At 16 SAD rows, when the first step is a single point, a second step that does not start
from the first step's block starts 13 cycles after it, since the shadow load begins at
that point.

Step-start latency at 8 SAD rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 8 SAD rows each point takes two cycles, rows 0 to 7 and then rows 8 to 15, and the
pipeline is one cycle longer. Counted from the second cycle of the last point, the
dependent start then takes 16 cycles and any other start 12, as at 16 rows.

CTU cycles
~~~~~~~~~~

A CTU is counted from the cycle in which its two first beats are taken (cycle 0) to the
cycle in which its res_first beat is transferred, with both input links at full rate and
the output always ready. The head and the tail are the same at 8 and 16 SAD rows.

The head follows from the window load schedule and the step start. Step 0 waits for the
whole window, because its fill may read any column. The current load (256 beats, one every
fourth cycle) and the shadow load of step 0's block end near cycle 1,040, so they never
set the head.

===========  =================================================================
cycle        work
===========  =================================================================
0            first reference and current beats taken
1-1,296      load ops into the array, one a cycle: 1,280 beats, then 16 drain
             shifts up
1,297-1,298  the last column, pushed out by the last drain shift, written into
             the vertical store two cycles after its op, load done in 1,298
1,299        step 0 starts (cycle 4 of the step start)
1,300-1,310  store addresses, read data, alignment and fill (cycles 5 to 15)
1,311        first point of step 0 in the absolute-difference stage
===========  =================================================================

The head is thus 1,296 + 2 + 12 = 1,310 cycles between the take and the first point.
Each point then takes 16 / SAD_ROWS cycles, a dependent step start adds 15 cycles and
any other step start 11 (12 after a one-point first step at 16 SAD rows, see Step start
latency). A step whose start and points take fewer than 30 cycles (31 at 8 SAD rows)
takes that many, since its last point waits for the previous merge (Results merge). The
tail is counted from the last cycle of the last point in the absolute-difference stage
(cycle 0 below).

=======  ======================================================================
cycle    work
=======  ======================================================================
1        4x4 sums
2        partition sums with rate term
3        compare, results registered
4        results copied into the holding registers
5-24     merge of the last step, nine words read and written (20 cycles)
25       results half handed to the output side, first word read
26       read data into the output queue
27       first beat loaded into the link register
28       res_first beat transferred
=======  ======================================================================

For the standard program with no step clipped:

=========================================  =======  =======
item                                       16 rows  8 rows
=========================================  =======  =======
head, take to the first point              1,310    1,310
points of the standard program             4,308    8,616
step 1 (dependent start, 16 - 1)           15       15
steps 2 to 20 (independent start, 12 - 1)  209      209
tail, last point to res_first              28       28
total                                      5,870    10,178
=========================================  =======  =======

At 16 rows this is 274 cycles (4.5%) inside the 6,144-cycle slot. With 8 SAD rows the
slot doubles to 12,288 cycles, and 10,178 cycles leave 2,110. The testbench measures the
figure (FIGURE ctu_cycles) and checks the exact length from this account, and sign-off
holds ctu_cycles x SAD_ROWS / 16 to 6,144.

The next CTU can be taken 6 cycles after the program's last point, 22 cycles before this
CTU's res_first, so at full rate the standard program takes a CTU every 5,848 cycles at 16
SAD rows and 10,156 at 8.

Results latency
~~~~~~~~~~~~~~~

The results of CTU ``n`` leave during CTU n+1, in 347 beats, so they leave within the
slot after the one in which CTU n's pixels arrived. With the output always ready the 347
beats take 437 cycles, so the last beat leaves 436 cycles after res_first: 6,306 cycles
after the take at 16 SAD rows and 10,614 at 8 for the standard program. When the output
link is stalled long enough that CTU n-1's results still occupy the half that CTU n+1
needs, CTU n+1 does not start (neither link is ready) until that half is sent.

Sizing parameter
----------------

``SAD_ROWS`` (8 or 16) is the number of array rows that the absolute-difference stage
takes in one cycle. It is read back from the capability register. It was set after the
first synthesis to the value that comes nearest 50,000 cells: 87,372 cells at 16 rows and
82,198 at 8, so the engine is built with 8 rows (run record "First synthesis and the
SAD_ROWS choice"). Each point then takes two cycles, and the slot is 12,288 cycles. The
testbench measured 10,178 cycles a CTU for the standard program at 8 rows, which is 5,089
cycles scaled to 16 rows, inside the 6,144-cycle goal.

Planned size
------------

The requirements' 50,000 cells was an estimate made before the design. At 8 SAD rows the
flow's flat synthesis of the frozen RTL gives 77,253 cells with the 23 macros (synthesis of
the first routed flow in the runs table), and the floorplan, power grid and scan chains are
planned on that size.

The breakdown by unit comes from a hierarchical synthesis at 8 SAD rows with the flow's
cell library and mapping, and without the flatten step, run once for this table and not
part of the flow. Units keep their boundaries in that run, so nothing is optimized across them,
and its total of 82,278 cells lies 5,025 cells (6.5%) above the flat figure. A store's
count includes its macros and their BIST collars.

================================  ================  ======  ==========  =====
unit                              module            cells   flip-flops  share
================================  ================  ======  ==========  =====
PE array and SAD tree             ime_pe_array      27,917  5,300       33.9%
horizontal store, 8 macros        ime_hstore        11,521  1,123       14.0%
vertical store, 8 macros          ime_vstore        10,965  1,342       13.3%
compare units and start table     ime_compare       8,408   1,758       10.2%
results store and link, 2 macros  ime_result_store  6,797   1,767       8.3%
partition sums                    ime_part_sum      6,566   1,007       8.0%
current store, 4 macros           ime_cur_store     4,123   784         5.0%
sequencer, code store macro       ime_seq           3,354   582         4.1%
reference input                   ime_ref_in        1,286   233         1.6%
ring segment                      ime_ring          519     120         0.6%
configuration registers           ime_cfg           499     111         0.6%
MBIST controller                  ime_mbist         294     55          0.4%
top level, reset synchronizers    kodiak_ime        29      4           0.0%
total                                               82,278  14,186      100%
================================  ================  ======  ==========  =====

A third of the cells lie in the PE array, whose three 1,536-bit arrays (reference,
current and shadow) hold most of its flip-flops. The two window stores follow, with their
write staging, read aligners and collars.

RTL freeze
----------

The RTL is frozen at commit a61c5bc, the last change to rtl/, and the first routed flow was
made from it. Later changes to the RTL go through an ECO, with a patch
in eco/ and its own sign-off configuration. The outline that the floorplan derives from this
netlist (see Floorplan) is 297.65 x 186.84 um. Coverage stays in CI.

Clocks, resets and modes
------------------------

=========  =========  ==============================================  ====================
clock      port       period                                          use
=========  =========  ==============================================  ====================
clk        clk        1.0 ns in func and mbist, 10 ns in shift        core logic, macros
ring_clk   ring_clk   10 ns, asynchronous to clk                      ring segment
=========  =========  ==============================================  ====================

In scan mode (scan_mode high) the ring segment takes clk through ``ime_clock_mux``, so all
chains shift on one clock. All flip-flops reset synchronously, because ASAP7's scan
flip-flops have no asynchronous reset. ``rst_n`` and ``ring_rst_n`` each pass a two-flop
synchronizer of their own domain, so a reset is applied two to three clock edges after
the pin falls and released two to three edges after it rises.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset abandons the CTU in progress, any results not yet sent and any MBIST
run, clears the written masks and the start table, and sets the hold bit. The code store
keeps its content. While the core is in reset, ref_ready, cur_ready and res_valid are low
and no ring request is performed. Note that the reset also sets code_loaded, so after a
reset that abandoned an MBIST run software must reload the program before it clears hold.

The core side of the ring handshake (the request synchronizer and the acknowledge) is
kept out of the core reset, and the reset blocks only the perform, so a ring request is
performed exactly once across a core reset. A request that the core performed before the
reset is not performed again, and the reset then acts on its effect like on any other
state. A request not yet performed is performed in the first cycle after the reset ends.
The interface description lists the cases (Kodiak-IME interface, Register ring).

After the reset the engine stays held until software clears hold, having loaded or
confirmed the program. It then drops reference and current beats until a first beat is
waiting on each link, and takes both first beats in one cycle. Because the two first
beats of a CTU are always taken together, a reset finds either both taken or neither,
and both links restart on the same CTU. The next res_first realigns the consumer of the
results link.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring segment's shift register, its request, its pending bit and
its overrun flag. A request that the core has already performed stays performed, and one
that the core has not performed by the time the request falls is lost. The acknowledge
has no reset of its own. It falls when the core side sees the request fall, which a ring
reset guarantees, within four clk cycles of the request. A ring reset never disturbs a
CTU in progress.

Modes
~~~~~

=======  ==========================  ======================================================
mode     clock periods               case analysis
=======  ==========================  ======================================================
func     clk 1 ns, ring_clk 10 ns    scan_mode 0, scan_en 0, BIST select 0
shift    clk 10 ns                   scan_mode 1, scan_en free
mbist    clk 1 ns, ring_clk 10 ns    scan_mode 0, scan_en 0, BIST select 1
=======  ==========================  ======================================================

Control
-------

Software changes the program and the registers only while the engine is held. Setting
hold makes the engine finish its current CTU and its results burst, then keep ref_ready
and cur_ready low. The idle status bit is set once the engine is held, no CTU runs, no
merge runs, no results wait to be sent and no MBIST runs. Code writes and MBIST starts that arrive
while the engine is not idle are refused and flagged in sticky error bits. The hold bit
itself can always be set. Clearing hold resumes with the next CTU whose two first beats
are waiting.

After MBIST the code store holds March data. A write that clears hold is refused and
flagged until a code word has been written since the last MBIST, so the engine stays
held until the program is loaded again.

Each ring request has a pending bit in the ring segment. An update that arrives while a
request is pending is ignored and sets the overrun flag.

MBIST
~~~~~

One controller on clk runs March C- with two data backgrounds (solid and checkerboard) on
all 23 macros in parallel. March C- has ten operations per address, so one background on
256 addresses takes 2,560 cycles and both take 5,120, plus a few cycles to start and
finish, against the 20,000-cycle power-on budget. The code store runs the same sequence
on its 32 addresses and ends early. Each collar compares its own read data with the
expected word and sets its fail bit, and the controller collects the 23 bits in the
MBIST result register. MBIST starts only while the engine is held and idle, and the
links take no beats while it runs.

Test
----

* Full scan in at most 16 chains of scan flip-flops, balanced within 5%, stitched in
  placement order after global placement. ASAP7's scan flip-flop has only an inverted
  output, so each stage inverts and the chains invert data in transit.
* Clock gates are ICG cells behind ``ime_clock_gate``, with the test enable tied to
  scan_en.
* scan_out is gated by scan_mode, so it is low outside scan mode.

Floorplan
---------

The core is sized from 52% starting utilization, counted as cell and macro area over
core area, at 1.6:1 with the long side east-west. The 23 macros take 16,922 um2
(20 x 16.72 x 42 + 2 x 16.72 x 84 + the code store's 6.08 x 11.2).

The outline is derived from the frozen RTL (see RTL freeze). Its netlist has 77,253 cells,
which take 11,366 um2 once the flip-flops are swapped for scan flip-flops. The core is
then (11,366 + 16,922) / 0.52 = 54,400 um2. At 1.6:1 its height is
sqrt(54,400 / 1.6) = 184.4 um, rounded up to a whole pair of rows (0.54 um) to 184.68 um,
and its width is 1.6 x 184.68 um, rounded up to the site (0.054 um), 295.49 um. With
1.08 um of margin on every side the die is 297.65 x 186.84 um, 55,613 um2.

The floorplan script keeps this outline rather than sizing the core from each synthesis.
Synthesis now names each flip-flop for the register bit that it holds (splitnets and
rename -wire ahead of the flop map, so that sign-off's comparison with the RTL pairs the
registers by name). Its netlist of the same RTL gives 11,457 um2 of cells after the scan
swap, 52.0% of this core, and sizing from it would have rounded up to another
pair of rows and a die of 55,946 um2, over the locked area.

* North edge: a row of ten 256x64 macros (the horizontal store and current half 0),
  flush with the core edge, in five facing pairs (MY and R0) around channels of about
  7 um that hold the collars and the address and data registers.
* South edge: the same for the vertical store and current half 1.
* Middle band, west to east: the link input registers and store writers under the west
  pins, the PE array, then the partition sums and compare units. The sequencer and code
  store sit beside the array.
* East end: the two results macros side by side around one channel, pins facing it, with
  the output registers beside the east pins.
* Pins: reference and current links on the west edge, results on the east edge, ring,
  test, clock and resets on the north edge. The clock pin sits over the north row's channel
  nearest the core's centre (x = 142.6 um), the others east of the north row.
* Signals on M1 to M7, power grid on M8 (horizontal) and M9 (vertical) with via stacks
  into the macros' M4 stripes.

Clock tree
----------

The tree carries clk from the north pin to 13,959 flip-flops, 23 macros and the ring
segment's clock mux. Synthesis gives one ICG to each enable, 129 gates, and 4,055 registers
have no gate. The targets are at most 400 ps of insertion at SS at every register on a
port path, those registers within 50 ps of their mean (sign-off's bar for ASAP7), and at
most 60 ps of clock slew at TT.

The tree builder alone gave 580 to 642 ps at the port registers (run record "Clock
insertion at the tree stage"). Its root tree reached the gates' clock pins through 10 to
14 buffers, six of them on the wire from a pin east of the north row, and it padded every
branch with delay buffers up to the slowest gated branch, whose 512 registers spread over
185 um of the south row. The tree is therefore built in four parts by the clock tree
script:

* Pin chain. A BUFx24 at the pin and a repeater every 100 um bring clk down the channel to
  the centre of the registers. Over the channel the pin is at most 340 um of wire from any
  corner of the core, against about 400 um east of the north row.
* Trunk. The registers are halved by count along the longer side of their extent, four
  times, with a BUFx16f at the centre of each half. This gives 16 taps, each over about 870
  registers in a region of about 74 x 46 um.
* Gate copies. A gate whose registers reach further than 64 um, or number more than 256, is
  split into as many groups as its register count over 96 or its extent in 64 um squares
  asks, whichever is more, and a copy of the gate is placed at each group's centre. The copies share the gate's enable and test enable, so the function is the same.
  14 gates gave 56 copies, 185 gates in all; vstore.read_gate became 6 and the PE array's
  active and shadow gates 16 each.
* Taps and leaves. Ungated registers join the nearest tap, at most 128 to a leaf, so a tap
  with more gets sibling leaves (40 leaves in all). Gates hang at most six to a gate tap, fed from the net above their region's
  tap, since a gate and the tree below it take about one buffer level more than an
  ungated leaf. The tree builder then builds each leaf's tree below its tap and each gate's
  tree below its output.

The trunk, pin chain and leaf trees use SLVT buffers (about 2,400 cells, 2.7% of the
block's cells against the 35% SLVT limit), since the RVT tree lost 73 ps at SS in the
probes. Clock wires longer than 40 um below the taps are buffered again for slew. Each
branch that arrives early against the mean that covers 90% of the registers gets delay
buffers (BUFx4 SLVT, about 30 ps each) ahead of it, in two passes. Macros and the ring
segment's mux join the nearest tap or leaf net as before, each macro behind a buffer of its
own.

At the clock tree stage (SS, placement estimate) the parts cost this much on the way to a
port register:

=================================  ==========
part                               delay, ps
=================================  ==========
clock pin (input transition)       22 to 26
pin buffer and chain repeater      59 to 66
trunk, root and four levels        105 to 165
gate tap, delay buffer and ICG     about 90
leaf tree, two or three levels     55 to 75
=================================  ==========

The port registers read 338.5 to 368.0 ps, 32 to 62 ps under the target (run record
"Single ECO round, clock trunk and stack rows"). On the final database of the first whole
run of this tree, on extracted wires, they read 320.8 to 357.7 ps at SS, sign-off's skew
over the 392 clk port registers was 21.4 ps at SS and the clock slew 30.1 ps at TT (run
record "Release 1.1 from one clean-checkout run").

Power grid
----------

Power
~~~~~

With the macro estimates (3 mW for a 256x64, 5 mW for a 256x128 and 1 mW for the code
store, 71 mW for all 23) and about 40 mW of logic, the block draws about 111 mW, or
176 mA at 0.63 V. Over the 297.6 x 186.8 um die (0.0556 mm2) that is 2.0 W/mm2 and
3.2 uA/um2 on average. A 256x64 macro draws 4.8 mA over 16.7 x 42 um, about twice the
average density.

Layers and straps
~~~~~~~~~~~~~~~~~

The requirements give signals M1 to M7 and power M8 and M9. The cells' rails run east-west
on M1 and M2, alternating VDD and VSS every 0.27 um. M8 also runs east-west, so an M8 strap
over the rows would lie over rails of both nets, and every stack from a rail of the other
net up to M9 would pass through it. The grid is therefore built as follows:

* M9 straps run north-south in VDD and VSS pairs, 1.8 um wide and 1.0 um apart, one pair
  every 10.1 um, four pairs to a macro pair and its channel. One pair runs down the middle
  of every macro channel. The deck allows M9 up to 2.0 um wide (M9.W.5); the straps were
  1.2 um wide until sign-off's drop check on the routed layout read 3.61% (VDD) and
  4.94% (VSS), see Supply feed points.
* The rails reach M9 by stacks two cuts wide at 114 nm cut pitch where an M9 strap of their
  net crosses them, every 10.1 um along each rail.
* Over the macro rows and the results macros, where there are no rails, M8 straps run
  east-west in VDD and VSS pairs, 1.6 um wide and 1.0 um apart at 5.2 um pitch, centred on
  the macro's height and at least 0.7 um inside its edge, so that the outer straps keep
  1 um from the stacks on the first rail beyond the 1 um halo. Each strap covers two M4
  stripes of its own net and joins them by stacks four cuts wide, and joins every M9 strap
  of its net that crosses it.
* Over the logic, M8 straps 0.144 um wide lie on every second rail of their own net, so
  each net has one every 1.08 um. A stack from a rail of the other net passes 0.126 um from
  the strap edge, which meets the deck's spacing for a strap of this width (M8.S.6). The
  deck's M8.S.8 marks any shape within 1 um of a long M8 edge, which every strap has, and
  sign-off counts it among the rules that stock blocks break. The rails' stacks to M9 pass
  through the strap of their net and join it,
  so it needs no vias of its own. The straps end 1.5 um short of every macro. pdngen cannot
  keep a grid's straps off the macros, so the floorplan script draws them.
* The code store is too small for the M8 stacks (pdngen places none, PDN-0110), so its M4
  stripes reach the M9 straps that cross it by stacks three cuts wide, as the rails do.
  Each of these stacks has two more beside it, 0.55 um to either side, that rise from the
  stripe to M8, where a bar 0.2 um tall joins all three to the middle stack. The middle
  stack reaches the strap through a row of seven V8 cuts. The stacks now close about 42 of
  the 126 M5 tracks and about 35 of the 95 M7 tracks over the code store, against 14 and 12
  before, and nothing outside it.
* The kit's via rule for V5 (M6_M5) makes one cut whatever the pads, so pdngen's macro
  stacks had four cuts on every layer except V5. Over the macros the flow replaces each such
  V5 by a row of cuts under the V4 cuts of its stack. Its M5 and M6 pads reach 11 nm past
  the cuts and cover the V4 and V6 pads of the stack, so each pad stays one rectangle, as
  tall as the single via's pad was. The rails' stacks keep their single V5 cut.

We tried two other ways of using M8 and dropped both (run record "Power grid with M8
straps"). With the narrow straps in a pdngen grid of their own, their via arrays to M9
stood on top of the rails' own stacks at each crossing, 23,692 V8 spacing markers that
sign-off does not allow. Wide M8 straps in the rails' grid covered the other net's stacks
and made pdngen's channel repair fail (PDN-0179).

Resistance and drop
~~~~~~~~~~~~~~~~~~~

We take the kit's extraction figures: about 0.35 ohm per square on M8 and M9 (the flow
gives them 8.4 and 8.9 ohm/um at the 40 nm minimum width, since the platform leaves them
out), 28 ohm/um for a rail of M1 and M2 in parallel, and 17 ohm (V1 to V3), 12 ohm (V4,
V5), 8 ohm (V6, V7) and 6 ohm (V8) per cut. The drop from a bump to the farthest cell is
the sum of three parts:

* Spread from the bump. Each net has a bump every 40 um in both directions, so a bump feeds
  1,600 um2, 5.1 mA at the average density. Per net, M9 gives 0.35 x 10.1 / 1.8 = 2.0 ohm
  per square north-south, and M8 over the logic 0.35 x 1.08 / 0.144 = 2.6 ohm per square
  east-west (1.1 over the macros), so we take one sheet of about 2.3 ohm per square. A
  point feed of radius r0 on a sheet of R ohm per square, with feeds at pitch a, drops
  about I R / (2 pi) ln(a / r0). With r0 = 4 um (the straps under a 16 um pad) that is
  5.1 mA x 2.3 / 6.3 x 2.3 = 4.3 mV.
* The stack from M9 to a rail: seven cut layers of two cuts each but a single V5 cut, about
  46 ohm, carrying the current of 10.1 um of one rail (0.54 um of height), 17 uA, so 0.8 mV.
* The rail between two stacks: 1.7 uA/um over 10.1 um, fed at both ends, drops
  1.7 uA x 10.1^2 / 8 x 28 ohm/um = 0.6 mV.

Over the logic the sum is about 6 mV, or 0.9% of 0.63 V. The macros draw more current
through fewer vias. At sign-off's power a store macro draws its 3 mW estimate and the
2.8 mW of its view, 8.3 mA at 0.7 V, into 16 stacks per net. A stack from M4 to M8 with a
single V5 cut is 3.0 + 11.8 + 2.1 + 2.1 = 19 ohm, so the 16 stacks drop 9.8 mV. With four
V5 cuts a stack is 10 ohm and the stacks drop 5.2 mV. The code store draws 5.5 mA into one
stack for each of its M4 stripes, 15 for VDD and 16 for VSS. Its stacks, three cuts wide to
M9, were 23 ohm each (about 8.5 mV in all) and are now three stacks in parallel at every
stripe. Its current then runs along the one strap of
each net that crosses it, about 4 mV to the straps that the bumps feed.

The block and the chip's grid share the 3% per rail, because their drops add. The block
takes 2.0% of the typical corner's 0.7 V (14.0 mV), the figure at which sign-off judges the
drop, and the chip's grid gets the other 1.0% (7.0 mV) from its bumps down (design review
DR-20). The figure that counts is sign-off's drop check on the routed layout, fed at the
M9 pins under the bumps. The flow's analysis at placement warns above the block's 2.0%.

Sign-off's ir check on the routed database of the committed flow (detailed route before
the ECO rounds) gave the first column below. For the other columns the grid was rebuilt
by the flow's script on the placed database of the same flow and analysed with
analyze_power_grid as sign-off runs it: the pins under the bumps as sources, 10 ohm/um
on M8 and M9, and instance powers that follow sign-off's totals (macros 136.0 mW, clock
network 5.0 mW over the clocked cells, the rest of the logic by cell area, 157.6 mW in
all). On the grid of the committed flow that analysis came within 0.1 mV of sign-off's
figure, and with sign-off's own instance powers on its routed database within 0.05 mV.

=========================================  ==============  ==============  ==================
grid                                       VDD             VSS             worst nodes
=========================================  ==============  ==============  ==================
committed flow, sign-off on routed layout  19.5 mV, 2.78%  14.7 mV, 2.10%  code store, vstore
                                                                           bank 0
committed flow, placed database            19.4 mV, 2.78%  14.6 mV, 2.09%  the same
V5 rows over the macros                    16.3 mV, 2.33%  10.8 mV, 1.54%  code store on both
as above, code store stacks in threes      12.1 mV, 1.73%  10.0 mV, 1.42%  code store, vstore
                                                                           bank 0
same grid, sign-off on the routed layout   12.2 mV, 1.74%  10.0 mV, 1.43%  the same
same grid, new clock tree, sign-off        12.2 mV, 1.75%  14.4 mV, 2.05%  code store, clock
on its first whole run                                                     buffer by the east
                                                                           edge
=========================================  ==============  ==============  ==================

The fifth row is sign-off's ir check on the routed database of the committed flow with the
grid rebuilt by the new script in place of the old one. Its signal wires were routed
around the old grid, so that database serves the drop check only, and the routed figures
of this grid come from its first whole run. The next macros after the worst read 9.9 mV
(VDD, hstore bank 5 and cur_store bank 1) and 9.7 mV (VSS, vstore banks 2 and 4). The last
row is that run (run record "Release 1.1 from one clean-checkout run"): on VSS the worst
node moved to a large SLVT buffer of the trunk's east taps, 11.9 um inside the east edge,
where the nearest fed VSS strap lies 25.9 um from the edge, and the clock network draws
11.3 mW there against 5.0 mW in release 1.0. That is 0.05% over the block's 2.0% share.

Supply feed points
~~~~~~~~~~~~~~~~~~

The SoC grid lands on the block's M9 straps at its bumps, 16 um pads on a square grid of
40 um per net, the VSS grid offset from the VDD grid by 20 um both ways. Each strap of a net
that lies wholly under a pad of that net is a pin of the net, and the drop analyses feed
the grid at these pins alone. The pattern is centred on the die north-south. East-west the
floorplan script shifts it in 0.1 um steps to where the cells nearest the west and east die
edges are fed from nearest: for each net and each of the two edges it takes the distance
from the edge to the nearest strap under a pad of the net, and keeps the shift whose
largest distance of the four is least (then the second largest, and so on). Among shifts
equal in these distances it takes the one where the net with fewer pins has the most, since
a pad covers two straps of its net only near the middle of a pair's pitch and the strap
pitch (10.1 um) does not divide the bump pitch, then the one nearest the centre. The
integration notes give the pattern that the floorplan run found.

The pattern was 50 um per net with the first VDD bump at (12.5, 12.5) um until sign-off's
drop check on the routed layout read 3.61% on VDD at the code store and 4.94% on VSS at
hstore bank 0, 49 um north of the last VSS bump row. The same analysis on that layout, with
sign-off's instance powers and the pins and straps changed in the database, read 3.32% and
3.13% with 2.0 um straps and the 50 um pattern centred, and 2.06% and 2.92% with 1.8 um
straps and this 40 um pattern, the code store then worst on VSS. Sign-off on the routed
layout of this pattern (run record "ECO route sessions and further func rounds") read
2.05% on VDD and 3.19% on VSS, the VSS worst now at vstore bank 0 on the west edge, 27 um
west of the westmost VSS column, whose nearest fed strap lay 39.2 um from the edge. The
shift was then chosen by pin count alone (first VDD bump at (16.524, 3.420) um). The
40 um pitch and the 20 um offset between the nets leave at most seven or eight columns per
net across the 297.65 um die, so a column of each net close to both edges cannot be had on
this pattern; the shift by edge distance brings the farthest fed strap from an edge down
from 39.2 um (VSS, west) to 25.9 um (VSS, east), with the west VSS strap at 19.0 um.

With the stack rows this pattern stays. A shift that put a VDD bump over the code store's
strap (first VDD bump at 27.5 um) read 12.8 mV on VDD in the placed-database analysis,
but it left the code store's VSS strap unfed (18.7 mV) and moved the west VSS feed to the
strap 8 um from the edge, with none between it and the strap at 48.4 um.

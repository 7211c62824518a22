Closure run: register names, supply feed points, scan hold and clock wires
============================================================================

The ECO run (run record "ECO for port buffers, slew and setup margin") left four items
open: the rtl check, the static drop, setup by 1.5 ps and clock slew. Two of them, the
register names and the grid, change synthesis and the floorplan, so this run is a whole
run from synthesis, on the flow files of commit 8c47388 and, from the ECO stage on, of
the commit that the results name. It was started with an empty database folder for every
stage after synthesis.

Causes and fixes
----------------

* rtl. Yosys's autoname named each flip-flop after a net that the flop map then left
  behind, so 9,043 RTL registers had no partner in the netlist. Synthesis now runs
  splitnets and ``rename -wire`` on the flip-flops ahead of the flop map, as sign-off's
  notes advise, and each flip-flop carries the register bit that it holds with its cell
  type as a suffix (``pe_array.row_second[6]$_DFF_P_``). The crossing entries, the
  synchronizer-stage pattern of scan stitching, the chain check's pattern and the query
  for the BIST select register follow the new names. The first floorplan stopped on that
  query (``expected one BIST select register, found 0``).
* Outline. The new netlist has 11,457 um2 of cells after the scan swap against the frozen
  netlist's 11,366, and sizing the core from it rounded up to another pair of rows, a die
  of 298.57 x 187.38 um (55,946 um2) against the locked 55,613. The floorplan now keeps
  the frozen outline (core 295.488 x 184.68 um), which this netlist fills to 52.0%.
* Drop. Sign-off's analysis feeds each net at the pins under its bumps. At 50 um per net
  from (12.5, 12.5) um the last VSS bump row lay 49 um south of the die's north edge,
  where the worst VSS node was (hstore bank 0, 4.94%), and 1.2 um M9 straps carried each
  bump's current north-south. We repeated sign-off's analysis on the ECO run's database
  with its instance powers, changing only the straps and pins in the database:

  ==========================================  ===========  ===========
  grid                                        VDD          VSS
  ==========================================  ===========  ===========
  as routed (1.2 um, 50 um from 12.5 um)      3.61%        4.94%
  1.2 um, 50 um pattern centred               3.62%        3.65%
  2.0 um, 50 um pattern centred               3.32%        3.13%
  2.0 um, 40 um pattern centred               2.69%        3.01%
  1.8 um, 40 um pattern as now placed         2.06%        2.92%
  ==========================================  ===========  ===========

  The M9 straps are now 1.8 um wide (the deck allows 2.0), and the bumps lie at 40 um per
  net, centred north-south and shifted east-west to where the net with fewer pins has the
  most (65 pins each; first VDD bump at (16.524, 3.420) um). In the same analysis M5
  straps tying the code store's M4 stripes over its stacks changed nothing, so the code
  store's drop is not in its stacks.
* Scan hold. In the ECO run the func session began at -66.9 ps, on a path that an HB4 of
  the shift session (110 ps at SS) led: pe_array.pair's QN feeds both func's logic and the
  next scan data pin, and the shift session's hold repair sees shift's 10 ns setup only.
  The test-mode sessions (hold_mode.tcl and the ECO's shift and mbist sessions) now give
  each scan data pin that misses hold a delay cell on a branch of its own
  (flow/scan_hold.tcl) before repair_timing takes the rest.
* Clock slew. The leaf that missed the slew limit had its buffer 40 um from two sinks, and
  enlarging it in the ECO made the routed leaf longer. The tree stage now buffers every
  clock wire over 40 um (it was 60), and the ECO no longer resizes a leaf.
* ECO router recovery. The ECO's first detailed route stopped with ``[ERROR DRT-1231] Pin
  result_store.gen_hold\[12\].result_q\[14\]$_DFF_P_/SI does not have access point``, and
  the recovery, which removes that net's wires and routes again, could not find the pin:
  dbBlock findITerm misses names with escaped brackets. It now finds the instance first.

Clock insertion delay
---------------------

The 584 to 599 ps of insertion at the port registers of the ECO run were read, not changed, in
this run. On the clock tree stage's database (slow corner, wires estimated from
placement, func mode) the clock path to hs_wr_data[0], a ref_* port register, is:

==============================================  ========  ==========
part                                             delay     arrival
==============================================  ========  ==========
clk port                                        30.6 ps   30.6 ps
four long-wire buffers on the root net          102.7 ps  133.3 ps
four delay buffers of the tree builder          142.8 ps  276.1 ps
register tree root (two BUFx12)                 72.6 ps   348.7 ps
four tree levels, two long-wire buffers         225.0 ps  573.7 ps
leaf BUFx8 and wire to the pin                  58.8 ps   632.5 ps
==============================================  ========  ==========

* The register tree itself, from its root buffers to the pins, takes 356 ps, against
  about 300 ps that the sign-off command's notes on closing give for a block of this size
  and kit.
* The delay buffers balance the ungated register tree against the gated branches: the
  tree stage's skew report has the clock gate hstore.read_gate clocked at 347 ps, and the
  registers behind the gates arrive as late as 673 ps. They go only if the gated
  branches get shorter.
* The long-wire buffers on the root net carry the clock from its pin, which the pin
  constraints put on the north edge east of the north store row (x from 205 um), to the
  tree's root near the middle of the core. A clock pin over the north store row, nearer
  the middle, would shorten that wire; it changes the pin placement and is not done.
* The 40 um limit on unbuffered clock wires (see Causes and fixes) added one root buffer
  and the buffers inside the tree, 114 buffers in 55 nets at the tree stage.

Flow results
------------

Stage times on this machine (4 threads, detailed routing and the ECO router on 12):

================  =========  =====================================================================
stage             time       result
================  =========  =====================================================================
synthesis         282 s      78,244 cells, 27,012 um2; 13,959 flip-flops, each named for its
                             register bit
floorplan         102 s      core 295.49 x 184.68 um, 52.0%; 65 VDD and 65 VSS pins, first VDD
                             bump at (16.524, 3.420) um
global placement  358 s      scan chains 16 of 872 to 873 (floorplan check)
placement         250 s      setup +1.1 ps, hold +32.9 ps; the flow's drop analysis 4.92% VDD and
                             5.62% VSS at pe_array.active_gate, whose clock net draws through it
clock tree        838 s      setup -11.3 ps (TNS -343 ps), hold -17.6 ps; 114 buffers in 55
                             clock nets for the 40 um wire limit
shift hold        75 s       42 delay cells at scan data pins, 42 hold buffers by repair_timing
mbist hold        78 s       no scan data pin missing, 9 hold buffers
global route      708 s      overflow 0, setup -8.7 ps (TNS -86 ps), hold +5.0 ps
detailed route    3,839 s    26,191 / 3,762 / 2,325 / 64 / 17 ... 1 / 0 markers in 14
                             iterations (the last marker, M6 spacing at the code store's VSS
                             stack, took ten more), pin access 3 min 41 s, peak 37.9 GB,
                             794,521 um, 1,012,855 vias, 0 antenna violations
ECO, shift        168 s      57 delay cells at scan data pins, 192 hold buffers (210 endpoints)
ECO, mbist        241 s      1 delay cell at a scan data pin, 2 hold buffers
================  =========  =====================================================================

Against the routed run, global route came out at -8.7 ps and TNS -86 ps where it had read
-14.3 ps and -560 ps, and the shift session's repairs no longer put delay on func's paths
at the scan data pins. The func ECO session still began at -73.4 ps in its own view (517
endpoints, best_result[125]), and repaired setup to +5.4 ps with 5 ps of margin (72 cells
resized, 53 of them to a faster flavour, 27 buffers).

Status
------

The func ECO session's detailed route stopped with DRT-1231 on the SI pin of
result_store.gen_hold[12].result_q[14] after two iterations (2,286 and 341 markers). The
recovery removed that net's wires and routed again in the same session, and the route then
went 2,596 / 648 / 595 / 315 and stayed at 307 markers to its 64th iteration (31 min 28 s,
peak 41.3 GB), so the stage stopped with ``307 routing violations remain``
(build/kodiak_ime/eco.drc):

======================  =====
marker                  count
======================  =====
Metal Spacing           242
Short                   31
Lef58EolKeepOut         28
Lef58SpacingEndOfLine   4
Lef58CutSpacingTable    2
======================  =====

They lie on M2 (194) and M1 (78) with a few above, and 222 of them pair a signal net with
VDD or VSS: repair buffers' nets (187 net names), the tree builder's delay and clock nets
(56 delaynet, 74 clknet) and logic nets. In the first attempt, before the stop, the same
session had reached 341 markers. The cause is not found: the retry in the session that the
router had stopped in is the first suspect, since the route stage and every earlier ECO
route of this block ended at 0. No GDS, views or sign-off were made from this database, so
the sign-off figures of record stay those of the ECO run (runs/signoff.csv), and the
pending rows carry both runs' figures.

The ECO stage was then repeated on this run's routed database with the route in sessions of
its own, and routed clean (run record "ECO route sessions and further func rounds").

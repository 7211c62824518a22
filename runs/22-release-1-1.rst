Release 1.1 from one clean-checkout run
=======================================

We ran ``make signoff SIGNOFF_ARGS=--record`` once, uninterrupted, on a fresh clone of
commit 272c8b2 with an empty build folder, from 03:29 UTC on 2026-12-24, on this machine
(15 cores, 48 GB of memory and a 32 GB swap file) with nothing else beside it but a CI
rehearsal at low priority during synthesis and placement. Thread counts are the
Makefile's: 4 for each stage, 12 for the detailed router and the ECO router, -j 8 for the
sign-off command.

Two previews before it
----------------------

The development run of the record "Single ECO round, clock trunk and stack rows" had
stopped at the detailed route. Before starting the release run we took its routed
database through the steps that no run had made with the new flow, in build folders of
their own:

* The ECO round's func session stopped on RSZ-3006: repair_design, with scan_mode's case
  lifted so that it sees scan_mode's net (730 ps of slew at the scan outputs' gates), tried
  to put a buffer ahead of the output driver of scan_out[5], which the placement stage keeps
  out of repair. The drivers are now freed for repair_design alone (a buffer ahead of a
  driver leaves the port net as the views describe it). The session then inserted 10
  buffers in 4 nets, swapped 4 cells' threshold voltage and closed func setup from -7.8 to
  +5.1 ps on the extracted wires, with 15 nets to route again. Lifting scan_mode's case at
  placement instead, so that the tree is built there, left four tied registers reported as
  unconstrained endpoints and stopped the placement stage; it was not kept.
* The finish stage, the views and the own checks on that routed database (taken as the ECO
  stage's result): every check passed but chains. Chain 15 jumped 218.3 um, over the check's
  half core width (147.7 um), from hstore.whole_data_reg[15] in the west to the reset
  synchronizers by their pins in the north-east. The serpentine turned at every 10 um band,
  and the bands under the north store row hold only the channels' flops. Each band's
  direction is now chosen for the least wire between bands in total (dynamic programming
  over the two ways of each band), and a chain no longer ends on a second synchronizer stage
  next to the first. On a global placement of the development run the longest hop fell to
  94.7 um (chain 15) and the scan wire to 2.9% of a random order's.
* The preview's ECO route stopped once on DRT-1231 after 5 minutes. Its second session was
  killed for memory beside the sign-off command that the second item's make had started
  (its Yosys at 10 to 12 GB), when the 48 GB and 31.9 GB of the swap were in use. The first
  route session took about 34 GB on 8 threads, so an ECO route, like the detailed route,
  needs the machine to itself.

Flow
----

Each stage's time and result, from the run's make output and the stages' figures files
(func mode at SS on the flow's parasitics: placement estimates, the global router's
estimate, then extracted wires from the ECO stage on):

=====================  ========  =============================================================
stage                  time      result
=====================  ========  =============================================================
synthesis              216 s     78,221 cells
floorplan              94 s      clk at x = 143.4 um on the north edge
global placement       308 s     16 chains of 872 to 873 flip-flops
placement              209 s     305 port buffers, 85 of them output drivers; setup -2.8 ps
                                 (TNS -4.8), hold +58.7 ps, 29,410.3 um2; the flow's drop
                                 1.62% VDD, 1.34% VSS
clock tree             338 s     56 gate copies, 16 taps, 40 ungated leaves, 39 gate taps,
                                 266 delay buffers in two passes, 849 hold buffers; setup
                                 -1.0 ps (TNS -2.4), hold +5.0 ps
shift, mbist hold      144 s     hold +5.0 ps in each
global route           530 s     overflow 0; setup -5.1 ps (TNS -37.6), hold +2.3 ps
detailed route         2,653 s   0 markers, 0 antenna violations (25,858, 3,607, 2,471, 75,
                                 16, 7 and 0 violations by iteration); the router's peak
                                 38,041 MB on 12 threads
ECO, shift and mbist   320 s     with their extractions: shift hold -1.7 to +5.0 ps (3 delay
                                 cells at scan data pins, 188 nets), mbist 6 nets
ECO, func              186 s     with its extraction: setup -1.5 to +5.2 ps, hold +0.2 to
                                 +5.0 ps; 18 buffers in 10 nets for slew, 16 threshold-voltage
                                 swaps, 1 hold buffer; 31 nets
ECO route              4,439 s   271 nets, 0 markers, 0 antenna violations; three sessions,
                                 the first two stopped on DRT-1231 in their third iteration
                                 (the SE pins of two flip-flops and the SI pin of a third);
                                 the router's peak 39,853 MB on 12 threads
finish, three modes    271 s     on extracted wires: setup +2.3 ps and hold +3.9 ps in func
                                 and mbist, hold +3.9 ps in shift; 30,210.9 um2
=====================  ========  =============================================================

The flow took 9,644 s (2 hours 41 minutes) from synthesis to the finish stage's modes.
The ECO route was the longest stage: each session routes the whole die again (1,373 to
1,427 violations in its first iteration), and each stop on DRT-1231 cost about 20 minutes.

Sign-off
--------

After the views (293 s), every own check passed (544 s together):

* views_readback: 12 views read back; the SDC read back gives the flow's +2.3 ps setup and
  +3.9 ps hold; the slow model's setup at the outputs within 0.3 ps of flat timing (worst
  cur_ready, -121.5 against -121.8 ps, timed from the clock port)
* scan_shift (16 chains, the first bit out after 872 or 873 edges), xcheck (no unknown
  control output over 5,016 core cycles), chains (16 of 872 to 873 flip-flops, spread
  0.11%, longest hop 94.6 um, scan wire 2.9% of a random order, none ending on a
  synchronizer's first stage), slvt_share (10,252 of 90,002 standard cells, 11.4%),
  outline (core 1.600:1, 52.0% at the floorplan), test_figures
* port_skew, late arrival at SS on extracted wires:

  =====  =========  ======  ======  ======  =====
  link   registers  min ps  max ps  mean    skew
  =====  =========  ======  ======  ======  =====
  ref    147        322.2   357.7   343.9   35.6
  cur    144        327.2   353.7   335.6   26.5
  res    110        320.8   340.2   332.0   19.4
  ring   119        212.4   287.2   216.8   74.8
  =====  =========  ======  ======  ======  =====

The sign-off command then ran at -j 8 from 06:23 to 06:57 UTC (2,012 s) and gave::

    SIGNOFF FAIL kodiak_ime (not signed off): 26 passed; failed: electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

* electrical: two pins over the 320 ps slew limit at SS in every mode,
  vstore.read_gate_copy_3/SE at 345.3 ps and vstore.read_gate/SE at 337.4 ps; capacitance
  and the TT and FF corners pass (worst slew 313 ps at TT). See "The slew miss" below.
* lock is not applicable because the clone stood where the locked limits could not be found
  beside it. ``signoff run --only lock`` on a clone of 272c8b2 beside them passed (2 of 2).
* ir: VDD 1.75% (12.2 mV at the code store), VSS 2.05% (14.4 mV at a clock buffer of the
  trunk's east taps, clkbuf_4_5_0_clk_trunk_1_0_1_1_net_2_net at (285.7, 94.5) um), over
  55 and 70 M9 pins, at the workload's power.
* clocks: slew 30.1 ps worst at TT (0 of 13,959 pins over 60 ps); skew at the 392 clk port
  registers 21.4 ps at SS (res_data[59] at 298.4 ps against a mean of 319.8 ps), 20.1 ps at
  TT and 24.1 ps at FF; ring_clk 3.8 ps.
* power 164.0 mW at TT on test=workload, of which the macros 136.0 mW and the clock network
  11.3 mW.
* drc: 258 rules on 114 of the 570 windows, 50,528 markers in the 19 rules that stock
  blocks break too and none outside them; lvs: 90,661 nets, no open or short; routing 0
  violations; rtl: 16 of 44,215 points on 20,000 random cycles, the rest proved; equiv,
  gatesim (24 runs), crossings, mutants (96.7%), coverage (99.4% lines) pass.
* Cells: 78,221 at synthesis, 90,002 standard cells in the final database, 13,052.3 um2 of
  standard cells, 791,194 um of wire.

The command wrote runs/signoff.csv in the clone; since the run is not signed off, the
repository keeps release 1.0's.

The slew miss
-------------

The two pins hang on vstore.read_gate's test enable, which the clock tree stage's gate split
spread over the south row: the gate and five copies and two flip-flops on one net. The
global router's estimate put 267.8 ps on it, the routed wires 325.5 ps (extraction of the
route stage). The ECO round's repair_design saw the miss on the extracted wires and put a
BUFx3 (wire25193) ahead of seven of the loads, but the repair takes the nets that it adds
as wireless (EST-0027), and on the routed wires the new net read 345.3 ps. A scratch count
on the global route found 58 nets with pins over 256 ps on the estimate, which extraction
can carry over the limit. The flow now repairs at global route with 25% of the slew limit in
hand (repair_design -slew_margin 25), and the clock tree stage's repair after the gate split
reads the placement's wire estimate, without which it found nothing (EST-0027); with it, it
buffers 4 nets. A development run from this run's placed database with both changes
(build folder of its own) gave at global route: 89 slew violations found with the margin,
150 buffers in 76 nets and 16 cells resized, setup -3.8 ps (TNS -21.3) and hold +4.5 ps,
against -5.1 ps (TNS -37.6) and +2.3 ps in the run, for 23.5 um2 more area. Its detailed
route (2,229 s, 0 markers) read 70.8 to 225.3 ps at the six test-enable pins on the
extracted wires (122.3 to 325.5 ps in the run). The 23 pins still over 320 ps there all lie
on scan_mode's net and the scan outputs behind its gates, which func holds by case
analysis, so only the ECO round repairs them, with its case lifted; in the run, sign-off
found none of them over after the ECO round. Its ECO round's func session started at
-65.0 ps (the shift session's hold buffers on func paths again) and closed at +5.0 ps by
31 threshold-voltage swaps, with 21 nets to route. Its route sessions stopped on DRT-1231
three times, on SE and SI pins of scan flip-flops (compare.part_cost_carry[13]/SE in this
run and in the 1.1 run both), so the fourth and last session allowed was still routing
when this record was written. Neither change has run to sign-off yet.

The drop miss
-------------

The block's 2.0% share of the drop per rail holds on VDD (1.75%) and misses on VSS by
0.05% (2.05%). The worst VSS point moved from vstore bank 0 on the west edge (1.43% on the
baseline's routed layout with this grid) to a clock buffer of the trunk's east taps near
the east edge, 11.9 um inside it, where the nearest fed VSS strap lies 25.9 um from the
edge. The buffer stands in the strip of rows between the results store's east macro and
the east edge (its row segment starts at x = 285.2 um), and sign-off's VSS map has no
other 25 um tile over 12 mV: the next worst points are the cells beside it in that row
(13.5 to 14.3 mV) and the trunk's buffer below it at (285.7, 82.6) um (13.5 mV). The new
tree puts large SLVT buffers there, and sign-off puts the clock network at 11.3 mW,
against the 5.0 mW of release 1.0's layout (specification, Resistance and drop). The
flow's own analysis runs at placement, before the tree, and read 1.34% on VSS. Not yet
tried: keeping the tree's buffers out of that strip, a VSS feed nearer the east edge or
wider straps there, and the flow's drop analysis again after the clock tree stage.

Release 1.0 and 1.1
-------------------

Release 1.0 is the run of record "Release run from a clean checkout" (commit 5709715, a
slower machine, a clone moved during the run). Release 1.1's column is this run. Sign-off
figures unless the row says otherwise; setup at SS, hold worst over the corners.

==============================  ===============================  ===============================
figure                          1.0 (5709715)                    1.1 run (272c8b2)
==============================  ===============================  ===============================
sign-off                        SIGNOFF PASS, 28 passed          SIGNOFF FAIL, 26 passed,
                                                                 electrical failed
setup func / mbist, SS          +5.0 ps                          +2.3 ps
setup func, TT / FF             +143.4 / +211.1 ps               +154.4 / +222.1 ps
setup shift, SS                 +2,447.1 ps                      +2,543.9 ps
hold func, SS / TT / FF         +8.4 / +7.5 / +3.2 ps            +23.2 / +12.9 / +3.9 ps
hold shift, SS / TT / FF        +3.0 / +6.6 / +3.2 ps            +18.5 / +12.9 / +3.9 ps
drop VDD                        2.78% (19.5 mV, code store)      1.75% (12.2 mV, code store)
drop VSS                        2.10% (14.7 mV, vstore bank 0)   2.05% (14.4 mV, east clock
                                                                 buffer)
power, TT, workload             157.6 mW                         164.0 mW
clk port registers, SS (own     580.1 to 641.5 ps                320.8 to 357.7 ps
port_skew)
port register skew, SS/TT/FF    36.0 / 31.8 / 30.5 ps            21.4 / 20.1 / 24.1 ps
clock slew, TT                  55.7 ps                          30.1 ps
worst data slew, SS             316 ps (limit 320)               345.3 ps (2 pins over)
cells at synthesis / final      78,221 / 90,886                  78,221 / 90,002
standard-cell area              13,013.1 um2                     13,052.3 um2
cells and macros (flow)         30,171.6 um2                     30,210.9 um2
SLVT share (own check)          9.8%                             11.4%
wire                            795,149 um                       791,194 um
router markers, antenna         0, 0                             0, 0
drc                             pass, none outside the 19 stock  pass, none outside the 19 stock
                                rules                            rules
lvs                             pass, 92,293 nets                pass, 90,661 nets
==============================  ===============================  ===============================

=================  =====================================  ======================================
stage time         1.0 release run (slower machine)       1.1 run (this machine)
=================  =====================================  ======================================
synthesis          453 s                                  216 s
floorplan          241 s                                  94 s
global placement   553 s                                  308 s
placement          608 s                                  209 s
clock tree         1,367 s                                338 s
shift, mbist hold  310 s                                  144 s
global route       975 s                                  530 s
detailed route     6,235 s                                2,653 s
ECO                1,168 s and five func rounds,          4,945 s: one round, three route
                   24,911 s                               sessions
finish             800 s                                  271 s
views              956 s                                  293 s
own checks         about 30 minutes                       544 s
sign-off command   6,663 s                                2,012 s
whole run          over two sessions, about 13 hours      12,509 s (3 h 28 min), one make
=================  =====================================  ======================================

On this machine, the 1.0 flow's stages up to the detailed route took 5,019 s (run record
"Single ECO round, clock trunk and stack rows"), against 4,492 s here; its five post-route
rounds were not rebuilt here. Peak memory of the route: 38,041 MB in the detailed route and
39,853 MB in the ECO route (the router's own report, 12 threads); the release run of 1.0 did
not record it. The whole make's largest process was 40.8 GB (GNU time). The sign-off command
peaked at 47.2 GB of memory and 28.7 GB of swap, its rtl check's Yosys at 27.1 GB and a
Python check at 24.1 GB, with scratch STA sessions of up to 6 GB beside it (sampled every
10 s).

Open
----

* electrical: the slew miss above; the fixes at the clock tree stage and global route
  have not been through a whole run. scan_mode's net is still repaired only by the ECO
  round's blind estimate.
* ir on VSS: 2.05% against the 2.0% target.
* The ECO route stopped twice on DRT-1231 and took 4,439 s of the run's 12,509 s; the
  development run's stopped three times. The stops fall on scan flip-flops' SE and SI pins,
  one of them the same pin in both runs, and a fourth stop fails the stage.
* Release 1.1 is not recorded: a new uninterrupted make signoff from a clean checkout, then
  --release, follow once the two misses are fixed.

The README's floorplan picture (runs/layout_small.png) is drawn from this run's final DEF by
flow/picture.py; the full-metal picture runs/layout.png is still release 1.0's.

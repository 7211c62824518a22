Kodiak-IME integration notes
============================

Kodiak-IME is delivered as one flat hard block, ``kodiak_ime``, in ASAP7 for 1.0 GHz, with
23 SRAM macros inside. The floorplan run (``make floorplan``, ``logs/floorplan.log``) gives a die of
297.648 x 186.840 um with the core 1.08 um inside it on every side. Two macro rows lie
flush with the north and south core edges, the results macros stand at the east end, and
the data path runs west to east between them. Ports and registers are defined in the
Kodiak-IME interface, and the function, floorplan and clocking in the Kodiak-IME
specification.

The block is not signed off. The views for integration are built by ``make views`` from
the final database (see Views and Open items).

Pins
----

The flow places each port group on its own edge. No pins lie on the south edge.

=====  =====  ======================================================  =====  ===============================
side   layer  ports                                                   pins   span in the floorplan run
=====  =====  ======================================================  =====  ===============================
west   M4     ref_valid, ref_data[127:0], ref_first, ref_ready,       262    45.08 to 141.76 um from the
              cur_valid, cur_data[127:0], cur_first, cur_ready               south die edge, between the
                                                                             macro rows
east   M4     res_valid, res_data[63:0], res_first, res_ready         67     the whole edge
north  M5     clk, rst_n, ring_clk, ring_rst_n, ring_si, ring_so,     42     205.28 to 294.57 um from the
              ring_shift, ring_update, scan_mode, scan_en,                   west die edge, east of the
              scan_in[15:0], scan_out[15:0]                                  north macro row
=====  =====  ======================================================  =====  ===============================

The order of pins along an edge is chosen by the pin placer from the cell positions, so it
can change between runs. The final run's placement, delivered in the LEF once that is
built, is the reference. VDD and VSS have pins
on M9 only (see Power grid).

Clocks and resets
-----------------

==========  ==========================================  =============================================
clock       period                                      reaches
==========  ==========================================  =============================================
clk         1.0 ns in func and mbist, 10 ns in shift    all core logic and the 23 macros
ring_clk    10 ns, asynchronous to clk                  the ring segment only, replaced by clk while
                                                        scan_mode is high
==========  ==========================================  =============================================

The block needs no clock relation between clk and ring_clk. Every crossing passes a
two-flop synchronizer (``ime_sync``), and the address, data and read data beside the
handshake are held until the far side has seen it.

====================  =================  ===============  ==========================================
signal                from               to               synchronizer
====================  =================  ===============  ==========================================
rst_n                 pin                clk              ``core_reset_sync``
ring_rst_n            pin                ring segment     ``ring_reset_sync``
ring request          ring segment       clk              ``cfg.request_sync_stage``
ring overrun flag     ring segment       clk              ``cfg.overrun_sync_stage``
core acknowledge      clk                ring segment     ``ring.acknowledge_sync_stage``
====================  =================  ===============  ==========================================

Both resets are active low and may be asserted and released at any time after power-up.
At power-up rst_n must stay low until ring_rst_n has been low for four rising edges of
ring_clk, since until the ring reset acts the ring segment may hold a request with unknown
address and data. Every flip-flop resets synchronously, so a reset acts two to three edges
of its own clock after the pin falls and ends two to three edges after it rises. Each reset
must therefore stay low for at least three rising edges of its clock, with that clock
running. ring_clk may stop at any time outside a ring reset: a request already made is
performed, and its handshake completes and its pending bit clears once the clock runs
again.

A reset of one domain alone does the following.

* Core reset (rst_n). The CTU in progress and any results not yet sent are abandoned, the
  written masks and the start table are cleared, and hold is set. The code store keeps its
  content. During the reset ref_ready, cur_ready and res_valid are low and no ring request
  is performed. A ring request is performed exactly once: not again if the core performed
  it before the reset, otherwise in the first cycle after the reset. Once software clears
  hold, the engine
  drops input beats until a first beat waits on both links, takes both together, and
  marks its next results beat with res_first.
* Ring reset (ring_rst_n). The segment's shift register, request, pending bit and overrun
  flag are cleared. A request that the core has already performed stays performed, and
  one that it has not seen is lost. A CTU in progress is never disturbed.

Note that the code store holds no valid program at power-up, while a core reset reports
code_loaded as 1. The driver must load the program before it clears hold.

Clock insertion delay
---------------------

The chip's tree must allow for the block's insertion delay from the clk pin to the port
registers. On the final database of the release run (run record "Release run from a clean
checkout"; slow corner, extracted wires, ``checks/port_skew.tcl``) the late arrival at each
link's port registers was:

=====  =========  ========  ========  ========  =======
link   registers  min ps    max ps    mean ps   skew ps
=====  =========  ========  ========  ========  =======
ref    147        580.1     626.7     602.7     46.7
cur    144        580.1     626.7     600.9     46.6
res    110        573.3     641.5     613.9     68.2
ring   119        269.5     347.6     273.1     78.1
=====  =========  ========  ========  ========  =======

Sign-off, which counts skew over all 391 port registers of clk together, read 36.0 ps at
SS (vstore.read_data[82] at 608.1 ps against a mean of 572.1 ps) against its 50 ps bar,
31.8 ps at TT and 30.5 ps at FF, and 3.3 ps for ring_clk, in the same run.

The ring registers sit on ring_clk in func and mbist, so their figure is the ring clock's
own tree. checks/port_skew.tcl gives the figures on any database with a clock tree.

The next release's clock tree (Kodiak-IME specification, Clock tree) reads 320.8 to 357.7
ps at the clk port registers (ref 322.2 to 357.7, cur 327.2 to 353.7, res 320.8 to 340.2)
and 212.4 to 287.2 ps at the ring registers, with sign-off's skew at 21.4 ps at SS, on the
final database of its first whole run (run record "Release 1.1 from one clean-checkout
run"). That run is not signed off, and a chip built on release 1.0 uses the table above.

Port timing
-----------

Port budgets count from the mean arrival of the clock at the block's registers, not from
the clock pin. The chip's clock tree must therefore balance the block's clk and ring_clk
pins against the block's own insertion delay, which is known after the clock tree stage.
Minimum outside delays are 0 for the hold checks.

============================  =========  ======================  =======  =====================
ports                         clock      outside delay, max      modes    load
============================  =========  ======================  =======  =====================
ref_* in and out              clk        400 ps                  func,    5 fF
                                                                 mbist
cur_* in and out              clk        450 ps                  func,    5 fF
                                                                 mbist
res_* in and out              clk        500 ps                  func,    10 fF
                                                                 mbist
ring_* in and out             ring_clk   4 ns                    func,    10 fF
                                                                 mbist
scan_in                       clk        500 ps                  func,    10 fF
                                                                 mbist
every port but scan_mode      clk        4 ns                    shift    as above
rst_n                         none       1 ns pin to first       func,    10 fF
                                         stage, no hold check    mbist
ring_rst_n                    none       4 ns outside, 1 ns      func,    10 fF
                                         pin to first stage, no  mbist
                                         hold check
============================  =========  ======================  =======  =====================

Every input is driven by BUFx4_ASAP7_75t_R. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, and delays are derated by 5% each way, 10% on the macros because the kit
gives them a typical view only. The budget of a link applies to its ready as well as its
data. Outputs come from flip-flops: ref_ready and cur_ready are each the OR of two
flip-flops, and scan_out passes one AND2 gate with scan_mode after the last flip-flop of
its chain. No ready depends combinationally on an input. Each output is driven at its pin
by a BUFx4_ASAP7_75t_R, or its LVT or SLVT twin, that drives the port alone, and each input
drives a buffer at its pin (or a hold delay cell ahead of it), both placed at the placement
stage.

Modes
-----

=======  =================  ==================================  =======================================
mode     clocks             case analysis                       entered by
=======  =================  ==================================  =======================================
func     clk 1 ns,          scan_mode 0, scan_en 0,             the chip, with scan_mode and scan_en
         ring_clk 10 ns     BIST select 0                       held low
mbist    clk 1 ns,          scan_mode 0, scan_en 0,             a CONTROL write over the ring, while
         ring_clk 10 ns     BIST select 1                       the engine is held and idle
shift    clk 10 ns          scan_mode 1, scan_en free           the tester, with scan_mode high
=======  =================  ==================================  =======================================

BIST select is the controller's own register, not a pin. Because ASAP7 flip-flops have
only an inverted output, its case value is set on that register's QN pin, 1 in func and
0 in mbist. Each mode also disables the arc through ``segment_clock_mux`` of the clock that
it does not select, because the timer does not carry scan_mode's value through the mux
cell. In shift, scan_en is left free so that shift and capture are both timed at 10 ns.
The MBIST and scan procedures are given in the Kodiak-IME test modes note.

Power grid
----------

The grid uses M1 and M2 for the cell rails and M8 and M9 for straps. Signals are routed on M2
to M7.

* Rails on M1 and M2 follow the cell rows at 0.54 um pitch.
* M9 straps run north-south in VDD and VSS pairs, 1.8 um wide and 1.0 um apart, at a
  pitch of half a macro width plus a quarter channel ((16.72 + 3.5) / 2 = 10.11 um). A pair
  thus runs down the middle of every macro channel and one more crosses each macro between
  channels, because the short rows in a channel cannot reach a strap elsewhere.
* M8 straps run east-west. Over the 256x64 and 256x128 macros they are 1.6 um wide at
  5.2 um pitch per pair and carry the macros' M4 stripes up to M9. Over the logic they are
  0.144 um wide and lie on every second rail of their net, joined to M9 by the rails'
  stacks. They stop 1.5 um short of every macro.
* The macros' M8 straps continue across every channel and abutment in their row, and
  narrow to 0.144 um straps on their own net's rails where they pass over the other net's
  M9 strap in the channel. Each macro row thus carries one M8 bus per net.
* The rails reach M9 by via stacks two cuts wide at 114 nm cut pitch. The macros' stacks
  have a row of cuts on every layer, V5 included. The code store's M4 stripes reach M9 by
  stacks over the macro, three side by side at each stripe, joined on M8.

The SoC grid feeds the block at its bumps, which land on the M9 straps. VDD and VSS bumps
each lie on a square grid of 40 um pitch, the VSS grid offset from the VDD grid by 20 um
both ways, with the first VDD bump centred at (6.024, 3.420) um and the first VSS bump at
(26.024, 23.420) um from the die origin: eight columns of VDD bumps and seven of VSS, five
rows of each. Each M9 strap of a net that lies wholly under a 16 um pad of the same net is
a pin of that net, 55 for VDD and 70 for VSS in the floorplan stage of the release run
(commit f8cacd9). Our drop analysis feeds the grid at these pins and nowhere else, so the
chip must land its bumps on this pattern. The pattern is centred north-south and shifted
east-west to where the farthest fed strap from the west or east die edge is nearest
(Kodiak-IME specification, Supply feed points): the nearest fed straps lie 11.69 um (VDD)
and 19.00 um (VSS) from the west edge and 12.99 um (VDD) and 25.90 um (VSS) from the east
edge. Until commit f8cacd9 the first VDD bump lay at (16.524, 3.420) um, with 65 pins per
net and the nearest fed VSS strap 39.2 um from the west edge; until the closure run the
pattern was 50 um per net from (12.5, 12.5) um.

The static drop budget is 3% per rail for the chip and the block together, since the drop
of the chip's grid down to the bumps and the block's drop from the bumps to the cells add.
Sign-off judges it at the typical corner's 0.7 V. The block takes 2.0% (14.0 mV) on each
rail, and the chip's grid may drop 1.0% (7.0 mV) from its bumps down (design review DR-20).
The flow measures the block's own part at placement, from the pins under the bumps to every
cell, with the macro estimates below and 40 mW of logic spread over the cells by area, and
writes it to ``place.figures`` (ir_drop_vdd_pct and ir_drop_vss_pct). Each cell draws
exactly its share there. The analysis of the release run also charged every cell its
Liberty clock power, so that before the clock tree a clock gate (pe_array.active_gate)
carried its whole clock net, and it read 5.22% (VDD) and 5.57% (VSS) at that gate. A placement run of the present
grid from the same netlist reads 11.4 mV (1.63%) on VDD at the code store and 9.4 mV
(1.34%) on VSS at vstore bank 0. On the routed database of the committed flow, with the old
grid, the same analysis read 18.7 mV (2.67%) and 14.0 mV (2.01%) where sign-off read 19.5
and 14.7 mV, at the same instances.

The figure that counts is sign-off's on the routed layout, at the workload's power. It read
19.5 mV (2.78%) on VDD at the code store and 14.7 mV (2.10%) on VSS at vstore bank 0 in the
release run, and the same on the routed database of the committed flow before the ECO
rounds, which leaves the chip less than its 1.0% on VDD. With the grid of the flow now
(stack rows on V5 and the code store's stacks in threes, Kodiak-IME specification,
Resistance and drop) rebuilt on that routed database, sign-off's ir check read 12.2 mV
(1.74%) on VDD at the code store and 10.0 mV (1.43%) on VSS at vstore bank 0. The bump
pattern is unchanged. The first whole run of this grid with the new clock tree read
12.2 mV (1.75%) on VDD at the code store and 14.4 mV (2.05%) on VSS at a clock buffer of
the trunk's east taps, 11.9 um inside the east edge, which is 0.05% over the block's share
(run record "Release 1.1 from one clean-checkout run"). Sign-off put the
block's power at 157.6 mW at TT on the workload, against the estimate of 111 mW below.

Two engines in the SoC
----------------------

The SoC carries one engine per encoder pipe. Each is an instance of the same block, placed
without rotation or mirroring, since the pixel links must face the fetch unit on the west
and the results link its neighbour on the east.

* The two instances stand one above the other, each in its own pipe's row. The block has
  no pins on its south edge, so an engine's south edge can face the other's north edge
  across a channel that carries only the ring, test and clock wires to the northern pins.
* Each instance is placed so that an SoC VDD bump lies at (6.024, 3.420) um from its
  origin. Every bump then lands on its M9 straps exactly as in the block's own drop
  analysis. Stacked north-south, two instances whose origins differ by a multiple of
  40 um in y (200 um: the die is 186.84 um tall, leaving a 13.16 um channel) and by a
  multiple of 40 um in x both meet the SoC's bump grid.
* The two ring segments are chained ring_so to ring_si, and the driver shifts one frame
  per segment (Kodiak-IME test modes, Register ring). Each engine brings its own 16
  scan_in and 16 scan_out ports.
* The block uses every layer from M1 to M9, so the SoC routes no wire over it and keeps
  its own straps off it. The LEF abstract carries an obstruction over the block on every
  routed layer.

Macro estimates
---------------

The requirements give these estimates of each macro's power. The kit's macro views carry
a flat internal power of their own, 2.82 mW a macro at TT on the workload of the ECO run
(65 mW for all 23). Sign-off adds the estimates to that figure (its [power] table), so its
power and drop count 136 mW of macros on that run, with 21.5 mW of logic, 157.5 mW in all.
The flow's own drop analysis at placement counts each macro the same way.

================  =====  ==========  ==========
macro             count  each        total
================  =====  ==========  ==========
fakeram_256x64    20     3 mW        60 mW
fakeram_256x128   2      5 mW        10 mW
fakeram_32x46     1      1 mW        1 mW
all macros        23                 71 mW
================  =====  ==========  ==========

With about 40 mW of logic the estimate for the block is 111 mW.

Views
-----

``make views`` writes the hand-off views of the final database to ``build/kodiak_ime/views/``
once ``make finish`` has run, and ``make signoff`` runs it too. None of them is kept in the
repository. Each file is named for its corner or mode.

=================  ========================================  ==========================================
view               file                                      content
=================  ========================================  ==========================================
GDS                kodiak_ime.gds                            the finish stage's stream, copied
LEF abstract       kodiak_ime.lef                            size, pins, and a blockage over the whole
                                                             block on every occupied layer
Liberty            kodiak_ime_slow.lib,                      func mode at SS, TT and FF
                   kodiak_ime_typical.lib,
                   kodiak_ime_fast.lib
netlist            kodiak_ime.v                              without taps, fillers and decaps
physical netlist   kodiak_ime_physical.v                     every cell, with VDD and VSS
SPEF               kodiak_ime_rc_nominal.spef                the finish stage's extraction, copied
SDC                kodiak_ime_func.sdc,                      each mode as plain SDC
                   kodiak_ime_mbist.sdc,
                   kodiak_ime_shift.sdc
pin definition     kodiak_ime_pins.csv                       every pin shape with its direction, side,
                                                             layer, centre and size in um
=================  ========================================  ==========================================

Signal pins lie on M4 (west and east) and M5 (north). VDD and VSS have pins on M9 only. The
abstract blocks M1 to M9 over the whole block, so the chip routes nothing across it and joins
the supplies at the M9 pins under its bumps.

The views stage also checks the database's signal ports against the port table of the
Kodiak-IME interface (Ports) in name, direction and width, and stops on any difference.

Notes on the views:

* The mode files in ``constraints/`` call the sign-off tool's port budget procedure and our
  own port and register queries. We therefore read each mode alone in a fresh session and
  write it back with write_sdc, which leaves only plain commands. After the clock tree, the
  port delays name the clock pin of the register nearest the mean clock arrival as their
  reference pin, so these files apply to the block's netlist, not to the Liberty model.
* The timing models are written one corner per session, from the func SDC without
  set_driving_cell, because the model writer counts the clock port's driving cell into every
  arc. Clock-to-output arcs include the block's clock insertion delay.
* The model writer sets port delays, loads and derates aside, so the models carry neither
  the 5% derate nor the macros' 10%. The chip applies its own. The macros have only a
  typical view, so macro paths in the slow and fast models are estimates.
* The platform's extraction rules hold a single model. The one SPEF therefore serves every
  corner, and is named for that model.
* The kit has no layout for the fakeram macros. Their cells in the GDS are empty and carry
  only the name, so the GDS is not complete for DRC or LVS at the chip level.

The views of the release run were written from its final database by ``make views`` and
read back by ``checks/views_readback.py``: the GDS and LEF by KLayout, and each mode's SDC
with the netlist and SPEF, and the three timing models, by OpenSTA. The SDC read back gave
the block's own worst setup (+5.3 ps at SS in func, as the flow) and hold (+3.2 ps at FF).
The slow model's setup at every output agreed with flat timing within 5 ps (worst
cur_ready, -342.0 against -342.3 ps, both timed from the clock port), now that each output
has a driver of its own at its pin. The comparison leaves out the resets and scan_in[15],
whose first register is on ring_clk in func, since set_max_delay -ignore_clock_latency
bounds those paths and a model arc can't. Hold through the model's clock-to-output arcs
is optimistic, since they carry the late arrival only.

Open items
----------

* The block's share of the 3% drop budget is 2.0% per rail and the chip's 1.0% (design
  review DR-20). The release run's layout reads 2.78% (VDD) and 2.10% (VSS); the first
  whole run of the next release's grid and clock tree reads 1.75% and 2.05%, over the
  share on VSS.
* Pin order along each edge is fixed only by the final run.

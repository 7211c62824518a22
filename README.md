# Kodiak-IME

Kodiak-IME is an HEVC integer motion estimation engine. It searches each 64x64 CTU against
a ±48 by ±32 pixel reference window with a microcoded program of search steps and returns
the best vector and cost of the 33 inter partitions of 21 blocks. It is one flat block,
`kodiak_ime`, in ASAP7 at 1.0 GHz, with 23 SRAM macros and 78,221 standard cells at
synthesis (sign-off synth_cells, release run). The RTL is frozen at commit a61c5bc. Its outline, derived in the specification
(Floorplan) from 52% starting utilization at 1.6:1, is a die of 297.65 x 186.84 um
(55,613 um2) around a core of 295.49 x 184.68 um, which the floorplan keeps whatever a
later synthesis of the same RTL gives.

Release 1.0 is signed off. `make signoff SIGNOFF_ARGS=--record` from a clean checkout gave
SIGNOFF PASS (28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record), and every own check passed (run record "Release run from a clean checkout",
called "release run" below). The clone started at commit d775d98 with an empty build folder
and was moved to commit 5709715 during detailed routing. The commits in between add the
port round and change no input of the stages before it, which the stages' content stamps
confirm. The make was stopped once, in the third ECO round, and resumed on the same build
folder. Every result therefore comes from the inputs of commit 5709715.
Setup +5.0 ps at SS, hold +3.0 ps over every mode and corner, static drop 2.78% (VDD) and
2.10% (VSS), 157.6 mW at TT on the workload.

Release 1.0 is commit 5709715 (tag v1.0), built by the release run. The release bars
(`signoff run signoff/kodiak_ime.toml --release`) then ran on the release run's build and
gave SIGNOFF PASS (29 passed, record included; not applicable: frozen, antenna, rebuilt,
levels, faults) in 6,311 s at -j 8. Its 107 figures equal the release run's, but for the RTL simulation's
run time. The targets table below gives release 1.0's figures.

The main branch carries the flow of the next release, 1.1: one ECO round in place of five,
port buffers at placement, a clock trunk built by script with the clock pin over the north
row's middle channel, more vias in the macros' supply stacks, and scan chains whose bands
turn for the least wire. One uninterrupted `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 272c8b2 took 3 h 28 min on this machine (flow 9,644 s, views
293 s, own checks 544 s, sign-off 2,012 s) and gave SIGNOFF FAIL: 26 checks passed and
electrical failed on two pins, the test enable of vstore.read_gate and of one of its
copies at 345.3 and 337.4 ps of slew at SS against 320 ps (run record "Release 1.1 from one
clean-checkout run", called "1.1 run" below). Every own check passed. Against release 1.0,
the clk port registers read 320.8 to 357.7 ps of insertion at SS (580.1 to 641.5 ps),
sign-off's port register skew 21.4 ps (36.0), clock slew 30.1 ps at TT (55.7), drop 1.75%
on VDD (2.78%) and 2.05% on VSS (2.10%), setup +2.3 ps and hold +3.9 ps. The VSS drop
misses the block's 2.0% budget by 0.05%. The main branch now also repairs slew at global
route with a quarter of the limit in hand; that has not run to sign-off yet, so release
1.1 is not recorded.
The core reset run of the testbench also covers a core reset that abandons MBIST and one
across a code read (verification note, Ring requests across a core reset).

![Floorplan and signal routing of the 1.1 run: macros outlined and named by store (H, V horizontal and vertical stores, C current, R results, code), wires of M2 to M7 over the cell rows, supply grid left out](runs/layout_small.png)

## Targets

"Release run" is the run of record "Release run from a clean checkout" (commit 5709715).
Figures come from the sign-off command unless the row says otherwise.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | extracted, 5% OCV, one corner a session: setup +5.0 ps at SS (func and mbist), hold +3.2 ps at FF and +3.0 ps in shift at SS | sign-off slack, release run, 5709715 |
| standard cells | about 50,000 (ceiling 100,000) | 78,221 in the synthesized netlist (sign-off synth_cells), 8 SAD rows (planned size by unit in the specification); 90,886 in the final database | sign-off size and checks/slvt_share.tcl, release run, 5709715 |
| SRAM macros | 23 | 23 | sign-off macros, release run, 5709715 |
| CTU slot at 16 SAD rows | at most 6,144 cycles | 10,178 at 8 SAD rows against 12,288 (5,089 scaled to 16 rows); 5,870 at 16 SAD rows by the specification's account (CTU cycles), not measured in the release run | bench test=workload, release run, 5709715 |
| step start after a dependent step | at most 16 cycles | 16, asserted in ime_seq | bench test=latency, release run, 5709715 |
| MBIST | under 20,000 cycles, pass or fail per macro | 5,150; each of the 23 macros faulted alone sets its own bit only | bench test=mbist and checks/test_figures.py, release run, 5709715 |
| scan chains | at most 16, balanced within 5% | 16 chains of 872 to 873 flip-flops (spread 0.11%), none ending on a synchronizer's first stage; shift simulation passes through all 16 | checks/chains.tcl and checks/scan_shift.py, release run, 5709715 |
| outline | 1.6:1, long side east-west, 52% start | core 295.49 x 184.68 um (1.600:1), 52.0% at the floorplan | checks/outline.tcl, release run, 5709715 |
| SLVT share | at most 35% of cells | 9.8% (8,899 of 90,886 standard cells in the final database) | checks/slvt_share.tcl, release run, 5709715 |
| static IR drop | 3% per rail | VDD 2.78% (19.5 mV at the code store), VSS 2.10% (14.7 mV at vstore bank 0) | sign-off ir, release run, 5709715 |
| power | reported | 157.6 mW at TT on test=workload (macros by the specification's estimates) | sign-off power, release run, 5709715 |
| layers | signals M1-M7, grid M8-M9 | signals M2-M7; grid M1/M2 rails, M8 and M9 straps | sign-off routing, release run, 5709715 |
| clock slew | at most 60 ps at the typical corner | 55.7 ps worst (pe_array.shadow[1177]), 0 of 13,959 pins over | sign-off clocks, release run, 5709715 |
| slew, capacitance, port buffers | Liberty limits, a buffer at each switching port | worst slew 316 ps at SS against 320, worst load 12.6 fF against 23.0, 0 ports without a buffer | sign-off electrical, release run, 5709715 |
| port register skew | 50 ps at clk ports (ASAP7 bar) | 36.0 ps at SS, 31.8 ps at TT, 30.5 ps at FF over 391 clk port registers; own port_skew at SS: ref 46.7, cur 46.6, res 68.2 ps by its own register list | sign-off clocks and checks/port_skew.tcl, release run, 5709715 |
| clock insertion | reported | 580.1 to 641.5 ps at SS at the clk port registers | checks/port_skew.tcl, release run, 5709715 |
| router markers, DRC, LVS | none beyond a stock block | 0 router markers, 0 antenna violations; drc (258 rules on 114 of 570 windows, 0 markers outside the 19 rules that stock blocks break) and lvs pass | sign-off drc and lvs, release run, 5709715 |
| hand-off views | written and read back | 12 views; GDS and LEF read by KLayout, SDC and the three models by OpenSTA, model setup at the ports within 5 ps of flat timing | checks/views_readback.py, release run, 5709715 |
| die area | at most 55,613 um2 (locked goal) | 55,612.6 um2 (297.65 x 186.84 um) | sign-off goals, release run, 5709715 |
| sign-off | SIGNOFF PASS in func, shift and mbist | SIGNOFF PASS: 28 passed, none failed; release bars SIGNOFF PASS, 29 passed | make signoff and signoff run --release, release run, 5709715 |

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's unit tests, checks
that the case generator reproduces tests/cases, and runs `signoff run --only
lock,design,bench,coverage,mutants` beside the flow through global placement. The
global placement stage fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin. CI then runs `signoff run --early`
and flow/check_floorplan.tcl on a legalized copy of that database. From a clean clone of
commit 7692e8d with an empty HOME it passed in 785 s (13 minutes 5 s), within the 20
minutes aimed at. Synthesis took 226 s, the floorplan 92 s and global placement on 8
threads 318 s, with sign-off's RTL checks beside them. The rehearsal at 8ddbd93 took
938 s, and the one at fb2f30d 32 minutes on a slower machine. The CI run of commit d775d98
passed in 1,012 s. A rehearsal at 038939b (clean clone, empty HOME) passed in 1,973 s on a
machine whose flow stages ran about 1.5 times slower, beside the release run's ECO stages
and an ECO route session of the port round's test. At 8e0a061, where the early run takes
CI's 8 threads, a rehearsal on that machine passed in 1,673 s: synthesis, floorplan and
global placement took 1,485 s beside the RTL checks (which ended after 1,440 s), and the
early run 169 s (300 s on 4 threads at 7458cbf). At 0356feb, with the port buffers, the
clock pin over the channel and the stack rows, a rehearsal (clean clone, empty HOME) passed
in 1,119 s on the faster machine: synthesis 398 s, floorplan 160 s and global placement
453 s beside the RTL checks, whose mutants took 1,102 s. Rehearsals (clean clone, empty
HOME, at low priority beside other runs) passed in 749 s at 272c8b2 and in 687 s at
8479f69.

`make signoff` takes the flow to GDS and the hand-off views, runs the project's own checks
in checks/ (the views read back by KLayout and OpenSTA, scan shift simulation through
every chain, a four-state Icarus run, chain count, balance and order, SLVT share, outline, the test-mode
figures, and insertion delay and skew at each link's port registers). It runs every check
even after one fails, and fails at the end if any did. The sign-off command runs last and
alone, at -j 8.

What the run needs of the machine, from the 1.1 run (15 cores, 48 GB, a 32 GB swap file):

- Cores: the stages run on 4 threads and the detailed router and the ECO router on 12
  (THREADS and ROUTE_THREADS in the Makefile, pinned so that a run repeats), and the
  sign-off command runs 8 checks at a time. On this machine the whole run took 3 h 28 min.
- Memory: the detailed router peaked at 38.0 GB and the ECO router at 39.9 GB (their own
  reports), so nothing heavy may run beside a route; a preview's ECO route beside a
  sign-off run was killed for memory.
- Swap: the sign-off command's rtl check reads the RTL with Yosys's read_slang (27.1 GB in
  the 1.1 run, up to 28 GB before) while its other checks run, one of them at 24.1 GB. In
  the 1.1 run it took the 48 GB and 28.7 GB of swap at its peak, with scratch sessions of
  up to 6 GB beside it. A 32 GB swap file under /var/cache, made by hand and not part of
  the repository, keeps that peak from ending the run; without it the rtl check was
  killed for memory in earlier runs.

The block is one flat level, so no flat-timing script across a hierarchy applies.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. It also needs OpenROAD, Yosys with read_slang, Verilator 5,
Icarus Verilog, GNU make, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, test-mode note, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the behavioural SRAM models used in simulation |
| model/ | Python reference model and its tests |
| tests/ | case generator and the generated cases |
| constraints/ | one SDC per mode (func, shift, mbist) |
| flow/ | Tcl flow library and the per-block files in flow/kodiak_ime/ |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |

`make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`,
`make hold_modes`, `make route_global`, `make route`, `make eco`, `make finish` and
`make views` build under build/kodiak_ime/, in that order. The placement stage puts a
buffer at every signal port's pin (an output's drives the port alone and is kept out of
repair). The clock tree stage builds the pin chain, the trunk and the gate copies by
script and the leaf trees with the tree builder (specification, Clock tree). hold_modes
repairs hold in the shift and mbist modes, each read alone after the clock tree; a scan
data pin that misses hold gets a delay cell of its own first (flow/scan_hold.tcl), so that
the test modes put no delay on func's paths. The ECO stage is one round on the routed
database: hold in shift, hold in mbist, then slew, setup by threshold-voltage swaps alone
and hold in func, each session on the parasitics of its starting database, extracted by a
session of its own that saves nothing. The nets whose pins changed are then routed in route
sessions of their own (flow/eco_route.sh), a new session from a saved database after each
stop of the router on DRT-1231. Global routing repairs slew with a quarter of the limit
in hand, since the routed wires read slews up to a fifth above the global router's
estimate. A stage is redone only when the content of its inputs
changes. Detailed routing and the ECO router run on 12 threads (ROUTE_THREADS) and the
other stages on 4 (THREADS). `make pictures` draws the floorplan picture (routing of M2 to
M7 over the cell rows, macros outlined and named by store, supply grid left out) from the
final DEF and the full-metal picture from the final GDS.

## Open items

- Release 1.1 is not signed off. The 1.1 run (272c8b2) failed sign-off's electrical check
  on two pins of vstore.read_gate's test enable (345.3 and 337.4 ps at SS, limit 320 ps):
  the global router estimated 267.8 ps on that net, the routed wires read 325.5 ps, and the
  ECO round's repair, which takes the nets that it adds as wireless (EST-0027), made it
  345.3 ps. The flow now repairs slew at global route with 25% in hand and after the gate
  split on the placement's estimate; neither has run to sign-off.
- Static drop on VSS: 2.05% in the 1.1 run against the block's 2.0% budget, at a clock
  buffer of the trunk's east taps 11.9 um inside the east edge (VDD 1.75%). Release 1.0
  reads 2.78% (VDD) and 2.10% (VSS).
- The ECO router visits the whole die in each iteration however few nets lack wires, and
  in the 1.1 run it stopped twice on DRT-1231 (three route sessions, 4,439 s for 271 nets);
  a development run from the same placement stopped three times, on scan pins, one of
  them the same in both. The stage allows four sessions.
- Release 1.0's run is not a single uninterrupted make from one commit: its clone moved
  from d775d98 to 5709715 during detailed routing, and the make stopped once and resumed
  on the same build folder (run record "Release run from a clean checkout").
- In sign-off's drop analysis, V8 cuts 0.55 um off an M9 strap's centre line split the
  strap's nodes in two (a 10.2 ohm link over 46 um in place of 0.25 ohm). The grid keeps
  its cuts within 0.4 um of the centre line.
- CI takes longer than the 20 minutes aimed at on a slower machine or beside other runs:
  1,973 s at 038939b on a slower machine beside the release run, 1,867 s for the CI run
  at 5709715, 1,668 s for a rehearsal at 7458cbf (clean clone, empty HOME) on that
  machine and 1,673 s for one at 8e0a061; the CI run of d775d98 alone took 1,012 s. The
  flow to global placement is the longer branch there (24 minutes at 8e0a061).
- The testbench's known gaps and the mutants that no port can show are listed in
  the verification note (Known gaps).

# Kodiak-IME

Kodiak-IME is an HEVC integer motion estimation engine. It searches each 64x64 CTU against
a ±48 by ±32 pixel reference window with a microcoded program of search steps and returns
the best vector and cost of the 33 inter partitions of 21 blocks. It is one flat block,
`kodiak_ime`, in ASAP7 at 1.0 GHz, with 23 SRAM macros and 77,253 standard cells at
synthesis. The RTL is frozen at commit a61c5bc. Its outline, derived in the specification
(Floorplan) from 52% starting utilization at 1.6:1, is a die of 297.65 x 186.84 um
(55,613 um2) around a core of 295.49 x 184.68 um, which the floorplan keeps whatever a
later synthesis of the same RTL gives.

The design is not signed off. The ECO run (run record "ECO for port buffers, slew and
setup margin", commit f721ae7, on the routed database of the run of record "Routed run and
first sign-off", commit 6184f44) is the last whole sign-off run: SIGNOFF FAIL with 23
checks passed and four open, the static drop at the north store row's macros, setup by
1.5 ps on one endpoint, clock slew on five pins of one leaf, and the rtl check, which found
no partner for 9,043 RTL registers whose names synthesis did not keep. The closure run
(run record "Closure run: register names, supply feed points, scan hold and clock
wires", flow files of commit 8c47388 and later) changes synthesis, the grid and its feed
points, test-mode hold repair and the clock tree for those four items, and has been taken
through detailed routing with no router marker. Its ECO stage ended with 307 router
markers after the router stopped once on a pin without access point and was started
again, so it has no GDS and no sign-off yet. The open items are listed below and in signoff/pending.

![Routed layout, metals M2 to M9](runs/layout_small.png)

## Targets

"ECO run" is the run of record "ECO for port buffers, slew and setup margin" (flow files
of commit f721ae7, on the routed database of the run of record "Routed run and first
sign-off", commit 6184f44), and "routed run" is that run itself. Figures come from the
sign-off command unless the row says otherwise.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | extracted, 5% OCV, one corner a session: setup -1.5 ps at SS in func and mbist (1 endpoint), met at TT and FF and in shift; hold +4.2 ps at FF, met in every mode and corner | ECO run, f721ae7 |
| standard cells | about 50,000 (ceiling 100,000) | 77,230 in the final netlist's logic (sign-off synth_cells), 8 SAD rows (planned size by unit in the specification) | ECO run, f721ae7 |
| SRAM macros | 23 | 23 | routed run |
| CTU slot at 16 SAD rows | at most 6,144 cycles | 5,089 (10,178 at 8 rows) | bench test=workload, routed run |
| step start after a dependent step | at most 16 cycles | 16, asserted in ime_seq | bench test=latency |
| MBIST | under 20,000 cycles, pass or fail per macro | 5,150; each of the 23 macros faulted alone sets its own bit only | bench test=mbist, routed run |
| scan chains | at most 16, balanced within 5% | 16 chains of 872 to 873 flip-flops in the final database; shift simulation passes through all 16 | checks/chains.tcl and checks/scan_shift.py, ECO run, f721ae7 |
| outline | 1.6:1, long side east-west, 52% start | core 295.49 x 184.68 um (1.60:1), 51.8% at the floorplan | checks/outline.tcl, routed run |
| SLVT share | at most 35% of cells | 10.6% (9,578 of 90,544 standard cells in the routed run's final database) | checks/slvt_share.tcl, routed run |
| static IR drop | 3% per rail | VDD 3.61% (25.3 mV) at seq.code_store, VSS 4.94% (34.5 mV) at hstore bank 0: missed | sign-off ir, ECO run |
| power | reported | 157.5 mW at TT on test=workload (macros by the specification's estimates) | sign-off power, ECO run |
| layers | signals M1-M7, grid M8-M9 | signals M2-M7; grid M1/M2 rails, M8 and M9 straps | flow/pdn.tcl |
| clock slew | at most 60 ps at the typical corner | 71.3 ps on 5 of 13,959 register clock pins of one leaf: missed (61.6 ps on 2 in the routed run) | sign-off clocks, ECO run |
| slew, capacitance, port buffers | Liberty limits, a buffer at each switching port | met: worst slew 319.5 ps at SS against 320, 0 ports without a buffer (816 ps and 24 ports in the routed run) | sign-off electrical, ECO run |
| port register skew | 50 ps at clk ports (ASAP7 bar) | 48.0 ps at SS (clk), 2.8 ps (ring_clk) | sign-off clocks, ECO run |
| router markers, DRC, LVS | none beyond a stock block | 0 router markers, 0 antenna violations; drc and lvs pass | ECO run |
| die area | at most 55,613 um2 (locked goal) | 55,613 um2 (297.65 x 186.84 um) | sign-off goals, ECO run |
| sign-off | SIGNOFF PASS in func, shift and mbist | SIGNOFF FAIL: 23 passed; open ir, slack, clocks, rtl (not decided in that run for memory; run alone, registers without partners); electrical failed only for its stale pending row | make signoff, ECO run, f721ae7 |

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's unit tests, checks
that the case generator reproduces tests/cases, and runs `signoff run --only
lock,design,bench,coverage,mutants` beside the flow through global placement. The
global placement stage fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin. CI then runs `signoff run --early`
and flow/check_floorplan.tcl on a legalized copy of that database. From a clean clone of
commit 8ddbd93 with an empty HOME it passed in 938 s (15 minutes 38 s), within the 20
minutes aimed at. Synthesis took 256 s, the floorplan 133 s and global placement on 8
threads 362 s, with sign-off's RTL checks beside them. The rehearsal from 6184f44 took
1,004 s, and the one at fb2f30d 32 minutes on a slower machine.

`make signoff` takes the flow to GDS and the hand-off views, runs the sign-off command and
then the project's own checks in checks/ (scan shift simulation through every chain, a
four-state Icarus run, chain count, balance and order, SLVT share, outline, the test-mode
figures, and insertion delay and skew at each link's port registers). It runs every check
even after one fails, and fails at the end if any did. The block is one flat level, so no
flat-timing script across a hierarchy applies.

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
`make views` build under build/kodiak_ime/, in that order. hold_modes repairs hold in the
shift and mbist modes, each read alone after the clock tree; a scan data pin that misses
hold gets a delay cell of its own first (flow/scan_hold.tcl), so that the test modes put no
delay on func's paths. The ECO stage repairs the
routed database in three sessions (hold in shift, hold in mbist, then port buffers, slew,
setup and hold in func, which routes every changed net again), each on the parasitics of
its starting database, extracted by a session of its own that saves nothing. A stage is
redone only when the content of its inputs changes. Detailed routing and the ECO router
run on 12 threads (ROUTE_THREADS) and the other stages on 4 (THREADS). `make pictures`
draws the routed layout picture from the final GDS.

## Open items

- The ECO stage of the closure run ends with 307 router markers (M1 and M2 spacing and
  shorts against the supply rails, at repair and clock nets) after its router stopped once
  with DRT-1231 and was started again in the same session, so `make finish` on the
  current flow files stops there (closure run record, Status).
- Static drop: VDD 3.61% and VSS 4.94% against 3% in the ECO run, at seq.code_store and
  hstore bank 0. The closure run's grid (M9 straps 1.8 um wide, bumps at 40 um per net,
  centred north-south and shifted east-west to 65 pins a net) read VDD 2.06% and VSS
  2.92% in sign-off's analysis repeated on the ECO run's database with its instance
  powers; sign-off has not judged it on the closure run yet.
- Setup -1.5 ps at SS in func and mbist on one endpoint in the ECO run, after two ECO
  attempts (no margin, then 5 ps of margin). The closure run is the third: the test-mode
  sessions no longer put hold delay on func's paths at the scan data pins.
- Clock slew 71.3 ps at TT on five pins of one pe_array.active leaf in the ECO run. The
  closure run buffers every clock wire over 40 um at the tree stage instead of resizing the
  leaf in the ECO.
- The rtl check found 9,043 RTL and 3,936 netlist registers without a partner in the ECO
  run, because synthesis did not keep the flip-flops' names. The closure run's synthesis
  names all 13,959 flip-flops for their register bits; the check needs the machine alone
  (Yosys 28 GB and the command 22 GB) and has not run on that netlist yet.
- Clock insertion at the port registers (584 to 599 ps in the ECO run) is read down to its
  parts in the closure run's record; nothing is cut yet.
- The views' slow model differs from flat timing by more than 5 ps at ring_so and
  scan_in (views_readback in signoff/pending).
- The testbench's known gaps and the mutants that no port can show are listed in
  the verification note (Known gaps).

# Kodiak-IME

Kodiak-IME is an HEVC integer motion estimation engine. It searches each 64x64 CTU against
a ±48 by ±32 pixel reference window with a microcoded program of search steps and returns
the best vector and cost of the 33 inter partitions of 21 blocks. It is one flat block,
`kodiak_ime`, in ASAP7 at 1.0 GHz, with 23 SRAM macros and 77,253 standard cells at
synthesis. The RTL is frozen at commit a61c5bc. Its outline, derived in the specification
(Floorplan) from 52% starting utilization at 1.6:1, is a die of 297.65 x 186.84 um
(55,613 um2) around a core of 295.49 x 184.68 um.

The design is not signed off. The first run of the whole flow reached global routing with
no overflow, and its detailed routing had not finished when this was written, so no
sign-off run on a routed layout exists yet. The open items are listed below and in
signoff/pending.

![Floorplan with the power grid](runs/floorplan.png)

## Targets

"First routed run" is the run of record "First routed run and sign-off"; its stages ran
from commits a61c5bc (RTL) to 76185ae (detailed routing).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | global route, propagated clocks, estimated wires: setup -18.1 ps (TNS -633 ps), hold +4.7 ps in func; shift and mbist not timed on it | first routed run, c09970a |
| standard cells | about 50,000 (ceiling 100,000) | 77,253 at synthesis, 8 SAD rows (planned size by unit in the specification) | first routed run, a61c5bc |
| SRAM macros | 23 | 23 | synthesis |
| CTU slot at 16 SAD rows | at most 6,144 cycles | 5,089 (10,178 at 8 rows) | bench test=workload, 7c5d712 |
| step start after a dependent step | at most 16 cycles | 16, asserted in ime_seq | bench test=latency |
| MBIST | under 20,000 cycles, pass or fail per macro | 5,150; each of the 23 macros faulted alone sets its own bit only | bench test=mbist, 7c5d712 |
| scan chains | at most 16, balanced within 5% | 16 chains of 872 to 873 flip-flops | first routed run (global placement), fb22eef |
| outline | 1.6:1, long side east-west, 52% start | core 295.49 x 184.68 um (1.60:1), 51.8% at the floorplan | checks/outline.tcl, first routed run |
| SLVT share | at most 35% of cells | 8.6% at synthesis, 11.5% after global route | checks/slvt_share.tcl, first routed run |
| static IR drop | 3% per rail | not measured on a routed layout; by hand 1.6% over the logic and 5.1% at the store macros (design review DR-16) | specification (Power grid) |
| layers | signals M1-M7, grid M8-M9 | signals M2-M7; grid M1/M2 rails, M8 and M9 straps | flow/pdn.tcl, fb22eef |
| clock slew | at most 60 ps at the typical corner | 55.3 ps worst register clock pin | run record "Clock tree on the placed design" (trial) |
| port register skew | reported | ref 55.7, cur 36.0, res 37.3, ring 67.2 ps; mean insertion 585 to 599 ps | checks/port_skew.tcl, first routed run (global route) |
| sign-off | SIGNOFF PASS in func, shift and mbist | not run on a routed layout | |

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's unit tests, checks
that the case generator reproduces tests/cases, and runs `signoff run --only
lock,design,bench,coverage,mutants` beside the flow through global placement. The
global placement stage fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin. CI then runs `signoff run --early`
and flow/check_floorplan.tcl on a legalized copy of that database. From a clean checkout
it took 1,783 s (30 minutes) at commit 0ee7b35, against the 20 minutes aimed at:
synthesis, floorplan and global placement take about 25 minutes of it, and the mutants
about 25 minutes beside them.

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
shift and mbist modes, each read alone after the clock tree, and the ECO stage repairs the
routed database on its extracted wires ahead of finish, so the final database includes
it. A stage is redone only when the content of its inputs changes. Detailed routing runs
on 12 threads (ROUTE_THREADS) and the other stages on 4 (THREADS).

## Open items

- Detailed routing of the first routed run was stopped before it finished, so there is no
  final database, GDS, hand-off view or sign-off run on a routed layout yet.
  signoff/pending lists each check with its reason and figure so far.
- The grid over the store macro rows misses the 3% drop limit by hand (32 mV for a store
  macro's current along its M9 straps, design review DR-16). The flow's own drop analysis
  agrees with a hand calculation over the rows but cuts some M9 straps at the macro rows,
  so its macro figures are not quoted (run record "Drop analysis at placement against a
  hand calculation").
- Shift-mode hold: the flow repairs hold in func only. With the ring segment's clock now
  joined to the tree after it is built, a clock tree trial reads -113 ps in shift, on the
  three port paths into the first synchronizer stages (run record "Shift-mode hold at the
  ring segment"); the first routed run's tree had -752 ps.
- CI takes 30 minutes from a clean checkout, against the 20 aimed at.
- The testbench's known gaps and the mutants that no port can show are listed in
  the verification note (Known gaps).

# Kodiak-IME

Kodiak-IME is an HEVC integer motion estimation engine. It searches each 64x64 CTU against
a ±48 by ±32 pixel reference window with a microcoded program of search steps and returns
the best vector and cost of the 33 inter partitions of 21 blocks. It is one flat block,
`kodiak_ime`, in ASAP7 at 1.0 GHz, with 23 SRAM macros and 77,253 standard cells at
synthesis. The RTL is frozen at commit a61c5bc. Its outline, derived in the specification
(Floorplan) from 52% starting utilization at 1.6:1, is a die of 297.65 x 186.84 um
(55,613 um2) around a core of 295.49 x 184.68 um.

The design is not signed off, and no routed layout or sign-off run on one exists yet. The
second run of the whole flow reached global routing with no overflow and routed in detail
to 121 router markers in 12 iterations, and was then stopped because the constraints
changed under it (run record "Second routed run"). The open items are listed below and in
signoff/pending.

![Floorplan with the power grid](runs/floorplan.png)

## Targets

"Second routed run" is the run of record "Second routed run"; its stages up to global
routing ran from commit 29f8bdc (RTL a61c5bc) and detailed routing from 1d32902. "First
routed run" is the run of record "First routed run and sign-off" (commits a61c5bc to
76185ae).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, hold at FF | global route, propagated clocks, estimated wires, one corner a session: setup -16.2 ps in func and mbist, hold +5.0 ps in func and mbist and -6.4 ps in shift (one SI path) | second routed run, 29f8bdc |
| standard cells | about 50,000 (ceiling 100,000) | 77,253 at synthesis, 8 SAD rows (planned size by unit in the specification) | first routed run, a61c5bc |
| SRAM macros | 23 | 23 | synthesis |
| CTU slot at 16 SAD rows | at most 6,144 cycles | 5,089 (10,178 at 8 rows) | bench test=workload, 7c5d712 |
| step start after a dependent step | at most 16 cycles | 16, asserted in ime_seq | bench test=latency |
| MBIST | under 20,000 cycles, pass or fail per macro | 5,150; each of the 23 macros faulted alone sets its own bit only | bench test=mbist, 7c5d712 |
| scan chains | at most 16, balanced within 5% | 16 chains of 872 to 873 flip-flops; shift simulation passes through all 16 on the placed database | flow/check_floorplan.tcl and checks/scan_shift.py, second routed run, 29f8bdc |
| outline | 1.6:1, long side east-west, 52% start | core 295.49 x 184.68 um (1.60:1), 51.8% at the floorplan | checks/outline.tcl, first routed run |
| SLVT share | at most 35% of cells | 8.6% at synthesis, 11.5% after global route | checks/slvt_share.tcl, first routed run |
| static IR drop | 3% per rail | not measured on a routed layout; floorplan trial of the macro rows' M8 buses 12.1 mV (1.9%) VDD and 18.0 mV (2.9%) VSS at the worst macro with macro currents alone | design review DR-16, 942a68d |
| layers | signals M1-M7, grid M8-M9 | signals M2-M7; grid M1/M2 rails, M8 and M9 straps | flow/pdn.tcl, 942a68d |
| clock slew | at most 60 ps at the typical corner | 55.3 ps worst register clock pin | run record "Clock tree on the placed design" (trial) |
| port register skew | reported | ref 55.7, cur 36.0, res 37.3, ring 67.2 ps; mean insertion 585 to 599 ps | checks/port_skew.tcl, first routed run (global route) |
| die area | at most 55,613 um2 (locked goal) | 55,613 um2 (297.65 x 186.84 um) | floorplan, second routed run |
| sign-off | SIGNOFF PASS in func, shift and mbist | not run on a routed layout; early run on the global placement passes lock, placement, exceptions, constrained and sdc | signoff run --early, 837091d |

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's unit tests, checks
that the case generator reproduces tests/cases, and runs `signoff run --only
lock,design,bench,coverage,mutants` beside the flow through global placement. The
global placement stage fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply pin. CI then runs `signoff run --early`
and flow/check_floorplan.tcl on a legalized copy of that database. From a clean checkout it
took 1,938 s (32 minutes) at commit fb2f30d, against the 20 minutes aimed at, with another
run of the flow on 4 threads sharing the machine. Synthesis took 10 minutes, the floorplan 3,
global placement on 8 threads 12, and the early run and the floorplan check 9. The mutants
took 22 minutes beside them.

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

- No routed layout yet. The second routed run's detailed routing came down to 121 markers
  in 12 iterations (2 hours 17 minutes on 12 threads), the last ones at the double-width
  clock trunk's vias, and was stopped when the constraints changed. The trunk now keeps
  the default width. The next run starts from the floorplan. signoff/pending lists each
  check with its reason and figure so far.
- The grid over the macro rows: with the M8 buses across the channels the floorplan trial
  reads 18.0 mV on VSS at the worst macro with the macro currents alone, above the 15.1 mV
  aimed at. A grid with the M9 pitch tied to the bumps read 12.7 mV in a trial but needs
  41% more stacks through M3 to M7 (design review DR-16, DR-18, DR-19).
- Hold in shift: the test-mode hold stages met shift hold after the clock tree, and global
  route read -6.4 ps on one SI path, which the ECO stage's shift session is there to
  repair on the routed database. It has run only on a global-route database.
- CI takes 32 minutes from a clean checkout (rehearsal at fb2f30d, with another flow run beside it), against the 20 aimed at. Eight threads did not shorten global placement on the shared machine (726 s, against 687 s on 4 threads alone).
- The testbench's known gaps and the mutants that no port can show are listed in
  the verification note (Known gaps).

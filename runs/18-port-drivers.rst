Timing model at the outputs and the port round
==============================================

The own check views_readback failed in the clean-checkout run at f8cacd9 (run record
"Clean-checkout run with the clock round and the edge-fed bump pattern") at two outputs:
the slow model's setup slack at ref_ready read -248.1 ps against -256.7 ps in flat
timing, and at ring_so 5,537.1 ps against 5,527.9 ps, beyond its 5 ps tolerance.
Both sides are timed from the clock port with the func SDC's port budgets, without derates
or driving cells, at SS: the model side is the slow Liberty model in a wrapper, the flat
side the final netlist with its SPEF. With the views' earlier measures in place (one corner a
session, an SDC without set_driving_cell), every other port was within 5 ps.

Diagnosis
---------

For each output, OpenSTA's write_timing_model, as its source reads, builds
the clock-to-output table on the load axis of the driver cell's own delay table: the
block's arrival at the port, with the driver's delay moved along that axis from the load
that the block saw to the top's load. The wire of the port net, and any loads inside the
block on it, are not on that axis. Where the port net runs back into the core, the model
therefore departs from flat timing at the top's load.

The release run's databases (clean clone of commit d775d98, below) were read in scratch
sessions that are not part of the repository: OpenROAD at SS alone, with the same port
budgets from the clock ports, flat timing at each output, then write_timing_model; OpenSTA
then timed the model in a wrapper under the same SDC. At the clock tree, with placement
estimates, ring_so's driver was a BUFx2 137 um from the pin. Flat timing::

      Cap    Slew   Delay    Time   Description
            18.27    0.00  243.36 ^ ring_so$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
     2.48   51.58   94.36  337.72 v ring_so$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
     1.34   23.61   20.41  358.13 ^ _067848_/Y (INVx2_ASAP7_75t_R)
    23.76  150.75   67.79  425.92 ^ place11066/Y (BUFx2_ASAP7_75t_L)
           205.31   46.58  472.50 ^ ring_so (out)

and the model's rising arc for the same output::

    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
    values("476.67847,480.86115,488.49191,503.31201,532.69000,591.29993,708.41486");

At the port's 10 fF the table gives about 499 ps against the flat 472.5 ps: the model reads
26.9 ps less slack.

The views of the release run's detailed-route database, written by the committed views
scripts into a scratch folder (VIEWS_DB and VIEWS_SPEF on that database and its extracted
parasitics) and read by checks/views_readback.py, already show the final run's miss, at
the same two outputs, before any ECO round::

    readback boundary setup: slow model -304.7 ps vs flat -307.1 ps (res_valid worst of 22 port names); 2 differ by more than 5 ps: ref_ready -246.7 vs -255.3, ring_so 5530.6 vs 5521.9: FAIL

Those two have the longest port nets of all outputs, 144 and 137 um from their drivers
to their pins. With estimated wires the model errs to the pessimistic side; with the
extracted wires of the final run it erred 8.6 and 9.2 ps to the optimistic side. Either way
the error follows the port net's wire: the res_data outputs, each driven by an inverter
about 2 um from its pin, agreed within 3 ps at the clock tree.

Fix
---

A port round after the clock round (``make eco5``, flow/eco_ports.tcl): a
BUFx4_ASAP7_75t_R at each output pin that drives the port alone (insert_buffer
-load_pins on the port), legalized with every other cell locked; the nets that changed
lose their wires and get new global routes. An output already driven alone by a cell of
that size, in any threshold voltage, within 5 um of its pin is left as it is. A func
session then swaps threshold voltages and adds hold buffers on the clock round's
extracted wires (ECO_VT_ONLY), and the ECO route sessions route the changed nets.

The port session run on a copy of the release run's global-route database, then the same
scratch comparison with global-route estimates on both sides (69 timed outputs, scan_out
untimed in func):

==============  ==================  ============  ==============  ==============
output          driver before       farthest pin  model - flat    model - flat
                                    on net, um    before, ps      after, ps
==============  ==================  ============  ==============  ==============
ring_so         BUFx2_ASAP7_75t_L   137.4         -26.9           -1.3
res_first       INVx1_ASAP7_75t_L   18.6          -23.1           -1.3
res_data[1]     INVx1_ASAP7_75t_L   10.8          -15.9           -1.6
cur_ready       BUFx2_ASAP7_75t_L   64.7          -13.6           -1.5
res_data[2]     INVx1_ASAP7_75t_L   8.2           -13.0           -1.5
ref_ready       BUFx3_ASAP7_75t_L   144.2         -10.1           -1.6
res_valid       BUFx2_ASAP7_75t_L   18.3          -9.7            -1.5
all 69          --                  --            36 beyond 5 ps  worst 2.0
==============  ==================  ============  ==============  ==============

The session added 85 drivers (every output: none was yet driven by a BUFx4 at the pin at
that stage) and left 170 nets to route. The new stage costs the outputs time where a weak
cell drives a long wire into the new buffer. Under the func SDC, with the tree propagated
and global-route estimates, the worst output slack at SS fell from +206.8 ps (res_valid)
to +135.1 ps (ref_ready, from +252.7 ps); ring_so lost 132.9 ps of its 5.7 ns.

The round's first two sessions were then run by hand, with the Makefile's settings, in a
scratch folder on a copy of the release run's detailed-route database and its extracted
parasitics standing in for the clock round's: the port session added the same 85 drivers
(170 nets to route), and the func session (flow/eco.tcl, ECO_VT_ONLY) read them through
the parasitics link and went from setup -14.3 ps and hold -11.0 ps at its start (that
database has had no ECO round yet) to +5.0 ps and +5.0 ps, leaving 533 nets to route. Its
route session was stopped 6 minutes into the router's first pass: beside the release run's
own ECO route, the machine's memory was full (45 of 47 GB in use).

Not yet run: the port round on the clock round's routed database, its route and
extraction, and views_readback on the result. That is part of the release run below.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` was started on a fresh clone of commit d775d98
with an empty build folder, on a replaced machine whose stages ran about 1.5 times slower
than before (synthesis 453 s against 326 s). Every stage figure so far equals that of the
clean-checkout run at f8cacd9, whose stage inputs are the same:

==============  ======  ======  ======  =====  ========
stage           time    setup   TNS     hold   area um2
==============  ======  ======  ======  =====  ========
synthesis       453 s   n/a     n/a     n/a    n/a
floorplan       241 s   n/a     n/a     n/a    n/a
global place    553 s   n/a     n/a     n/a    n/a
placement       608 s   +1.1    0       +32.9  29,369.8
clock tree      1,367 s -11.3   -343.4  -17.6  30,085.3
shift hold      176 s   n/a     n/a     +5.0   30,093.8
mbist hold      134 s   n/a     n/a     +5.0   30,095.4
global route    975 s   -8.7    -85.9   +5.0   30,124.4
==============  ======  ======  ======  =====  ========

During detailed routing the clone was moved to the commit that adds the port round
(556d205), and later to the commits after it, which change documents and signoff/pending
only. The port round's commit changes no input of any stage up to the clock round, so make
keeps their results;
its finish stage reads the port round's database, so the first make stops there, and
``make signoff SIGNOFF_ARGS=--record`` is started again in the same clone to run the port
round, finish, views, own checks and the sign-off command. Further stage times: detailed
route 6,152 s, extraction 83 s, the ECO hold sessions in shift 505 s and mbist 428 s (with
134 s and 101 s of extraction after each), the func session 588 s; the run was in the first ECO round's route sessions
when this record was written.

Release run from a clean checkout
=================================

We ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit d775d98 with an
empty build folder, on 4 threads (detailed routing and the ECO router on 12), from
2026-12-22 18:15 UTC. During detailed routing the clone was moved to commit 556d205, which
adds the port round (``make eco5``) and changes no input of the stages before it. It was
then moved to the commits after it up to 5709715, which change documents and
signoff/pending only (run record "Timing model at the outputs and the port round"). The
make was stopped at 01:55 UTC, in the third ECO round's route sessions. The
same command on the same build folder went on at 02:29 UTC. It found every finished stage's
content stamp unchanged (21 stages), routed the third round again from its func session's
database, and went on from there. So the release commit is 5709715: every stage's inputs
are those of that commit, and every result was built from an empty folder.

Own checks
----------

After the views, every own check passed: views_readback (the slow model's setup at the
ports within 5 ps of flat timing, worst cur_ready at -342.0 against -342.3 ps), scan_shift
(16 chains, the first bit out after 872 or 873 edges), xcheck (no unknown control output
after reset over 5,016 core cycles), chains (16 of 872 to 873 flip-flops, spread 0.11%,
scan wire 3.0% of a random order, none ending on a synchronizer's first stage),
slvt_share (8,899 of 90,886 standard cells, 9.8%), outline (core 1.600:1, 52.0% at the
floorplan), test_figures and port_skew.

Sign-off
--------

The sign-off command then ran alone at -j 8 (6,663 s, 32 GB of swap on the machine) and
gave::

    SIGNOFF PASS kodiak_ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ==================================  ==================================
mode       setup, worst of SS / TT / FF        hold, worst of SS / TT / FF
=========  ==================================  ==================================
func       +5.0 / +143.4 / +211.1 ps           +8.4 / +7.5 / +3.2 ps
mbist      +5.0 / +143.4 / +211.1 ps           +8.4 / +7.5 / +3.2 ps
shift      +2,447.1 / +3,303.9 / +3,801.7 ps   +3.0 / +6.6 / +3.2 ps
=========  ==================================  ==================================

* Worst setup path at SS: cur_valid to seq.gap_count[1]; worst hold at FF:
  compare.part_cost_carry[295] to best_result[504]; in shift, scan_in[15] to
  cfg.request_data[29] at SS (+3.0 ps). Outputs: setup +191.0 ps at SS (cur_ready), hold
  +110.0 ps.
* Static drop: 19.5 mV (2.78%) on VDD at the code store, 14.7 mV (2.10%) on VSS at vstore
  bank 0, over 55 and 70 M9 pins. Power 157.6 mW at TT on test=workload.
* Clocks: slew 55.7 ps worst at TT (pe_array.shadow[1177], 0 of 13,959 pins over 60 ps).
  Skew at the 391 clk port registers 36.0 ps at SS (vstore.read_data[82] at 608.1 ps against
  a mean of 572.1 ps), 31.8 ps at TT and 30.5 ps at FF; ring_clk 3.3 ps.
* Electrical: worst slew 316 ps at SS against 320 ps, worst load 12.6 fF against 23.0 fF,
  no port without a buffer.
* drc ran the kit's 258 rules on 114 of the die's 570 windows, which the command draws;
  its 50,277 markers lie in 19 rules that stock blocks break too, and none outside them. lvs
  traced 92,293 nets with no open or short (the kit has no device extraction).
* rtl: 16 of 44,215 compare points rest on 20,000 random cycles, the rest are proved.
* Cells: 78,221 at synthesis, 90,886 standard cells in the final database (30,171.6 um2 of
  cells and macros), 795,149 um of wire.

Release bars
------------

On the same build folder, after the run, ``signoff run signoff/kodiak_ime.toml -j 8
--release --out build/signoff_release`` ran alone from 10:07 UTC on 2026-12-23 (6,311 s),
in the clone at 5709715 with runs/signoff.csv as the release run had recorded it. It gave::

    SIGNOFF PASS kodiak_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared runs/signoff.csv with the run (19 of 19 items). Of its 107
figures, only the RTL simulation's run time (27.9 s against 34.7 s) differs from the
release run's report. Release 1.0 is commit 5709715, marked by the tag v1.0.

Flow results
------------

Every stage up to the clock round gave the clean-checkout run's figures at f8cacd9 to the
tenth of a picosecond (run record "Clean-checkout run with the clock round and the
edge-fed bump pattern").

================  =========  ==============================================================
stage             time       result
================  =========  ==============================================================
synthesis         453 s      78,221 cells (sign-off synth_cells)
floorplan         241 s      core 295.49 x 184.68 um, 52.0%; 55 VDD and 70 VSS pins
global placement  553 s
placement         608 s      setup +1.1 ps, hold +32.9 ps, 29,369.8 um2; the flow's drop
                             analysis 5.22% VDD and 5.57% VSS (pending row ir_drop_early)
clock tree        1,367 s    setup -11.3 ps (TNS -343 ps), hold -17.6 ps
shift, mbist hold 310 s      hold +5.0 ps in each
global route      975 s      overflow 0, setup -8.7 ps (TNS -86 ps), hold +5.0 ps
detailed route    6,235 s    0 markers, 0 antenna violations, setup -15.8 ps; extraction
                             83 s of the time
ECO, shift/mbist  1,168 s    shift hold -13.2 to +5.0 ps, mbist hold -10.7 to +5.0 ps
ECO round 1       6,910 s    func session -73.4 to +5.4 ps; 785 nets routed, 0 markers
ECO round 2       4,275 s    func session -10.6 to +5.0 ps; 68 nets, 0 markers
ECO round 3       4,993 s    func session -7.2 to +5.5 ps; 92 nets, 0 markers (second
                             attempt; the first was stopped with the session)
clock round       4,424 s    3 leaf drivers to SLVT at TT, 23 late buffers at SS (-0.0 /
                             +8.7 ps); func session +5.5 / +5.0 ps; 28 nets, 0 markers
port round        4,309 s    69 port drivers added (16 outputs already driven so); func
                             session +5.3 / +5.0 ps, nothing to change; 139 nets, 0 markers
finish            800 s      func setup +5.3 ps, hold +4.9 ps; shift hold +4.9 ps; mbist
                             setup +5.3 ps, hold +4.9 ps; 30,171.6 um2
================  =========  ==============================================================

Each round's time includes the extraction of its result. The ECO route sessions'
own reports (setup -17.8 ps in rounds 2 to 5) use estimated wires for the nets that they
routed again; the func session of the next round and the finish stage read extracted wires.

Run time on this machine: flow stages 37,621 s (10 hours 27 minutes, without the third
round's first, stopped attempt), views 956 s, own checks about 30 minutes, sign-off
6,663 s. The layout pictures in runs/ were drawn from this run's final GDS.

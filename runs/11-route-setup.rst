Detailed routing set-up
=======================

The first routed run spent 48 minutes and 35 GB in the router's first iteration and left
33,959 markers, most of them M2 end-of-line keep-out, rechecks and shorts. We compared its
set-up with the platform's own flow and changed what differed, then repeated the global
and detailed route on the same clock-tree database (commit 76185ae's placement, 8
threads) to see what the changes gained before the next whole run.

What differed
-------------

* Decap and fill of three flavours were placed ahead of the router. The router then
  scanned 254,205 instances in pin access instead of 98,019. The platform's flow fills
  after routing, and the route stage now does the same (commit 29f8bdc).
* The global router derated every layer by the stock 0.25, while M2 and M3 carry the pin
  access and held 31% of the demand each, and M5 to M7 were under a fifth used. The route
  stage now derates M2 by 0.45, M3 by 0.35, M4 by 0.25 and M5 to M7 by 0.2.
* The maze log of the router (``-output_maze``) was written. It is a debug output and is
  no longer asked for.
* The rails' stacks to M9 stand under every M9 strap, every 10.1 um. The platform's grid
  has stacks to M5 every 5.4 um, so ours are half as dense on M3 and M4 and reach three
  layers higher. They were left as they are.

A heavier derating of M2 (0.6) and M3 (0.45) was also tried. The global router was still
removing overflow after 22 extra iterations, against 6 for the chosen one, and was
stopped.

Results
-------

===============================  ===============  ===============
figure                           first run        new set-up
===============================  ===============  ===============
instances seen by the router     254,205          98,019
pin access                       8 min 53 s       10 min 7 s
M2 demand, global route          300,706 (30.6%)  234,439 (33.2%)
global route extra iterations    8                6
iteration 0 time                 48 min 23 s      47 min 2 s
iteration 0 markers              33,959           27,012
M2 end-of-line keep-out          11,053           8,652
M2 shorts                        3,108            1,832
peak memory                      35.1 GB          33.7 GB
===============================  ===============  ===============

The pin access of the new set-up ran beside two other jobs, so its time is not a fair
comparison.

The changes cut the markers by a fifth but left the time of an iteration and its memory
where they were, so neither the fill nor the derating was the cause of the slow first
iteration, and that cause is still not known. The router's progress was even across the die (10% of the
workers every four to five minutes), with no tail of slow workers at the macros or
channels. Iteration 1 of the test started at the same rate (10% in 6 minutes).

The whole run therefore uses the new set-up on twelve threads, since nothing else heavy
runs beside the router, and the marker report of each fifth iteration is kept.

Not run
-------

No marker report was written in the test, because the report of an iteration is written
only after it, so the place of the M2 markers is not known. A grid without the stacks
through M6 and M7 was not tried.

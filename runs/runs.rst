Runs
====

Each run that decided something has a record of its own, named in the last column by its
title. The commit column gives the commit whose files the run used. Timing is setup and hold at the slow corner in func mode, with ideal clocks before
the clock tree and propagated clocks after it. Overflow is the global placer's final overflow. Area is cells and macros in
um2. DRC is the count of the flow's router markers after detailed routing. Sign-off rows give the command's
worst setup at the slow corner and worst hold at the fast corner over all modes.

=====================  ============  ======  ======  =====  ========  ===  ======  =======  =====================================================
run                    stage         WNS ps  TNS ps  hold   overflow  DRC  area    commit   record
=====================  ============  ======  ======  =====  ========  ===  ======  =======  =====================================================
SAD_ROWS 16 and 8      synthesis     n/a     n/a     n/a    n/a       n/a  27,406  791bb04  First synthesis and the SAD_ROWS choice
16 rows, first flow    placement     -6.3    -12     +41.2  n/a       n/a  29,726  9e7c731  Placement at 8 SAD rows
8 rows                 placement     -63.4   -783    +40.6  0.099     n/a  29,454  9e7c731  Placement at 8 SAD rows
drop analysis          placement     n/a     n/a     n/a    n/a       n/a  n/a     329d828  Power grid drop at placement
8 rows, row copies     placement     +0.66   0       +38.8  0.099     n/a  29,352  329d828  Placement with per-row select copies
committed flow, no M8  placement     -0.48   -0.48   +39.2  n/a       n/a  29,371  381d741  Placement with per-row select copies
tree trial             clock tree    -2.7    -9.2    +0.4   n/a       n/a  30,248  d29f4a6  Clock tree trial
grid trials            floorplan     n/a     n/a     n/a    n/a       n/a  n/a     fb22eef  Power grid with M8 straps
drop on a small case   placement     n/a     n/a     n/a    n/a       n/a  n/a     8ab5c7c  Drop analysis at placement against a hand calculation
first routed flow      synthesis     n/a     n/a     n/a    n/a       n/a  26,922  a61c5bc  First routed run and sign-off
first routed flow      placement     +0.5    0       +31.2  n/a       n/a  29,342  fb22eef  First routed run and sign-off
first routed flow      clock tree    -138.4  -6,152  -0.2   n/a       n/a  30,007  00cb307  Clock tree on the placed design
first routed flow      global route  -18.1   -633    +4.7   0         n/a  30,059  c09970a  First routed run and sign-off
first routed flow      detail route  n/a     n/a     n/a    n/a       n/a  n/a     76185ae  First routed run and sign-off
segment clock fix      clock tree    -30.2   -2,234  -3.6   n/a       n/a  30,032  499d4b7  Shift-mode hold at the ring segment
route set-up test      detail route  n/a     n/a     n/a    0         n/a  n/a     29f8bdc  Detailed routing set-up
second routed flow     placement     +0.5    0       +31.2  n/a       n/a  29,342  29f8bdc  Second routed run
second routed flow     clock tree    -30.2   -2,234  -3.6   n/a       n/a  30,032  29f8bdc  Second routed run
second routed flow     shift hold    n/a     n/a     +5.0   n/a       n/a  30,063  29f8bdc  Second routed run
second routed flow     global route  -9.3    -235    +5.0   0         n/a  30,105  29f8bdc  Second routed run
second routed flow     detail route  n/a     n/a     n/a    n/a       121  n/a     1d32902  Second routed run
restart                clock tree    -23.5   -2,324  -4.2   n/a       n/a  30,032  fb2f30d  Second routed run
restart                global route  -14.3   -560    +2.8   0         n/a  30,095  fb2f30d  Second routed run
routed run             global route  -14.3   -560    +2.8   0         n/a  30,095  6184f44  Routed run and first sign-off
routed run             detail route  -14.3   -560    +2.8   n/a       0    30,095  6184f44  Routed run and first sign-off
routed run             ECO, finish   -1.9    -2.3    +4.6   n/a       0    30,120  6184f44  Routed run and first sign-off
routed run             sign-off      -1.9    -2.3    +4.0   n/a       0    30,120  6184f44  Routed run and first sign-off
ECO run                ECO, finish   -1.5    -1.5    +4.2   n/a       0    30,132  f721ae7  ECO for port buffers, slew and setup margin
ECO run                sign-off      -1.5    -1.5    +4.2   n/a       0    30,132  f721ae7  ECO for port buffers, slew and setup margin
closure run            synthesis     n/a     n/a     n/a    n/a       n/a  27,012  8c47388  Closure run: register names, supply feed points, scan hold and clock wires
closure run            placement     +1.1    0       +32.9  n/a       n/a  29,370  8c47388  Closure run: register names, supply feed points, scan hold and clock wires
closure run            clock tree    -11.3   -343    -17.6  n/a       n/a  30,085  8c47388  Closure run: register names, supply feed points, scan hold and clock wires
closure run            global route  -8.7    -86     +5.0   0         n/a  30,124  8c47388  Closure run: register names, supply feed points, scan hold and clock wires
closure run            detail route  -15.8   -122    +5.0   n/a       0    30,124  8c47388  Closure run: register names, supply feed points, scan hold and clock wires
closure run            ECO           n/a     n/a     n/a    n/a       307  n/a     a0ec90a  Closure run: register names, supply feed points, scan hold and clock wires
ECO rounds             ECO 1         -10.6   -79.4   +4.3   n/a       0    30,162  f4f3713  ECO route sessions and further func rounds
ECO rounds             ECO 2         -7.2    -14.6   +4.7   n/a       0    30,163  a0b83fc  ECO route sessions and further func rounds
ECO rounds             ECO 3, sizes  -6.3    -10.7   +4.8   n/a       0    30,164  92c3c0c  ECO route sessions and further func rounds
ECO rounds             ECO 3, Vt     +3.0    0       +4.8   n/a       0    30,164  c85797e  ECO route sessions and further func rounds
ECO rounds             sign-off      +3.0    0       +3.2   n/a       0    30,164  c85797e  ECO route sessions and further func rounds
clean checkout         placement     +1.1    0       +32.9  n/a       n/a  29,370  f8cacd9  Clean-checkout run with the clock round and the edge-fed bump pattern
clean checkout         detail route  -15.8   -122    +5.0   n/a       0    30,124  f8cacd9  Clean-checkout run with the clock round and the edge-fed bump pattern
clean checkout         clock round   -0.0    -0.0    +8.7   n/a       n/a  30,164  f8cacd9  Clean-checkout run with the clock round and the edge-fed bump pattern
clean checkout         finish        +5.3    0       +5.0   n/a       n/a  30,165  f8cacd9  Clean-checkout run with the clock round and the edge-fed bump pattern
release run            placement     +1.1    0       +32.9  n/a       n/a  29,370  d775d98  Timing model at the outputs and the port round
release run            clock tree    -11.3   -343    -17.6  n/a       n/a  30,085  d775d98  Timing model at the outputs and the port round
release run            global route  -8.7    -86     +5.0   0         n/a  30,124  d775d98  Timing model at the outputs and the port round
release run            detail route  -15.8   -122    +5.0   n/a       0    30,124  d775d98  Release run from a clean checkout
release run            ECO 1         -10.6   -79.4   +4.3   n/a       0    30,162  5709715  Release run from a clean checkout
release run            ECO 2         -7.2    -14.6   +4.7   n/a       0    30,163  5709715  Release run from a clean checkout
release run            clock round   -0.0    -0.0    +8.7   n/a       n/a  30,164  5709715  Release run from a clean checkout
release run            port round    +5.3    0       +5.0   n/a       0    30,172  5709715  Release run from a clean checkout
release run            finish        +5.3    0       +4.9   n/a       n/a  30,172  5709715  Release run from a clean checkout
release run            sign-off      +5.0    0       +3.0   n/a       0    30,172  5709715  Release run from a clean checkout
release run            release bars  +5.0    0       +3.0   n/a       0    30,172  5709715  Release run from a clean checkout
baseline rebuild       detail route  -15.8   -122    +5.0   n/a       0    30,124  786d2ff  Single ECO round, clock trunk and stack rows
one ECO round          ECO           +5.4    0       +5.0   n/a       0    30,153  ae436bf  Single ECO round, clock trunk and stack rows
one ECO round          finish        +2.7    0       +4.4   n/a       n/a  30,153  ae436bf  Single ECO round, clock trunk and stack rows
development run        placement     -2.7    -5      +58.5  n/a       n/a  29,412  335d4cc  Single ECO round, clock trunk and stack rows
development run        clock tree    -2.9    -4      +4.6   n/a       n/a  30,146  335d4cc  Single ECO round, clock trunk and stack rows
development run        global route  -1.2    -4      +4.7   0         n/a  30,194  335d4cc  Single ECO round, clock trunk and stack rows
development run        detail route  -7.8    -13     +4.7   n/a       0    30,194  335d4cc  Single ECO round, clock trunk and stack rows
1.1 run                placement     -2.8    -5      +58.7  n/a       n/a  29,410  272c8b2  Release 1.1 from one clean-checkout run
1.1 run                clock tree    -1.0    -2      +5.0   n/a       n/a  30,144  272c8b2  Release 1.1 from one clean-checkout run
1.1 run                global route  -5.1    -38     +2.3   0         n/a  30,199  272c8b2  Release 1.1 from one clean-checkout run
1.1 run                detail route  n/a     n/a     n/a    n/a       0    30,199  272c8b2  Release 1.1 from one clean-checkout run
1.1 run                ECO           +5.2    0       +5.0   n/a       0    30,211  272c8b2  Release 1.1 from one clean-checkout run
1.1 run                finish        +2.3    0       +3.9   n/a       n/a  30,211  272c8b2  Release 1.1 from one clean-checkout run
1.1 run                sign-off      +2.3    0       +3.9   n/a       0    30,211  272c8b2  Release 1.1 from one clean-checkout run
=====================  ============  ======  ======  =====  ========  ===  ======  =======  =====================================================

Kodiak-IME interface
====================

The engine has three valid/ready links on clk, a register ring on its own clock, a test
port and two resets. All outputs come from flip-flops, through at most one gate. Function, sizes and
timing are given in the Kodiak-IME specification.

Ports
-----

=============  ====  =====  =========  ======================================================
port           dir   width  clock      function
=============  ====  =====  =========  ======================================================
clk            in    1                 core clock, 1 GHz
rst_n          in    1      async      core reset, active low
ref_valid      in    1      clk        reference beat valid
ref_data       in    128    clk        16 pixels of 8 bits, pixel i in bits 8i+7:8i
ref_first      in    1      clk        first beat of a CTU's window
ref_ready      out   1      clk        engine takes the beat
cur_valid      in    1      clk        current beat valid
cur_data       in    128    clk        16 pixels of 8 bits, pixel i in bits 8i+7:8i
cur_first      in    1      clk        first beat of a CTU's current block
cur_ready      out   1      clk        engine takes the beat
res_valid      out   1      clk        results beat valid
res_data       out   64     clk        two results (see Results)
res_first      out   1      clk        first beat of a CTU's results
res_ready      in    1      clk        consumer takes the beat
ring_clk       in    1                 ring clock, 100 MHz, asynchronous to clk
ring_rst_n     in    1      async      ring reset, active low
ring_si        in    1      ring_clk   ring serial input
ring_so        out   1      ring_clk   ring serial output
ring_shift     in    1      ring_clk   shift the ring frame by one bit
ring_update    in    1      ring_clk   take the frame as a request
scan_mode      in    1      static     scan mode; the ring segment runs on clk
scan_en        in    1      clk        scan shift enable
scan_in        in    16     clk        scan chain inputs
scan_out       out   16     clk        scan chain outputs, low unless scan_mode is high
=============  ====  =====  =========  ======================================================

Links
-----

A beat is transferred on a rising edge of clk at which valid and ready are both high.
A sender must hold valid, data and the first marker stable from the cycle in which it
raises valid until the beat is transferred. The engine's ready may rise and fall in any
cycle, and never depends combinationally on an input.

Reference link
~~~~~~~~~~~~~~

A window is 1,280 beats. Beat ``n`` carries strip s = n / 128 and row y = n mod 128,
window pixels (16s + i, y) for i = 0 to 15. The first beat of each window has ref_first
high. The link is ready in every cycle of a window load once its first beat is taken.

Current link
~~~~~~~~~~~~

A CTU is 256 beats. Beat ``j`` carries CTU row j / 4 and columns 16(j mod 4) + i for
i = 0 to 15. The first beat has cur_first high. The engine takes one beat every fourth
cycle at most.

First beats
~~~~~~~~~~~

After a CTU's 1,280 and 256 beats both readys stay low until its program ends; the engine
is between CTUs from then until the next take. Between CTUs, a beat without its first
marker is dropped (taken and discarded, at most one every other cycle). A first beat waits
until a first beat is also waiting on the other link, and the two are taken in the same
cycle, which starts the CTU. Inside a CTU the engine counts beats and ignores first
markers, but a sender marks only the first beat of a CTU, since after a core reset the
engine takes any marked beat as a first beat.

Results link
~~~~~~~~~~~~

Each CTU gives 347 beats. Beat ``m`` carries result 2m in res_data[31:0] and result 2m+1
in res_data[63:32], results being numbered 33 b + p for block ``b`` and partition ``p``.
Beat 346 carries result 692 and zeros above it. res_first is high on beat 0. While
res_ready is low, res_valid and the beat are held.

=========  ========  ===================================================
bits       field     meaning
=========  ========  ===================================================
31:13      cost      19 bits, 0x7FFFF for a block that no step searched
12:6       vx        vector x in pixels, two's complement, -48 to +47
5:0        vy        vector y in pixels, two's complement, -32 to +31
=========  ========  ===================================================

Partitions
~~~~~~~~~~

Array rows and columns are counted from the top left. Every block has these 33
partitions, in this order.

=========  ============  ========================================================
index      size          place
=========  ============  ========================================================
0          16x16         whole
1, 2       16x8          upper, lower
3, 4       8x16          left, right
5, 6       16x4, 16x12   upper 4 rows, lower 12 rows
7, 8       16x12, 16x4   upper 12 rows, lower 4 rows
9, 10      4x16, 12x16   left 4 columns, right 12 columns
11, 12     12x16, 4x16   left 12 columns, right 4 columns
13 to 16   8x8           upper left, upper right, lower left, lower right
17 to 32   8x4, 4x8      in 8x8 number n = 0 to 3 (order as 13 to 16), indices
                         17 + 4n to 20 + 4n: upper 8x4, lower 8x4, left 4x8,
                         right 4x8
=========  ============  ========================================================

Register ring
-------------

The ring segment is a 56-bit shift register on ring_clk between ring_si and ring_so.
At a rising edge of ring_clk with ring_shift high, the frame shifts one place towards
bit 0, ring_si enters bit 55 and ring_so shows bit 0. A frame is therefore sent bit 0
first and read back bit 0 first.

=======  =========  ==================================================
bits     field      meaning
=======  =========  ==================================================
47:0     data       write data, or read data after a read
54:48    address    register address
55       write      1 write, 0 read
=======  =========  ==================================================

At a rising edge with ring_update high and ring_shift low the frame becomes a request,
and the segment's pending bit is set. The request crosses to clk, is performed, and the
acknowledge returns. For a read, the data field is then loaded with the register's value.
The pending bit clears within eight ring_clk cycles of the update while the core runs, so
the next update, or the first shift of a read result, may come at the eighth rising edge of
ring_clk after the update. An update that arrives while a request is pending is ignored and
sets the overrun flag. With ring_shift and ring_update high together the frame shifts and
no request is made.

Every request is performed exactly once, in a clk cycle outside core reset. The core
reset blocks the perform and leaves the acknowledge alone, so across a core reset:

* a request performed before the reset is acknowledged as usual and not performed
  again, and the reset then acts on its effect (hold returns to 1, an MBIST that it
  started is abandoned);
* a request not yet performed when the reset takes effect stays pending through the
  reset and is performed in the first clk cycle after it, so its pending bit clears
  within eight ring_clk cycles of the end of the reset;
* a code read counts as performed when its data returns, and one whose data had not
  returned is issued again after the reset and returns the stored word.

Registers
~~~~~~~~~

=========  =============  ======  ===============================================================
address    name           access  content
=========  =============  ======  ===============================================================
0x00       CONTROL        rw      bit 0 hold (1 after core reset); bit 1 mbist_start, write 1 to
                                  start MBIST, reads 0
0x01       STATUS         ro      see below
0x02       ERROR_CLEAR    w       write 1 to a bit of STATUS[11:8] to clear that flag; reads 0
0x03       CAPABILITY     ro      bits 4:0 SAD_ROWS (8 or 16)
0x04       MBIST_RESULT   ro      bit n set when macro n failed in the last MBIST (see below)
0x20-0x3F  CODE           rw      code word (address - 0x20), bits 45:0
=========  =============  ======  ===============================================================

Other addresses read 0 and ignore writes. Read-only registers ignore writes.

==========  ===================  ===========================================================
STATUS bit  name                 meaning
==========  ===================  ===========================================================
0           idle                 held, no CTU, merge, results burst or MBIST run in
                                 progress
1           hold                 the hold bit
2           mbist_busy           MBIST runs
3           mbist_done           MBIST has run since the last core reset
4           code_loaded          a code word was written since the last MBIST (1 after
                                 core reset)
8           access_refused       sticky: a code read or write arrived while not idle
9           mbist_refused        sticky: mbist_start arrived while not idle
10          hold_refused         sticky: a write cleared hold while code_loaded was 0
11          ring_overrun         sticky: an update arrived while a request was pending
==========  ===================  ===========================================================

Flags 8 to 10 are cleared by a core reset or ERROR_CLEAR. Flag 11 lives in the ring
segment and is cleared by a ring reset, or by the segment itself when it takes a write
to ERROR_CLEAR with bit 11 set.

=============  ==================================================
MBIST bit      macro
=============  ==================================================
0 to 7         horizontal store banks 0 to 7
8 to 15        vertical store banks 0 to 7
16, 17         current store half 0, banks 0 and 1
18, 19         current store half 1, banks 0 and 1
20, 21         results store halves 0 and 1
22             code store
=============  ==================================================

Code word
~~~~~~~~~

========  ============  =================================================
bits      field         meaning
========  ============  =================================================
1:0       rate_shift    rate term scale
5:2       block         16x16 block k, or quadrant in bits 5:4 at 1/4
7:6       subsampling   0 none, 1 1/4, 2 1/16, 3 as none
10:8      slope_ul      upper-left corner slope
13:11     slope_ur      upper-right corner slope
16:14     slope_ll      lower-left corner slope
19:17     slope_lr      lower-right corner slope
24:20     height        half-height in grid steps
30:25     width         half-width in grid steps
36:31     start_y       fixed start y, two's complement
43:37     start_x       fixed start x, two's complement
35:31     start_block   earlier start: block number 0 to 20 (overlaps start_y);
                        bits 43:36 unused
44        start_kind    0 fixed, 1 earlier block
45        last          last step
========  ============  =================================================

A start_block above 20 is taken as an empty table entry, vector (0, 0).

Where requests meet
-------------------

==============================================  ================================================
case                                            outcome
==============================================  ================================================
ring update while a request is pending          ignored, ring_overrun set
code read or write while not idle               refused (a read returns 0), access_refused set
write setting hold while a CTU runs             accepted; the CTU and its results burst finish,
                                                then both readys stay low
CTU first beats waiting in the cycle hold is    hold is sampled one cycle before the take, so a
set                                             CTU already taken runs to completion
write clearing hold with code_loaded 0          refused, hold_refused set, hold stays 1
mbist_start while not idle                      refused, mbist_refused set
mbist_start and hold 0 in one write             the start is refused and mbist_refused set, also
                                                when the hold clear is refused
register write other than CODE while running    accepted (CONTROL, ERROR_CLEAR); read-only ones
                                                ignore it
ring request pending at core reset              performed exactly once: not again if the core
                                                performed it before the reset, otherwise in
                                                the first cycle after the reset ends
ring reset with a request pending               request lost unless the core already performed it
first beat on one link only                     waits; the other link keeps dropping non-first
                                                beats
store writes during the window load             at most two writes and one read per store in a
                                                cycle, never two in one bank
merge and output on the results store           on different halves, never in one macro
merge still running when a step ends            the last point repeats until the merge is done
results half still being sent when the next     the next CTU waits; both readys stay low
CTU needs it
res_ready low                                   res_valid and res_data held; the search goes on
core reset with results not yet sent            any results not yet sent abandoned, res_valid
                                                low; the next burst starts with res_first
beats after a core reset                        both links dropped until both first beats wait
==============================================  ================================================

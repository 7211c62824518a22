Kodiak-IME test modes
=====================

Kodiak-IME has three test features. One March C- controller (``ime_mbist``) tests all 23
SRAM macros at once through the collars in their wrappers, and it is started and read over
the register ring. Every flip-flop is a scan flip-flop, stitched into 16 chains after
global placement. The ring is the configuration port, and in scan mode its flip-flops
shift on clk with the rest of the block. Register fields are defined in the
Kodiak-IME interface (Register ring) and the modes in the Kodiak-IME specification
(Clocks, resets and modes).

================  =======  ================================================================
figure            value    source
================  =======  ================================================================
scan chains       16       flow/kodiak_ime/setup.tcl (scan_chains), stitched in flow/global_place.tcl
longest chain     873      final database, release run, checks/chains.tcl (872 to 873)
MBIST cycles      5150     testbench run test=mbist, FIGURE mbist_cycles
ring frame bits   56       rtl/ime_ring.sv (frame)
================  =======  ================================================================

Register ring
-------------

The ring segment is a 56-bit shift register between ring_si and ring_so. In functional and
MBIST use it runs on ring_clk at 100 MHz, asynchronous to clk. A frame is sent and read
back bit 0 first.

=======  =========  =====================================================
bits     field      meaning
=======  =========  =====================================================
47:0     data       write data, or the register value after a read
54:48    address    register address
55       write      1 write, 0 read
=======  =========  =====================================================

Registers hold at most 46 bits, so bits 47:46 are ignored on a write and read as 0.

A tester or an SoC driver writes a register in three steps:

1. Shift the frame (write bit 1, address, data) into ring_si with ring_shift high for 56
   rising edges of ring_clk.
2. Hold ring_update high and ring_shift low for one rising edge. The frame becomes a
   request and the segment's pending bit is set.
3. Wait: the next update, or the first shift of a read result, may come at the eighth
   rising edge of ring_clk after the update.

A read uses the same three steps with the write bit and the data at 0, and then shifts the
frame out over another 56 edges. ring_so shows bit 0 before the first edge. Bits 47:0 then
hold the register value, and bits 55:48 still hold the read's own write bit and address,
which a driver can check. The next request can be shifted in during those 56 edges.

We drive ring_si, ring_shift and ring_update on the falling edge of ring_clk in the
testbench. The ring ports have 4 ns each way against ring_clk.

The eight-cycle wait holds while the core runs. While the core is in reset, a request stays
pending and is performed after the reset ends. An update that arrives while a request is
pending is ignored and sets ring_overrun (STATUS bit 11), so a driver that may have been
too fast reads STATUS before it trusts a sequence of writes. With ring_shift and
ring_update high together the frame shifts and no request is made.

Segments can be chained ring_so to ring_si, for example the two engines of an encoder.
The driver then shifts one frame per segment, the frame of the segment farthest from it
first, and a single update gives every segment its own request. A segment with nothing to
do can be sent a read of STATUS.

MBIST
-----

Algorithm
~~~~~~~~~

The controller issues one operation per cycle on a registered broadcast bus to all 23
collars. It runs March C- over 256 addresses, once with a solid background and once with a
checkerboard.

=========  ==========  ===================
element    order       operations
=========  ==========  ===================
0          up          w0
1          up          r0, w1
2          up          r1, w0
3          down        r0, w1
4          down        r1, w0
5          up          r0
=========  ==========  ===================

With the solid background, 0 is a word of zeros. With the checkerboard, 0 is a word of
alternating bits that is inverted on odd addresses, and 1 is its complement. The order is
logical, because the kit's macros give no physical map. The code store has 32 words, so
its collar takes part only while the broadcast address is below 32. It sees the same
elements in the same order on its own words.

Each collar puts a 2:1 mux on the macro's ce, we, addr and wdata, selected by the
controller's BIST select register. It builds the expected word from the broadcast bits,
compares its read data one cycle after each read, and sets its own sticky fail flag on a
mismatch. Nothing is added in series with the read data, which only gains the compare as
a load. The controller clears the flags when a run starts and copies the 23 flags into
MBIST_RESULT when it ends. The clear is held high during a core reset, since the collars
have no reset of their own.

Cycle count
~~~~~~~~~~~

Ten operations per address on 256 addresses and two backgrounds take 5,120 cycles, and
starting and finishing add a few more. The testbench measures 5150 cycles from the
ring_clk edge that takes the start request to the first STATUS read that sees the run
finished. The figure thus includes the ring crossing and is resolved to one ring_clk
period (10 cycles). It is about a quarter of the 20,000-cycle power-on budget.

Running MBIST over the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

MBIST starts only while the engine is held and idle, and the links take no beats while it
runs. After a core reset the hold bit is already set, so a power-on self-test can begin
at step 3.

====  ======================  ========  ====================================================
step  request                 value     check
====  ======================  ========  ====================================================
1     write CONTROL (0x00)    0x1       sets hold
2     read STATUS (0x01)                repeat until bit 0 (idle) is 1
3     write CONTROL (0x00)    0x3       keeps hold and sets mbist_start
4     read STATUS (0x01)                repeat until bit 2 (mbist_busy) is 0, then check
                                        bit 3 (mbist_done) is 1 and bit 9
                                        (mbist_refused) is 0
5     read MBIST_RESULT                 0 when every macro passed, see the map below
      (0x04)
6     write CODE (0x20 on)    program   sets code_loaded (STATUS bit 4)
7     write CONTROL (0x00)    0x0       clears hold, the engine takes the next CTU
====  ======================  ========  ====================================================

Note that the poll in step 4 must wait for mbist_busy to fall, because mbist_done stays
set from any earlier run since the last core reset. A start is refused, and mbist_refused
set, when the engine is not idle or when the same write has hold 0. After a run the
stores hold March data. The window, current and results stores are rewritten by the next
CTU, but the code store is not, so a write that clears hold is refused (hold_refused,
STATUS bit 10) until a code word has been written. Flags 8 to 10 are cleared by writing
ERROR_CLEAR (0x02) with the same bits set. MBIST_RESULT keeps its value until the next
run or core reset.

MBIST_RESULT bit ``n`` is set when macro ``n`` failed.

=====  ================================  ============================================
bit    macro                             instance
=====  ================================  ============================================
0-7    horizontal store, banks 0 to 7    ``hstore.gen_bank[0..7].bank.macro``
8-15   vertical store, banks 0 to 7      ``vstore.gen_bank[0..7].bank.macro``
16-17  current store half 0, banks 0, 1  ``cur_store.gen_bank[0..1].bank.macro``
18-19  current store half 1, banks 0, 1  ``cur_store.gen_bank[2..3].bank.macro``
20-21  results store halves 0 and 1      ``result_store.gen_sram[0..1].results_sram.macro``
22     code store                        ``seq.code_store.macro``
=====  ================================  ============================================

In the floorplan the horizontal store and current half 0 form the north macro row, the
vertical store and current half 1 the south row, and the results macros sit at the east
end.

Scan
----

Synthesis maps every register to a QN-only flip-flop, and the floorplan stage swaps each
for its SDFH twin under the same instance name, with SE on scan_en. After global
placement the scan flip-flops are sorted along a serpentine through 10 um bands and cut
into 16 chains whose lengths differ by at most one. Each band runs west to east or east to
west as gives the least wire between bands in total, so that the sparse bands under the
north store row do not send the path across the die. Chain ``k`` runs from scan_in[k] to
scan_out[k].

* Each stage feeds QN to the next SI, so every stage inverts. A bit shifted into stage
  ``p`` (counted from 1 at scan_in) lands inverted p - 1 times, and the value captured in
  stage ``p`` of an N-stage chain leaves at scan_out inverted N - p + 1 times. A pattern
  generator that reads the netlist sees the inversion in the cells.
* scan_mode is static and high for the whole test. It switches ``segment_clock_mux`` so
  that the ring segment, its reset synchronizer and its acknowledge synchronizer run on
  clk, and every chain shifts on one clock. The mux is a plain AO22 cell, so scan_mode
  should change only while clk and ring_clk are stopped.
* scan_en selects shift. It drives SE of every scan flip-flop and the test enable of
  every ``ime_clock_gate`` (ICGx1), so all gated clocks run during shift.
* Each chain ends in an AND2 gate with scan_mode, so scan_out is low outside scan mode.
* Shift runs at 100 MHz (clk at 10 ns), with 4 ns each way on every port against clk.
  The shift mode leaves scan_en free, so capture is timed at 10 ns as well, including hold
  between ring and core flip-flops. No mode times capture at speed.
* Resets are synchronous, so rst_n and ring_rst_n act through their synchronizers like
  any other data input. A chain never ends on a synchronizer's first stage.
* The macros are not in the chains and are covered by MBIST.

We check chain count, balance and the gate at each chain end on the placed database
(``flow/check_floorplan.tcl``) and again on the final one (``checks/chains.tcl``).
``checks/scan_shift.py`` writes the final netlist, shifts a random pattern through every
chain in Icarus with the kit's cell models and checks each bit at scan_out with its
inversion. Both run in ``make signoff``.

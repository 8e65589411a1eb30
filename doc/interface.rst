Greenfinch-CSL interface specification
======================================

This document gives what you see at the ports and registers of
``csl_top`` and of the hardened tile ``csl_tile``, enough to drive and check
the block from outside. Data formats, passes and wave order are defined in
*Greenfinch-CSL specification*, sections Data formats and Function.

Every transfer on a valid/ready port happens at a rising edge of its clock
at which both valid and ready are 1. All ports are synchronous to ``clk``
except the AXI4-Lite ports and ``aresetn``, which are synchronous to
``aclk``.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``clk``                in     1       core clock, 1.2 GHz
``rst_n``              in     1       core reset, synchronous, active low
``aclk``               in     1       register clock, ``clk`` divided by two
``aresetn``            in     1       register reset, synchronous to ``aclk``.
                                      No AXI4-Lite ready or valid output is 1 in
                                      a cycle whose opening edge sampled it low.
``scan_en``            in     1       1 in scan shift, 0 in functional mode
``scan_in``            in     8       top scan chain inputs
``scan_out``           out    8       top scan chain outputs
``scan_tile_in``       in     128     tile chain inputs, bit ``16t+k``
``scan_tile_out``      out    128     tile chain outputs, bit ``16t+k``
=====================  =====  ======  ============================================

L2 fill ports (``c`` = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``l2_c_valid``         in     1       beat offered
``l2_c_ready``         out    1       beat accepted at this edge if valid
``l2_c_data``          in     512     footprint words of the beat
``l2_c_first``         in     1       first beat of a burst
``l2_c_last``          in     1       last (sixteenth) beat of a burst
``l2_c_list``          in     46      material list entry, read with the first beat
``l2_c_x``             in     8       screen tile column, read with the first beat
``l2_c_y``             in     8       screen tile row, read with the first beat
=====================  =====  ======  ============================================

A burst is exactly 16 beats, footprint 0 first, with ``first`` on beat 0
and ``last`` on beat 15 only. A beat whose ``first`` or ``last`` disagrees
with its position in the burst is written as its position says and sets
``STATUS.L2_ERROR``. ``valid`` may drop between beats of a burst. A burst is
under way from the transfer of its first beat to the transfer of its last. A
beat that has not been taken may change or be withdrawn, and only the beat
taken takes effect.

``l2_c_ready`` is low during ``rst_n`` reset, while ``CTRL.FILL_EN`` is 0
between bursts, while the next tile of the column has no pair that may be
filled, or while a release to the next tile waits. While a burst is under
way, it is 1.

Dispatch ports (``N`` = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``disp_N_valid``       out    1       beat offered
``disp_N_ready``       in     1       beat taken at this edge if valid
``disp_N_data``        out    256     quads ``2b`` (bits 127:0) and ``2b+1``
``disp_N_quad``        out    20      descriptors of those quads (9:0 and 19:10)
``disp_N_head``        out    33      wave header, equal on all four beats
``disp_N_last``        out    1       fourth beat of the wave
=====================  =====  ======  ============================================

Every wave is four beats, even when it holds fewer than eight quads. Once
``valid`` is 1 the beat holds until it is taken. The consumer may hold
``ready`` low for any time; the tile then stops issuing only when its wave
storage is full, and the L2 ports slow in turn.

L1 return bus slices
~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``l1_0_in``            in     512     west column slice, south edge
``l1_0_out``           out    512     ``l1_0_in`` four cycles later, north edge
``l1_1_in``            in     512     east column slice, south edge
``l1_1_out``           out    512     ``l1_1_in`` four cycles later, north edge
=====================  =====  ======  ============================================

AXI4-Lite
~~~~~~~~~

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``axi_awvalid``        in     1       write address valid
``axi_awready``        out    1       write address accepted
``axi_awaddr``         in     8       byte address; bits 1:0 are ignored
``axi_wvalid``         in     1       write data valid
``axi_wready``         out    1       write data accepted
``axi_wdata``          in     32      write data
``axi_wstrb``          in     4       byte enables
``axi_bvalid``         out    1       write response valid
``axi_bready``         in     1       write response accepted
``axi_bresp``          out    2       OKAY (0) or SLVERR (2)
``axi_arvalid``        in     1       read address valid
``axi_arready``        out    1       read address accepted
``axi_araddr``         in     8       byte address; bits 1:0 are ignored
``axi_rvalid``         out    1       read data valid
``axi_rready``         in     1       read data accepted
``axi_rdata``          out    32      read data
``axi_rresp``          out    2       OKAY (0) or SLVERR (2)
=====================  =====  ======  ============================================

The slave takes one write and one read at a time. It accepts a write when
both ``awvalid`` and ``wvalid`` are 1 and no write response is waiting, by
raising ``awready`` and ``wready`` together for one cycle, and the response
follows in the next cycle. It accepts a read when ``arvalid`` is 1 and no
read data is waiting, by raising ``arready`` for one cycle, and the data
follows in the next cycle. ``awready``, ``wready`` and ``arready`` are
registered, so a request is taken no earlier than one cycle after it is
offered. A request that waits while the previous response is taken is
accepted at the second ``aclk`` edge after the edge that takes the response.
A response still waiting at the first edge that samples ``aresetn`` low is
dropped. A write accepted at that edge gets no response, and a ``CLEAR`` in
it still acts.

A write and a read accepted in the same cycle to the same register: the read
returns the value from before the write. A read of a counter returns the
events of every ``clk`` cycle that ended three or more ``clk`` edges before
the ``aclk`` edge that accepts the read: each event is registered twice on its
way to the counter, so that the counters can be read from flip-flops only.

Registers
---------

==========  ==========  ======  =======  ==============================================
Offset      Name        Access  Reset    Contents
==========  ==========  ======  =======  ==============================================
0x00        CTRL        RW      0x1      bit 0 FILL_EN, bit 1 CLEAR (write 1, reads 0)
0x04        STATUS      RO      0x0      bit 0 BUSY, bit 1 L2_ERROR, bits 15:8 tile busy
0x08        FILLED      RO      0        screen tiles received on both L2 ports
0x0C        DONE        RO      0        screen tiles finished by the tiles
0x10        WAVES       RO      0        waves sent on all dispatch ports
0x14        STALLS      RO      0        L2 stall cycles, one per port and cycle
0x18        ID          RO      const    0x4353_4C00 plus ``MATERIALS``
0x1C        SCRATCH     RW      0        32 bits, no function
==========  ==========  ======  =======  ==============================================

Bits that the table does not name read 0 and ignore writes.

- ``FILL_EN`` at 0 lets a burst under way finish and then holds both
  ``l2_c_ready`` low. A burst can still start up to the second ``clk`` edge
  after the ``aclk`` edge that accepts the write.
- ``CLEAR`` sets FILLED, DONE, WAVES, STALLS and ``L2_ERROR`` to zero once.
  The counters read zero from the fourth ``clk`` edge after the ``aclk`` edge
  that accepts the write, and the events of the ``clk`` cycle that ends at
  the first of those edges are lost. ``L2_ERROR`` is cleared one ``clk``
  edge before the counters. An error beat accepted after the
  ``aclk`` edge that accepts the write sets ``L2_ERROR`` again. A ``CLEAR``
  accepted while the ``clk`` logic is in reset has no effect, unless it is
  accepted at the last ``aclk`` edge before the logic leaves reset (edge 3
  or 4 of the count after ``rst_n`` rises in *Greenfinch-CSL
  specification*, section Resets). It then loses the events of the first
  ``clk`` cycle after the reset, the cycle that ends at edge 5.
- ``BUSY`` is 1 while any slot is filled, any burst is under way, any tile
  holds a released descriptor or offers a dispatch beat, or a tile finished a
  descriptor in the last 7 cycles, the depth from ``work_done`` to the first
  beat of its last waves (*Greenfinch-CSL specification*, section Work
  descriptors). Tile busy bit *t* is that tile's part. ``STATUS`` shows the
  state of the ``clk`` cycle that ends one ``clk`` edge before the ``aclk``
  edge that accepts the read, except ``L2_ERROR``, which follows the read
  rule of the counters.
- FILLED counts bursts whose last beat was accepted. DONE counts
  ``work_done`` pulses. WAVES counts beats taken with ``disp_N_last``.
  STALLS counts, for each port, cycles with ``valid`` 1 and ``ready`` 0.
  Counters are 32 bits, wrap, and are reset by ``rst_n``.
- Writes use ``wstrb``. A write to a read-only register is ignored and
  answered OKAY. An offset above 0x1C is answered SLVERR; a read there
  returns zero.

Tile ports
----------

The tile is placed eight times. Its ports connect only to the top.

==================  =====  ======  ==================================================
Port                Dir    Width   Function
==================  =====  ======  ==================================================
``clk``             in     1       core clock
``rst_n``           in     1       reset from the top's reset pipeline
``scan_en``         in     1       scan shift enable
``scan_in``         in     16      chain inputs
``scan_out``        out    16      chain outputs
``id_read``         out    1       bank read this cycle (registered)
``id_pair``         out    1       pair to read (registered; valid with ``id_read``)
``id_addr``         out    6       ``16*slot + footprint`` (registered; valid with
                                   ``id_read``)
``id_data``         in     512     pair word, in the cycle after the read
``work_valid``      in     1       descriptor offered (registered at the top)
``work_ready``      out    1       descriptor taken at this edge if valid (registered)
``work_pair``       in     1       pair of the slot
``work_slot``       in     2       slot within the pair
``work_list``       in     43      material list entry bits 42:0
``work_x``          in     8       screen tile column
``work_y``          in     8       screen tile row
``work_done``       out    1       pulse: last bank read of a descriptor was issued
``disp_valid``      out    1       as ``disp_N_valid``
``disp_ready``      in     1       as ``disp_N_ready``
``disp_data``       out    256     as ``disp_N_data``
``disp_quad``       out    20      as ``disp_N_quad``
``disp_head``       out    33      as ``disp_N_head``
``disp_last``       out    1       as ``disp_N_last``
``l1_in``           in     512     L1 slice, south edge
``l1_out``          out    512     ``l1_in`` one cycle later, north edge
==================  =====  ======  ==================================================

Requests that meet
------------------

============================================  =============================================
Case                                          Outcome
============================================  =============================================
List write and list read on one macro in one  The write (fill) goes first. The read
cycle                                         (release) is made in the next free cycle.
A burst opening and a release to one tile in  The release is made first, and ``ready``
one cycle                                     offered for the burst's first beat and not
                                              yet taken is withdrawn. A first beat taken
                                              before that puts the burst under way, and a
                                              release into its pair waits for its last beat.
A fill into a pair that the tile is reading   Never happens: the burst waits until the
                                              tile's descriptors in that pair are done.
A pair change while a burst is under way      Never happens: a release into a pair waits
                                              for the burst into it to end.
Two material slots closing waves on one       Lower material slot first; within a slot the
footprint                                     full wave before the end-of-pass wave.
Waves of two materials ready to dispatch      The one that closed first is sent first.
Two tiles of a column ready for a release     Round-robin over the column's tiles.
AXI write and read to one register in one     The read returns the value before the write.
cycle
CLEAR and a counted event in one ``clk``      The counter is cleared; the event is lost.
cycle
============================================  =============================================

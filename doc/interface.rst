Tunduru-DCU interface
=====================

The DCU (top module ``dcu``) is the scanout engine of a cluster-display SoC. It reads two ARGB8888 planes from
virtually addressed frame buffers over an AXI4 read master, plane 0 being the full-screen base and plane 1 the safety
overlay. It translates their addresses with its own two-level page-table walker and translation cache, blends the
overlay over the base and drives a 1920x720 panel with two RGB888 pixels in every cycle of the forwarded clock
``clk_pair_out``. CRC-32 checkers compare output rectangles with references every frame, and software configures the
block over a 16-bit register ring. What follows is what can be seen at the ports and registers. The internals and
budgets are in the Tunduru-DCU plan.


Ports
-----

.. list-table:: Parameters (the testbench keeps the defaults)
   :header-rows: 1
   :widths: 15 15 70

   * - Parameter
     - Default
     - Meaning
   * - ``REGIONS``
     - 6
     - Number of CRC regions, 6 to 10.
   * - ``NODE_ID``
     - 6'h05
     - Node number of the DCU on the register ring.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 6 6 14 54

   * - Port
     - Dir
     - Width
     - Timed by
     - Description
   * - ``clk_fetch``
     - in
     - 1
     -
     - Video clock from the SoC video PLL, 88.2 MHz (constrained at 11.337 ns). It runs at 25 MHz in scan shift.
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, at most 25 MHz, asynchronous to ``clk_fetch``.
   * - ``rst_video_n``
     - in
     - 1
     - asynchronous
     - Active-low reset of the video domains (``clk_fetch``, ``clk_pair``, ``clk_quad``). It is also the AXI
       ARESETn.
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - Active-low reset of the ring domain alone.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan: the whole block, ``clk_pair_out`` included, runs on the ``clk_fetch`` pin's clock and the reset
       synchronizers are bypassed. 0 in functional mode.
   * - ``scan_en``
     - in
     - 1
     - ``clk_fetch``
     - Scan shift enable and the test enable of the clock gates inside the units. 0 in functional mode.
   * - ``scan_in``
     - in
     - 8
     - ``clk_fetch``
     - Scan chain inputs. The chains are stitched after placement, so the RTL leaves them unconnected.
   * - ``scan_out``
     - out
     - 8
     - ``clk_fetch``
     - Scan chain outputs, 0 in the RTL.
   * - ``m_axi_arid``
     - out
     - 2
     - ``clk_fetch``
     - 0 for plane 0 bursts, 1 for plane 1 bursts, 2 for walker reads. 3 is never used.
   * - ``m_axi_araddr``
     - out
     - 32
     - ``clk_fetch``
     - Physical byte address.
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk_fetch``
     - 15 for a pixel burst, 0 for a walker read.
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk_fetch``
     - Always 3'b100 (16 bytes a beat).
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk_fetch``
     - Always 2'b01 (INCR).
   * - ``m_axi_arcache``
     - out
     - 4
     - ``clk_fetch``
     - Always 4'b0010 (normal non-cacheable).
   * - ``m_axi_arprot``
     - out
     - 3
     - ``clk_fetch``
     - Always 3'b000.
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk_fetch``
     - Read address valid.
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk_fetch``
     - Read address ready.
   * - ``m_axi_rid``
     - in
     - 2
     - ``clk_fetch``
     - Read ID of the beat.
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk_fetch``
     - Read data.
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk_fetch``
     - 0 OKAY, 1 EXOKAY (taken as OKAY), 2 SLVERR, 3 DECERR.
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk_fetch``
     - Last beat of a read.
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk_fetch``
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk_fetch``
     - High whenever the fetch domain is out of reset.
   * - ``pix_data``
     - out
     - 48
     - ``clk_pair_out``
     - Pixel pair. Pixel 2k in [23:0], pixel 2k+1 in [47:24], each as R[23:16] G[15:8] B[7:0].
   * - ``pix_de``
     - out
     - 1
     - ``clk_pair_out``
     - Data enable, high for active pairs.
   * - ``pix_hsync``
     - out
     - 1
     - ``clk_pair_out``
     - Horizontal sync, active high.
   * - ``pix_vsync``
     - out
     - 1
     - ``clk_pair_out``
     - Vertical sync, active high.
   * - ``clk_pair_out``
     - out
     - 1
     -
     - Pixel clock forwarded to the LVDS transmitter, 44.1 MHz with a 50% duty cycle, rising with the internal
       ``clk_pair`` (see Clocks).
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - Ring word from the previous node.
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ``ring_in_data`` holds a word.
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - Ring word to the next node.
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - ``ring_out_data`` holds a word.
   * - ``fault_translation``
     - out
     - 1
     - ``clk_pair``
     - A plane's line was blanked at its deadline for a missing or invalid translation.
   * - ``fault_underrun``
     - out
     - 1
     - ``clk_pair``
     - A plane's line was cut short because its pixels were not in the FIFO in time.
   * - ``fault_crc``
     - out
     - 1
     - ``clk_pair``
     - A frame's CRC compare found a mismatch.
   * - ``fault_bus``
     - out
     - 1
     - ``clk_pair``
     - A read was answered with SLVERR or DECERR.

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.


Clocks
------

``clk_pair`` (44.1 MHz) and ``clk_quad`` (22.05 MHz) are made on the block from ``clk_fetch`` by clock gates that
pass every second and every fourth ``clk_fetch`` pulse. Every rising edge of ``clk_quad`` is also a rising edge of
``clk_pair`` and of ``clk_fetch``. ``clk_ring`` has no relation to the other clocks.

The forwarded clock ``clk_pair_out`` rises at every other rising edge of ``clk_fetch``, the edges at which
``clk_pair`` rises, and is high for one ``clk_fetch`` period, so its duty cycle is 50%. Its delay from the
``clk_fetch`` pin is not part of the block's insertion target and comes out of the LVDS transmitter's budget. It is
low while the fetch domain is in reset and first goes high at the third ``clk_fetch`` rising edge after
``rst_video_n`` rises (see Resets), so it restarts in the same phase after every video reset. In test mode it carries
the ``clk_fetch`` pin's clock instead (see Test mode).

The pixel port and the fault outputs change just after a rising edge of ``clk_pair_out`` and are sampled by the
receiver at the next rising edge. Every count of cycles on the pixel side below is in ``clk_pair_out`` cycles.


Pixel output
------------

Panel timing
~~~~~~~~~~~~

A timing generator counts pixel pairs ``h`` from 0 to H_TOTAL-1 along a line and lines ``v`` from 0 to V_TOTAL-1 down
the frame. The registers that set these limits are listed under Committed registers. A line has 960 active pairs
(1920 pixels) whatever H_TOTAL is. The pins show every counter position exactly LAT = 5 cycles after the counter
reaches it, which is the pixel latency from the FIFO read to the output register. In this document, "counter time"
means the pins' position less LAT cycles.

.. list-table:: Pixel port at counter position (h, v), seen LAT cycles later
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Value
   * - ``pix_de``
     - 1 when h < 960 and v < V_ACTIVE.
   * - ``pix_hsync``
     - 1 when H_SYNC_START <= h < H_SYNC_END, on every line, active or not.
   * - ``pix_vsync``
     - 1 when V_SYNC_START <= v < V_SYNC_END, for whole lines (it changes at h = 0).
   * - ``pix_data``
     - The blended pair (h, v) while ``pix_de`` is 1, and 0 otherwise.

So ``pix_de`` is high for 960 consecutive cycles on each of V_ACTIVE lines, lines start H_TOTAL cycles apart and
frames H_TOTAL x V_TOTAL cycles apart. Pair k of line y carries pixels 2k and 2k+1 of that line. Before the timing
generator starts after a video reset, every pixel output is 0.

Blending
~~~~~~~~

The base plane is opaque and its alpha byte is ignored. The overlay's alpha is its pixel alpha scaled by ALPHA. With
``div255(s) = (s + 128 + ((s + 128) >> 8)) >> 8``, which rounds s/255 exactly for 0 <= s <= 65025, each output
pixel is::

    a     = div255(A_overlay * ALPHA)
    out_c = div255(overlay_c * a + base_c * (255 - a))      for c in R, G, B

For example, with ALPHA = 0x80, an overlay pixel 0xC0FF4000 and a base pixel 0x001020F0 give a = 96 and the output
0x6A2C96.

A plane contributes 0x00000000 (transparent black) when it is disabled, on a line blanked at its deadline, and for
the rest of a line cut short by an underrun. A transparent overlay therefore shows the base unchanged, and a
transparent base shows the overlay over black.


Frame buffers and page tables
-----------------------------

Pixels are 32-bit little-endian words, A[31:24] R[23:16] G[15:8] B[7:0]. Pixel x of line y of plane p is at the
virtual byte address ``BASE[p] + y * STRIDE[p] * 256 + 4 * x``. BASE is 256-byte aligned and STRIDE is counted in
units of 256 bytes. A line is 7,680 bytes, read as 30 bursts of 256 bytes, so a burst never crosses a 4 KB page.

Each plane has its own two-level page table at the physical address PT_BASE[p] (4 KB aligned). For a virtual
address VA:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - Entry address
     - Entry
   * - L1
     - ``PT_BASE + 4 * VA[31:22]``
     - [31:12] physical page of the L2 table, [0] valid.
   * - L2
     - ``(L1[31:12] << 12) + 4 * VA[21:12]``
     - [31:12] physical frame, [0] valid.

The physical address of VA is ``{L2[31:12], VA[11:0]}``. A page is invalid when the L1 or L2 entry used for it has
bit 0 clear, or when the walker read that fetched either entry was answered with SLVERR or DECERR.

A frame of plane p occupies every page from ``BASE >> 12`` to ``(BASE + (V_ACTIVE - 1) * STRIDE * 256 + 7679) >> 12``.
The frame must end at or below VA 0xFFFFFFFF.
The walker walks these pages in address order, frame after frame, and walks every frame again, so an L2 entry
changed in memory is used from the next walk of its page. Each frame's lines use the translations of that frame's own
walk, which can run up to 64 lines ahead, so a changed entry is used from the first frame walked after the change.

Each plane holds one L1 entry. The walker reads an L1 entry when the page it walks lies in another 4 MB region than
the held entry, when the plane's walk moves to another page table (a pending flip's table, and back after a refusal),
and after an error response to an L1 read. An L1 entry changed in memory is used from the next read of it. Nothing
else in the block is coherent with memory.


AXI read master
---------------

.. list-table:: Reads issued
   :header-rows: 1
   :widths: 16 10 44 10 20

   * - Read
     - arid
     - araddr
     - arlen
     - Data
   * - Pixel burst
     - p
     - Physical address of a 256-byte burst, 256-byte aligned.
     - 15
     - Beat i holds pixels 4i to 4i+3 of the burst, pixel 4i+j in rdata[32j+31:32j].
   * - Walker read
     - 2
     - A page-table entry's address with bits [3:0] cleared.
     - 0
     - One beat with four entries, entry j in rdata[32j+31:32j].

Every read has ``arsize`` 3'b100, ``arburst`` INCR, ``arcache`` 4'b0010 and ``arprot`` 3'b000. The read address
channel follows AXI4: a request stays unchanged on the port from the cycle ``m_axi_arvalid`` rises until
``m_axi_arready`` takes it. The DCU never writes memory.

A plane's bursts are issued in display order. Within a line they go from burst 0 to burst 29 in address order, and
they are issued only for lines decided "fetch" (see Line decisions). A burst is issued only when its 16 FIFO entries
are free, so at most 16 bursts of one plane are outstanding. The walker has at most one read outstanding. An L2 beat
holds the entries of four consecutive pages, and the walker uses every one of them that lies in the frame. The walker
keeps each plane's current L1 entry, so one L1 read serves every page of a 4 MB region. The walker works at most
64 lines (counted in walk order, across frame ends) ahead of the line whose deadline comes next.

Requests meet on the AR channel as follows. When the AR stage is free it takes a walker read first, then the two
planes in turn. Which of the three streams comes next depends on internal timing, so from the ports the interleaving
of walker reads and the two planes' bursts is free. Only the order within each stream is fixed.

``m_axi_rready`` is high whenever the fetch domain is out of reset, so every beat is taken in the cycle it is valid.
Beats of different IDs may interleave in any order, and beats of one ID arrive in order as AXI4 requires. Beats with
ID 0 or 1 go to that plane's FIFO and beats with ID 2 go to the walker, so the picture does not depend on the
interleaving. The slave gives ``m_axi_rlast`` on the last beat of each read as AXI4 requires.

A pixel burst answered with SLVERR or DECERR on any of its beats raises one ``fault_bus`` pulse and adds 1 to
BUS_ERRORS after its last beat, and all its data are shown as received. A walker read answered with an error raises
``fault_bus``, adds 1 to BUS_ERRORS and makes every page it serves invalid. An L1 read answered with an error serves
the page being walked alone. That page stays invalid for this walk of the frame, and the walker reads the L1 entry
again for the next page in the same 4 MB region. BUS_ERRORS therefore equals the number of error-answered pixel
bursts and walker reads that the slave sent since the video reset.


Line decisions
--------------

Every active line y of each enabled plane is decided once, at its deadline. The deadline of line y is counter time
h = 0 of line (y - 1) mod V_TOTAL, so line 0's deadline falls on line V_TOTAL - 1, inside vertical blank. At the
deadline the DCU looks up every page that the line touches (two or three) and stores one decision for the line:

* Fetch, when every page has a valid translation. All 30 bursts of the line are issued, unless the line is dropped
  (see Underrun).
* Blank, when any page is missing or invalid. No burst is issued, the plane is transparent for the whole line, one
  ``fault_translation`` pulse is raised and TRANSLATION_FAULTS of the plane counts 1.

No burst of a line is issued before its deadline, and a line decided "fetch" is never blanked later for translation.
A missing page late in a line therefore blanks the whole line, never its second half. A disabled plane's lines are
transparent without bursts, walker reads or a fault.

A translation is present at the deadline when the last walker read on its walk was answered at least 1 us before the
deadline. It is missing when that read was answered more than 2 us after the deadline, or not at all. Between the two
the outcome is free. An invalid page counts as walked, so it does not hold up the walker, the window or a flip. Only
the lines that touch it are blanked.

Underrun
~~~~~~~~

The FIFO entry that holds pairs 2m and 2m+1 of a fetched line is read at counter time h = 2m. If it is not in the FIFO
then, the rest of that plane's line is transparent, starting with pair 2m. ``fault_underrun`` is high in the cycle
after the failed read and UNDERRUNS of the plane counts 1. The first transparent pair reaches ``pix_data`` LAT cycles
after the failed read, that is LAT - 1 cycles after ``fault_underrun``. The line's remaining bursts are still issued,
and its late entries are discarded when they arrive, so the next line starts aligned. A line's pixels are never shown
on another line. This gives the testbench the latency from the ports alone: LAT = (cycle of the first transparent
pair) - (cycle of ``fault_underrun``) + 1.

A beat taken at least 8 ``clk_pair`` cycles before the read of its entry is in time, and a beat taken after that
read is late. Between the two the outcome is free.

Each plane queues at most four lines that were decided "fetch" and whose bursts are not all issued. AXI4 bounds
neither how long ``m_axi_arready`` may stay low nor the read latency, so this is how far a plane's bursts may lag its
deadlines. A line whose pages are present is dropped when four lines of its plane are still queued, as bounded below.
Dropped lines issue no burst and are not queued. Let line q be the fourth queued line before line y of the same plane.
Line y is queued when burst 29 of line q was accepted before line y's deadline, and dropped when burst 27 of line q is
still not accepted 2 us after that deadline. Between the two the outcome is free. In normal operation a plane has at
most one line queued at a deadline, so a line is dropped only after the plane's bursts have fallen about three line
times behind (for example with ``m_axi_arready`` low for three line times).

A dropped line is read like a fetched line whose entries are all late. Its read of entry 0 at h = 0 fails, the plane
is transparent for the whole line, ``fault_underrun`` is high in the next cycle and UNDERRUNS of the plane counts 1.
It raises no ``fault_translation`` and TRANSLATION_FAULTS does not count it.


Register ring
-------------

The DCU is one node of a daisy-chained ring on ``clk_ring``. Every word sampled on ``ring_in_data`` with
``ring_in_valid`` high is driven on ``ring_out_data`` with ``ring_out_valid`` high for the next cycle, so the next
node samples it exactly one clock later. A cycle without a word passes as a cycle without a word. Words change only
as described below.

A packet is two words: a header, then a data word in the next cycle that carries a word (idle cycles may come
between them). Every packet has two words whatever its op. The node takes the first word it accepts after a ring
reset as a header and then alternates.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:14]
     - op: 2'b01 write, 2'b10 read, 2'b11 response, 2'b00 reserved.
   * - [13:8]
     - node.
   * - [7:0]
     - register address (16-bit registers, word addresses).

A write or read whose node equals NODE_ID is answered in place. Its header leaves with op 2'b11 and the rest
unchanged. A write's data word leaves unchanged and is written to the register at the clock edge that samples it.
A read's data word is replaced by the register's value at the clock edge that samples the data word, so a read
packet that follows a write sees the written value. Every other word, including responses and reserved packets
addressed to this node, passes unchanged. Writes to unmapped addresses and to read-only registers have no effect, and
reads of unmapped addresses return 0. Bits that a register does not define read 0 and are ignored when written.

.. list-table:: Example: reading ID with NODE_ID = 6'h05
   :header-rows: 1
   :widths: 20 40 40

   * - ``clk_ring`` edge
     - Sampled on ``ring_in``
     - Driven on ``ring_out`` after the edge
   * - k
     - 0x8500 (read, node 5, address 0x00)
     - previous word
   * - k+1
     - 0x0000 (data word, any value)
     - 0xC500 (response header)
   * - k+2
     - no word
     - 0xDC01 (ID)
   * - k+3
     - no word
     - no word

A write of 0x0003 to CONTROL is 0x4501 followed by 0x0003, and leaves as 0xC501 followed by 0x0003.

Committed registers
~~~~~~~~~~~~~~~~~~~

These registers hold a staging copy that the ring writes and reads back. They take effect only through a commit.
Plane p (0 or 1) and region r (0 to REGIONS-1) repeat at the given steps, and regions from REGIONS on are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 13 20 9 58

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x01
     - CONTROL
     - 0x0000
     - [0] plane 0 enable, [1] plane 1 enable.
   * - 0x10
     - H_TOTAL
     - 1000
     - [10:0] pairs a line. A field value below 1000 is stored as 1000.
   * - 0x11
     - H_SYNC_START
     - 968
     - [10:0] first pair of HSYNC.
   * - 0x12
     - H_SYNC_END
     - 984
     - [10:0] first pair after HSYNC.
   * - 0x13
     - V_ACTIVE
     - 720
     - [10:0] active lines. A field value of 0 is stored as 1.
   * - 0x14
     - V_TOTAL
     - 735
     - [10:0] lines a frame. It must be at least V_ACTIVE + 2, and behaviour is undefined below that.
   * - 0x15
     - V_SYNC_START
     - 723
     - [10:0] first line of VSYNC.
   * - 0x16
     - V_SYNC_END
     - 728
     - [10:0] first line after VSYNC.
   * - 0x17
     - ALPHA
     - 0x00FF
     - [7:0] overlay plane alpha.
   * - 0x20 + 8p
     - BASE_LO
     - 0
     - [15:8] frame buffer VA[15:8]. [7:0] read 0.
   * - 0x21 + 8p
     - BASE_HI
     - 0
     - [15:0] frame buffer VA[31:16].
   * - 0x22 + 8p
     - PT_BASE_LO
     - 0
     - [15:12] page table PA[15:12]. [11:0] read 0.
   * - 0x23 + 8p
     - PT_BASE_HI
     - 0
     - [15:0] page table PA[31:16].
   * - 0x24 + 8p
     - STRIDE
     - 30
     - [7:0] line pitch in units of 256 bytes. A field value below 30 is stored as 30 and one above 32 as 32.
   * - 0x40 + 8r
     - X_START
     - 0
     - [9:0] first pair of the region.
   * - 0x41 + 8r
     - X_END
     - 0
     - [10:0] first pair after the region.
   * - 0x42 + 8r
     - Y_START
     - 0
     - [10:0] first line of the region.
   * - 0x43 + 8r
     - Y_END
     - 0
     - [10:0] first line after the region.
   * - 0x44 + 8r
     - REF_LO
     - 0
     - [15:0] reference CRC [15:0].
   * - 0x45 + 8r
     - REF_HI
     - 0
     - [15:0] reference CRC [31:16].
   * - 0x46 + 8r
     - REGION_CONTROL
     - 0
     - [0] compare enable.

Other registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 13 22 9 56

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0xDC01.
   * - 0x02
     - COMMIT
     - W, R
     - Writing [0] = 1 commits. [0] reads 1 while a commit is pending.
   * - 0x03
     - STATUS
     - RO
     - [0] video running (a commit taken since the video reset). [1] plane 0 flip accepted, [2] plane 1 flip
       accepted, [3] plane 0 flip refused, [4] plane 1 flip refused, all four of the last decision. [15:8] CRC
       mismatch mask of regions 0 to 7 for the last frame.
   * - 0x04
     - FRAME_COUNT
     - RO
     - Vertical blanks since the video reset, wrapping at 16 bits.
   * - 0x05
     - REFUSED_0
     - RO
     - Refused flips of plane 0.
   * - 0x06
     - REFUSED_1
     - RO
     - Refused flips of plane 1.
   * - 0x07
     - TRANSLATION_FAULTS_0
     - RO
     - Plane 0 lines blanked at their deadline.
   * - 0x08
     - TRANSLATION_FAULTS_1
     - RO
     - Plane 1 lines blanked at their deadline.
   * - 0x09
     - UNDERRUNS_0
     - RO
     - Plane 0 lines cut short by an underrun.
   * - 0x0A
     - UNDERRUNS_1
     - RO
     - Plane 1 lines cut short by an underrun.
   * - 0x0B
     - BUS_ERRORS
     - RO
     - Pixel bursts and walker reads answered with an error.
   * - 0x0C
     - CRC_FAULTS
     - RO
     - Frames with a CRC mismatch.
   * - 0x0D
     - CRC_MISMATCH_HI
     - RO
     - [1:0] mismatch bits of regions 8 and 9 for the last frame.
   * - 0xA0 + 2r
     - CRC_LO
     - RO
     - Region r's CRC of the last frame, [15:0].
   * - 0xA1 + 2r
     - CRC_HI
     - RO
     - Region r's CRC of the last frame, [31:16].

The registers from 0x03 to 0x0D and from 0xA0 on are snapshots. The video side refreshes them once a frame, within
one line time after vertical blank starts, and they then describe the frame that has just ended and the decision at
its end. They are safe to read from two lines after vertical blank starts until the next vertical blank starts, and a
value split over two registers (CRC_LO and CRC_HI) must be read within that window to avoid mixing two frames. The
counts are kept since the last video reset, are 16 bits wide and stay at 0xFFFF once they reach it, except
FRAME_COUNT, which wraps.
STATUS bits 1 to 4 keep the last decision until the next one. A video reset clears them, which the snapshot shows
from the first vertical blank after the reset. Mismatch bits of disabled regions and of regions that do not exist
read 0. Because STATUS[0] is a snapshot too, it reads 0 after a ring reset until the next snapshot, and it keeps its
last value through a video reset.


Commit and flip
---------------

Writing 1 to COMMIT[0] copies every committed register from its staging copy into a held set. COMMIT[0] then reads 1
until the video side has decided the commit. A commit written while one is pending is ignored. Staging writes are
allowed at any time. A staging write after the commit write does not change the held set and waits for the next
commit.

The video side takes the held set within about 1 us. A plane enabled in the new set requests a flip when the set
changes its BASE, PT_BASE or STRIDE, or enables it. The walker then translates the new frame's first min(64, V_ACTIVE)
lines of each requesting plane after the current frame's last ones. At the next vertical-blank start (counter time
h = 0 of line V_ACTIVE) the commit is decided:

* If every requested flip's lines are translated, or no flip was requested, the whole set becomes active for the
  next frame. That covers the bases, page tables, strides, enables, alpha, panel timing, CRC regions and references.
  STATUS bit 1 or 2 is set for each plane that flipped.
* Otherwise the whole set is discarded and the old set stays active. REFUSED of each requesting plane counts 1, STATUS
  bit 3 or 4 is set for it, and the old frame is shown again from line 0. The walker goes back to the frame boundary
  and translates the old frame's first lines again, and translations of the refused frame are never used even where
  their tags match.

Either way COMMIT[0] reads 0 within 0.3 us and three ``clk_ring`` cycles after vertical blank starts. The new set
governs everything from line 0 of the next frame, and the rest of the current vertical blank keeps the old panel
timing. The CRC compare at a vertical-blank start always uses the regions and references that were active during the
frame that ended.

The time of a commit is the ``clk_ring`` edge that samples the data word of its COMMIT write. A commit made at least
1 us before vertical blank starts is decided at that vertical blank, and one made after it starts is decided at the
next. Between the two the outcome is free. A flip whose commit is made at least 8 line times before vertical blank
starts, with
every walker read answered within 1 us of its address being accepted, is accepted. A flip whose new frame still has a
walker read unanswered when vertical blank starts is refused. In other cases either outcome is allowed, and STATUS
tells which one happened.

Example: a flip at line 0
~~~~~~~~~~~~~~~~~~~~~~~~~

With the default panel a line lasts 22.674 us and vertical blank 15 lines. Software writes a new BASE for plane 0 and
commits it during frame n.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Counter time
     - What happens
   * - Line 300 of frame n
     - The COMMIT data word is sampled. COMMIT[0] reads 1, and the video side takes the set about 1 us later.
   * - From about the deadline of line 656 (h = 0 of line 655)
     - The walker's 64-line window crosses the frame end, and the walker starts on the new frame's line 0 for plane 0.
   * - By the deadline of line 719 (h = 0 of line 718)
     - The window reaches the new frame's line 63, and the walker finishes it.
   * - h = 0 of line 720
     - Vertical blank starts. Lines 0 to 63 of the new frame are translated, so the flip is accepted. The CRC compare
       of frame n uses frame n's references.
   * - During line 720
     - The snapshot shows STATUS[1] = 1 and the new FRAME_COUNT. COMMIT[0] reads 0 a few ``clk_ring`` cycles later.
   * - Lines 723 to 727
     - ``pix_vsync`` is high.
   * - h = 0 of line 734, 317.4 us after vertical blank starts
     - Deadline of line 0 of frame n+1. Its pages are looked up in the new frame and its first 16 bursts go out.
   * - h = 0 of line 0 of frame n+1
     - The first pair of the new frame is read and reaches ``pix_data`` LAT cycles later with ``pix_de``.

If the testbench instead holds back the answer to one of the new frame's walker reads past line 720, the flip is
refused at line 720. REFUSED_0 counts 1, STATUS[3] is set, and line 0 is decided at line 734 from the old frame, which
the walker has translated again in the 14 lines between. Frame n+1 then shows the old frame in full, with no blank
line and no fault as long as those reads are answered in time.


Faults, counts and CRC
----------------------

Each fault output gives a one-cycle pulse per event. Events in the same cycle merge into one pulse, so the counts,
not the pulses, are exact.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Output
     - Event
     - When
   * - ``fault_translation``
     - A plane's line is blanked at its deadline.
     - Within 64 cycles after the deadline (counter time).
   * - ``fault_underrun``
     - A plane's FIFO read fails, once per plane and line.
     - The cycle after the failed read.
   * - ``fault_crc``
     - A frame's compare finds any enabled region mismatched.
     - Within one line time after vertical blank starts (counter time).
   * - ``fault_bus``
     - A pixel burst or walker read is answered with an error.
     - Within 8 cycles after the read's last beat is taken.

Region r covers pairs x with X_START <= x < X_END and lines y with Y_START <= y < Y_END of the output, counted in
active pairs and lines. A region whose bounds enclose nothing has the CRC 0x00000000. The CRC is CRC-32 as zlib's
``crc32`` computes it (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the
region's pairs in raster order, each pair taken as the six bytes ``pix_data[7:0]``, ``[15:8]``, up to ``[47:40]``.
Every region's CRC is computed whether it is enabled or not. At vertical-blank start each enabled region's CRC is
compared with its reference. Any mismatch raises one ``fault_crc`` pulse, adds 1 to CRC_FAULTS and sets the region's
bits in the mismatch mask. The CRCs are readable after the snapshot.

The first frame after a video reset ends with a vertical blank like any other. The start of video after the reset is
not a vertical blank, so it has no decision, compare or count.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read data interleaved across IDs
     - Any interleaving is accepted in the cycle it arrives and routed by ID. The picture, the counts and the faults
       are the same for every interleaving.
   * - A walker read and a pixel burst both ready for AR
     - The walker goes first, then the planes in turn. The resulting order on the port is free, and each stream stays
       in its own order. Reads of one address by both are independent, since nothing is written.
   * - A ring write and a commit
     - The commit takes the staging registers as they stand at the edge that samples its data word. Later writes go
       to staging only and wait for the next commit.
   * - A flip and a commit
     - A commit written while a flip is pending is ignored, and the pending flip is decided at its vertical blank as
       usual. Software waits for COMMIT[0] to read 0 before it commits again.
   * - A flip during vertical blank
     - The commit is decided at the next vertical blank, so the frame after this blank still shows the old set and the
       new set applies one frame later.
   * - A translation missing at a deadline
     - The plane's line is blank, as under Line decisions. The next lines are decided on their own.
   * - A translation cache read in the cycle of a cache write to the same entry
     - The read is suppressed and repeated in the next ``clk_quad`` cycle, so it returns the written entry. Nothing
       shows at the ports.
   * - A burst late for its FIFO read
     - As under Underrun.
   * - A deadline while four lines of the plane are queued
     - The line is dropped and shows as an underrun from pair 0, as under Underrun.


Resets
------

No port takes a transfer while the logic behind it is in reset. Both resets are asserted asynchronously and
released through two-flop synchronizers. Each is held low for at least three ``clk_ring`` periods, with ``clk_ring``
running. The first-cycle behaviour below holds when the reset pin rises clear of the
clock edge, as the testbench drives it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_video_n`` alone
     - ``rst_ring_n`` alone
   * - While asserted
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low. ``clk_pair_out`` stops low. The pixel and fault outputs are
       0. Reads outstanding when the reset starts are dropped, since the slave is reset by the same ARESETn. The ring
       keeps working. Staging writes are taken. A COMMIT write sampled at the first two ``clk_ring`` edges after
       ``rst_video_n`` falls may be taken, and later ones are ignored. A commit pending when the reset starts is
       superseded by the automatic commit at its end, so COMMIT[0] reads 0 from the third ``clk_ring`` edge on. A
       status copy already under way is completed whole. The snapshot registers keep their values.
     - ``ring_out_valid`` is low from the fall of ``rst_ring_n``, so a packet in flight gets no response. A data word
       sampled at the first two ``clk_ring`` edges after the fall may still be written, and a COMMIT among them is
       taken whole, with the values written before it. Later words are dropped. Scanout goes on with the active set.
       A commit already written is still taken and decided, and COMMIT[0] shows it again after the reset. The
       staging registers then return to their reset values and the snapshot registers read 0.
   * - When it ends
     - The fetch domain leaves reset after the second ``clk_fetch`` rising edge after ``rst_video_n`` rises, and
       ``clk_pair_out`` first rises at the third. The ring side sees the end of the reset within three ``clk_ring``
       cycles and commits the staging registers by itself (their reset values while the ring is in reset), and
       COMMIT[0] reads 1 until the set is taken. The video side takes that set as active at once, with no decision.
       The walker starts, and the timing generator starts at h = 0 of line V_ACTIVE within 0.3 us and three
       ``clk_ring`` cycles after ``rst_video_n`` rises, so the first active line reaches the pins V_TOTAL - V_ACTIVE
       lines later. The counts start again from 0, and the snapshot registers show them from the first vertical
       blank on.
     - The staging registers hold their reset values until written. A snapshot made while the ring is in reset is
       not shown. The snapshot registers read 0 until the first snapshot after the ring reset ends. If the video side
       left reset while the ring was in reset, the automatic commit was made then, with the staging registers' reset
       values.
   * - First cycle after
     - ``m_axi_rready`` is still low at the first ``clk_fetch`` edge and rises after the second or third, before any
       read is issued. When a plane is enabled, the first read after a video reset is a walker read. A COMMIT write
       in the first three ``clk_ring`` cycles is ignored. A staging write sampled before ``rst_video_n`` rises is in
       the automatic commit, one in the first three ``clk_ring`` cycles after may or may not be, and a later one is
       not.
     - Words sampled at the first two ``clk_ring`` rising edges after the release are dropped. A header sampled at
       the third is served. If only the header of a packet was dropped, its data word is taken as a header.

A reset of one domain alone never makes the video side take a set that was not committed, or take the reset values
of a ring reset. The held set of a pending commit is not touched by ``rst_ring_n`` until the video side has taken it,
and ``rst_video_n`` clears both sides of the commit crossing together. The same holds for the snapshot crossing.


Test mode
---------

``test_mode`` is set to 1 for scan test and changes only while both resets are asserted. The clock gates at the roots
of the video clocks are then open and the ring clock is replaced by the ``clk_fetch`` pin, so the whole block runs on
that one clock, and both reset pins act on the flops directly. ``clk_pair_out`` then carries the ``clk_fetch`` pin's
clock, one rising edge for each rising edge of the pin, in capture (``scan_en`` at 0) and in shift (``scan_en`` at
1), and also while a reset is asserted. It is never divided and never carries chain data in test mode. With
``scan_en`` at 0 (capture) the ports show the following:

* The ring works at the ``clk_fetch`` rate. A word sampled at the first ``clk_fetch`` edge after ``rst_ring_n``
  rises is served.
* ``m_axi_rready`` is high after the first ``clk_fetch`` edge after ``rst_video_n`` rises.
* The automatic commit at the end of a video reset takes a fixed number of edges. The ring side makes it at the
  first edge after ``rst_video_n`` rises, the toggle crosses two synchronizer stages, the video side takes the set
  in two more edges and the acknowledgement crosses two stages back. A COMMIT read whose data word is sampled at
  the first edge therefore returns 0, one sampled at the second to the seventh edge returns 1, and one sampled from
  the eighth edge on returns 0.

Scanout, line decisions, the AXI traffic and the fault outputs are not defined in test mode.

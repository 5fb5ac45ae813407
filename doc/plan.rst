Tunduru-DCU plan
================

Tunduru-DCU is the only scanout engine of an automotive cluster-display SoC. It reads two ARGB8888 planes, a
full-screen base and a safety overlay, out of virtually addressed frame buffers over one AXI4 read master. It
translates their addresses through its own page-table walker and translation cache, blends the overlay over the base
and drives a 1920x720, 60 Hz panel with two RGB888 pixels per ``clk_pair`` cycle. Six CRC regions watch the output,
and a 16-bit register ring carries the configuration. We build it in sky130 (sky130hd cells and the kit's SRAM
macros) as one flat block, ``dcu``, at 88.2 MHz, with hand-written SystemVerilog, ORFS for synthesis and our own Tcl
stages from floorplan to GDS. What the block does at its ports and registers is specified in the Tunduru-DCU
interface.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 13 45 13 13

   * - Unit
     - Clock
     - Function
     - Cells (estimate)
     - Cells (run r03)
   * - ``dcu_clocks``
     - ``clk_fetch`` pin
     - Clock gates of the three video trees, gate-enable counter, forwarded-clock flop and its mux, ring test mux,
       reset synchronizers, phase counters
     - 200
     - 52
   * - ``dcu_ring``
     - ``clk_ring``
     - Ring node, staging and held registers, commit and snapshot crossings, status counters
     - 3,500
     - 8,628
   * - ``dcu_axi``
     - ``clk_fetch``
     - AR stage and arbitration, R capture register, routing of beats by ID
     - 1,500
     - 783
   * - ``dcu_request``
     - ``clk_quad``
     - Per plane: line decisions at the deadlines, burst addresses, FIFO credits, line flags
     - 2,500
     - 2,801
   * - ``dcu_walker``
     - ``clk_quad``
     - Two-level walk, 64-line prefetch, flip translation and decision, rewind after a refusal
     - 2,500
     - 6,925
   * - ``dcu_tlb``
     - ``clk_quad``
     - The 512x32 translation cache with its read-during-write retry
     - 500
     - 88
   * - ``dcu_fifo`` (two)
     - ``clk_fetch`` / ``clk_pair``
     - 1,024-pixel FIFO of four 256x32 macros, pointers, line flags, underrun handling
     - 1,500 each
     - 922 and 934
   * - ``dcu_blend``
     - ``clk_pair``
     - Per-plane alpha and overlay over base, two pixels a cycle (twelve 8x8 products)
     - 6,000
     - 4,582
   * - ``dcu_timing``
     - ``clk_pair``
     - H and V counters, DE and syncs, line deadline and vertical-blank events
     - 700
     - 771
   * - ``dcu_crc``
     - ``clk_pair``
     - ``REGIONS`` rectangles, CRC-32 over 48 bits a cycle, compare at frame end
     - 1,900 each
     - 11,630 (six)
   * - ``dcu_pixel_out``
     - ``clk_pair``
     - Output registers, fault pulses
     - 500
     - 58

With eight regions the estimates add up to about 36,100 cells. The requirements (Function) ask for about 38,000 and
allow 6 to 10 regions at about 1,900 cells each. ``REGIONS`` was therefore left at 8 for the first synthesis and set
from its count. That synthesis (run r01), mapped for delay, counted 53,923 cells at eight regions, mostly in the
blender, the walker and the register ring, so ``REGIONS`` was set to 6, the smallest count allowed. Synthesis now maps
for area with ORFS's stock adder map. At six regions this gives 38,183 cells and 334,035 um2 of cell area (run r03,
with 9 cells at the top level besides the units above), and six regions still come nearest 38,000, since eight would
give about 42,000. Every unit is built at full size from the first synthesis. Kit cells and macros appear only inside
the wrappers ``dcu_sram_256x32``, ``dcu_sram_512x32``, ``dcu_clock_gate``, ``dcu_clock_mux`` and ``dcu_sync``.


A frame in normal operation
---------------------------

The walker reads page-table entries through the AXI master under its own ID and writes each plane's translations
into that plane's half of the cache as a ring in walk order. The slot of a page is its sequence number modulo 256,
and the sequence runs on across frame ends and flips, so the ring never has to be cleared. The walker stays at most
64 lines ahead of scan and never overwrites a slot that a pending line decision still needs. A lookup hits only when
the entry is valid, its 11-bit tag matches and its sequence number is among the 256 that the walker completed last
for that plane.

``dcu_timing`` gives every line a deadline at a fixed display point, the start of the line before it. Line 0's
deadline therefore falls on the last line of vertical blank. At the deadline the request generator looks up every page
of the line and stores one decision per plane, fetch or blank. A fetched line's 30 bursts of 256 bytes go out in
order, each only once its 16 FIFO entries are reserved, so ``m_axi_rready`` never has to fall. A blanked line issues
nothing and queues a blank flag to the read side instead. Each plane queues at most four fetched lines whose bursts
are not all issued, and a fetched line that finds four queued is dropped: it issues nothing, and the read side reports
it as an underrun from its first entry. After an underrun the read side drops the line's late entries two a
``clk_pair`` cycle, as fast as they are written. Each R beat goes to the FIFO of the plane its ID names, or to the
walker's hold register.

On the read side each plane pops one 128-bit entry every two ``clk_pair`` cycles of active video, two pixels a cycle,
or produces a blank line's transparent pixels without popping. The blender applies the overlay's alpha, the timing
generator adds DE and the syncs, and the output registers drive the east pins. The CRC regions sample the output
pairs, and at vertical blank they compare with their references.

A flip is a commit that changes a plane's frame. The walker translates the new frame's first 64 lines after the
current frame's last ones, and the request generator fetches nothing of the next frame before line 0's deadline,
which comes after the flip decision at the start of vertical blank. The flip is accepted if those lines are
translated by then. Otherwise it is refused, the walker rewinds its ring to the frame boundary and the old frame is
shown again.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Clock
     - Source
     - Period
     - Runs
   * - ``clk_fetch``
     - Pin, SoC video PLL, 88.2 MHz
     - 11.337 ns
     - AR and R ports, FIFO writes
   * - ``clk_pair``
     - ``clk_fetch`` through its gate, every second pulse
     - 22.674 ns
     - FIFO reads, blender, CRC, timing generator, pixel and fault outputs
   * - ``clk_quad``
     - ``clk_fetch`` through its gate, every fourth pulse
     - 45.348 ns
     - Request generator, walker, translation cache
   * - ``clk_ring``
     - Pin, configuration ring, 25 MHz
     - 40 ns
     - Ring node and registers
   * - ``clk_pair_out``
     - Forwarded-clock flop on the ``clk_fetch`` tree, at its output pin
     - 22.674 ns
     - Reference of the pixel outputs

We constrain ``clk_fetch`` at 88.2 MHz rounded down to the picosecond. Each video tree starts at an integrated clock
gate of the kit (sdlclkp behind ``dcu_clock_gate``), and all three are the same cell: ``u_fetch_gate``,
``u_pair_gate`` and ``u_quad_gate`` in the clock unit. The ``clk_fetch`` gate is always enabled. The ``clk_pair`` gate
passes every second ``clk_fetch`` pulse and the ``clk_quad`` gate every fourth, so each divided clock is ``clk_fetch``
with pulses removed, and every ``clk_quad`` rising edge is also a ``clk_pair`` and a ``clk_fetch`` rising edge. The
divided clocks are high for 5.67 ns, half a ``clk_fetch`` period, and low for the rest of their cycle. No register or
latch uses their falling edge, but the SRAM macros launch their read data there, which is now 5.67 ns after the
rising edge (see Memories). The high phase is far above the macros' minimum pulse width of 0.90 to 0.98 ns.

The enables come from ``gate_count``, a 2-bit down counter on the ``clk_fetch`` tree in the clock unit. It is 0 in
reset and then counts 3, 2, 1, 0. The ``clk_pair`` gate is enabled while bit 0 is 0 and the ``clk_quad`` gate while the
count is 0, and both enables are held off while the fetch domain is in reset (see Resets). A gate latches its enable
while ``clk_fetch`` is low, so the count after one edge decides whether the next edge passes. The path from the
counter to each gate's enable is an ordinary ``clk_fetch`` path, timed by the clock gating check. The gates' test
enable is ``test_mode``, so in test mode all three are open and the three trees carry the ``clk_fetch`` pin through the
same cell.

In the SDC, ``clk_pair`` and ``clk_quad`` are generated clocks on the gate outputs with ``-edges {1 2 5}`` and
``-edges {1 2 9}`` from the ``clk_fetch`` pin. These rise with ``clk_fetch`` and fall after its first half period, as
the gates do. A ``-divide_by`` clock would put the falling edge, and with it the macros' read launch, in the middle
of the divided cycle.

The forwarded ``clk_pair_out`` comes from a flop (``forward_clock`` in the clock unit) on the ``clk_fetch`` tree, on
the leaf nearest the pixel output registers. It is loaded at every ``clk_fetch`` edge from the ``clk_pair`` gate's
enable, so it rises exactly at the edges that the gate passes and is high for one ``clk_fetch`` period. An upset
therefore lasts one cycle, and an RTL assertion compares the flop with the phase counter
(``forward_clock == !fetch_phase[0]``). The flop is kept out of the scan chains, and a clock mux after it
(``u_forward_mux``) passes its ``clk_fetch`` leaf in test mode. In the SDC the port is a generated clock divided by 2
from the flop's clock pin. Its latency comes out of the transmitter's budget, not the block's insertion target.

``clk_fetch``, ``clk_pair`` and ``clk_quad`` are one synchronous family, timed with single-cycle paths and no
multicycle exceptions. A path with ``clk_fetch`` at either end gets 11.337 ns, a ``clk_pair`` to ``clk_quad`` path gets
22.674 ns, and hold is checked on the same edge. One rule covers every transfer between two of these clocks:

* Into a slower clock, the source register changes only at the edge that starts a slow cycle and holds for the whole
  slow cycle. A fast event is accumulated and presented for exactly one slow cycle.
* Into a faster clock, the slow signal is sampled once per slow cycle, at the end of the first fast cycle of it. A
  pulse one slow cycle long is then seen exactly once.

The fast side knows where slow cycles start from its own phase bits, ``fetch_phase[1:0]`` in ``clk_fetch`` (0 in the
cycle that starts a ``clk_quad`` cycle, ``clk_pair`` cycles start at 0 and 2) and ``pair_phase`` in ``clk_pair``. They
are counters clocked from the balanced trees and released by the same reset edge as ``gate_count``. ``fetch_phase``
counts up from 3 while ``gate_count`` counts down from 0, so the two are bitwise complements in every cycle. RTL
assertions check ``fetch_phase == ~gate_count`` and ``pair_phase == fetch_phase[1]``, and every crossing source in its
own domain.

``clk_ring`` is asynchronous to the others. Every crossing with it is a held bus qualified by a toggle that passes a
two-flop synchronizer (``dcu_sync``).

Clock trees
~~~~~~~~~~~

The ``clk_fetch`` pin on the south edge gets one clkbuf_16 beside the pin, whose net runs about 0.9 mm on the wide
rule to the clock unit in the middle of the core, where this pin trunk ends. Release 1.0 had a second buffer half way,
which kept the slew at its divider flops' clock pins under sign-off's 150 ps at tt. The gates' clock inputs carry no
such limit, and at the clock tree stage of run r30 the single buffer made every video tree 0.21 ns earlier at ss, for
a slew of 0.23 ns at tt at the gates. The three video clock gates are placed
together there, so the only cell between the pin trunk and the root buffer of each video tree is its gate. No divider
flop, delay element or test mux is left in a video clock's path. The ``clk_ring`` pin gets its own clkbuf_16 on the way
to its test mux in the same way. The mux passes ``clk_ring`` in ``func`` and the ``clk_fetch`` pin trunk in
``shift``. In ``shift`` the ring tree is balanced against the video gates by clock buffers ahead of the mux's test
input only, and no kit delay cell is used there.

We build the trees below the gates and the ring mux ourselves in the clock tree stage. Every register and macro clock
pin sits four cells below its root cell (a video gate or the ring mux), and those of an early branch up to three pads
deeper (below):

* a root buffer (clkbuf_16) beside the root cell, one for each group of up to four trunks;
* a trunk buffer (clkbuf_16), up to 16 for each tree and at least five branches for each, placed half way from the
  root cell to its branches and at most 400 um from it;
* a branch buffer (clkbuf_16), one for each group of up to six leaves within 300 um, at their centre;
* a leaf cell at the centre of up to 20 registers within 200 um. For ungated registers it is a clock buffer, a
  clkbuf_16, or a clkbuf_8 for up to 8 registers. For gated registers it is a copy of their clock gate, with the
  gate's enable and test enable, each copy driving up to 6 registers within 120 um.

The leaf loads follow sign-off's clock-pin slew limit at the typical corner (150 ps), as read on run r17's route:
copies of the kit's clock gate reached 0.135 ns with 6 to 8 registers and 0.213 ns with 12 to 14, and clkbuf_8
leaves 0.193 ns with 18 to 20. The forwarded-clock flop and its mux are placed beside the register of ``pix_data[0]``, so
the flop is a sink of the ``clk_fetch`` leaf nearest the pixel registers, and the mux drives the wire buffers to the
east pin as the pixel registers drive theirs. The flop's branch gets no pads (below), because a pad there delays
``clk_pair_out`` against the pixel outputs.

Groups are found by cutting the sinks at the median of their longer spread until each group is small enough, so the
tree follows the placement. The kit's clock gate drives like a clkbuf_4, so a gate that drove a buffer tree of its own
was a level deeper and about 0.9 ns slower at ss than its neighbours, and its registers then had to be padded against
the ungated ones. Copying the gate keeps gated and ungated registers at one depth, and sign-off's equivalence check
takes copied clock gates as enables (the sign-off command's help, logic). After the build, a leaf buffer whose
registers arrive more than 0.12 ns after their clock's mean is made a clkbuf_16, and an early one of up to 8
registers a clkbuf_8, the smallest that keeps the clock pins' slew within 150 ps at the typical corner. Early branch
buffers may go down to clkbuf_4. The trunk and branch wires differ in length, and sizing alone left 0.85 ns of skew on
``clk_fetch`` (runs r19 and r21), so early branches and leaves get clkbuf_1 pads ahead of their input, beside them,
one for each 0.27 ns (the median pad delay at ss on r21's placement) that their registers' mean arrival at ss lies
before the target, but never so many that their own latest register passes the latest register, counting 0.41 ns
(the slowest pad) for each. Release 1.0 padded branches on placement parasitics (r22: 0.41 to 0.48 ns of skew on the
video clocks at this stage). From run r33 on, the pads are judged on a trial global route made at the end of the
tree stage, first each branch by its registers' mean and then each leaf cell by what its registers still lack, in
two rounds of route and pads; the three video clocks share one target, the latest branch mean among them, and the
forwarded-clock flop's branch gets none. The route of the global route stage then differs from the trial routes, and
on run r42's placement every register over 3.25 ns sat behind a branch pad and a leaf pad. So that stage, on its final
route, takes leaf pads away from each leaf whose registers come later than the latest register without pads of their
clocks (the video clocks together, ``clk_ring`` alone), and pads of the ring mux's test input while the ring tree in
shift comes later than that, pads each video leaf more than 0.40 ns before the latest register where the slowest pad
still fits, and routes again, in two passes. The pin trunks and the nets of the gates, the ring mux and the root and trunk buffers are routed on a wide
rule (twice the width on met3 and met4, at the normal spacing; release 1.0 also doubled the spacing, which stalled
the global route of run r31). The branch nets stay on the normal rule, since with all 283 tree nets on the wide rule
the global route of run r14 did not converge.

Insertion budget
~~~~~~~~~~~~~~~~

The requirements allow 3.5 ns of insertion from each clock pin at ss. Release 1.0 missed it at 4.07 to 4.27 ns
(run r29, routed and extracted), in three different attempts on the tree below the muxes, because about 2.0 ns went
ahead of the tree. The budget for release 1.1 below is written from run r29's routed figures at ss, stage by stage,
with the wire ahead of each stage. Its figures are plan estimates; run r44's measured totals are given below the
global route stage limits.

.. list-table:: Clock insertion at ss from the pin, release 1.0 routed (run r29) and release 1.1 budget (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Release 1.0, r29
     - Release 1.1 budget
   * - Pin, clkbuf_16 at the pin (two in release 1.0) and the pin trunk
     - 0.75 ns
     - 0.75 ns
   * - Delay element, or divider flop
     - 0.82 ns, or 0.8 to 1.0 ns
     - none
   * - Test mux (mux2_8)
     - 0.44 ns
     - none
   * - Clock gate (sdlclkp_4)
     - none
     - 0.47 ns
   * - Root buffer to the latest register
     - 2.08 to 2.26 ns
     - 1.9 to 2.1 ns
   * - Total, against the requirements' 3.5 ns
     - 4.07 to 4.27 ns
     - 3.1 to 3.3 ns

The gate's 0.47 ns is the kit's sdlclkp_4 on the load that release 1.0's test mux drove. With release 1.0's tree
unchanged the total is 3.3 to 3.5 ns, with no margin, and the north-corner ``clk_fetch`` sinks set it. The margin
therefore comes from the tree's latest path, which must lose about 0.2 ns: no pads on the latest branches, and the
slowest branch stage (0.80 ns at ss in run r14) split between two buffers. A single clkbuf_16 at the pin, driving
the trunk on the wide rule, would take the pin and trunk to about 0.4 ns and give 0.35 ns more, if the slew at the
gates allows it.

The clock tree stage must show at most 3.2 ns at ss on placement parasitics, and the routed, extracted block at most
3.5 ns, the requirements' target. The 0.3 ns between the two is for the route, which made the latest registers of one
tree 0.12 to 0.24 ns later in release 1.0 (run r16 at the clock tree stage, run r17 routed). Skew within each domain
must stay within 0.6 ns. The arrival difference on every path between two video clocks must stay within 0.6 ns at ss
and ff, and it now comes from tree mismatch alone, since all three trees have the same cell in front of them and the
delay element's trim is gone. Our own clock report (``make clock-report``) gives the skew and insertion delay of each
domain, for each pair of clocks the arrival difference with the worst setup and hold slack, and the hold slack of the
pixel pins.

The tree stage cannot see a detour, so the trees are judged again at the global route, before any detailed
routing: the global route stage check (``make grt-check``, run by the flow ahead of the detailed route) holds the
global route and its hold sessions (``5_2_grt_hold.odb``) to the limits below, with the own clock report on
global-route parasitics at ss and ff in both modes, and counts the nets whose wide rule the router dropped (GRT-0273
in the logs of the global route and its hold sessions). Each limit's margin is the largest amount by which that
estimate fell short of the routed, extracted figure in the two routes that have both, run r32 and its scratch route
(run r32's record), rounded up to 0.05 ns. The scratch route is the one with main's rule on the root and trunk nets.
In r32 itself, with those nets on the normal rule, the detailed route detoured and the estimate fell short by up to
0.36 ns (``clk_quad`` insertion), which is why no dropped rule is allowed. Run r37's route (a clean ``make signoff``, no rule dropped, before
its ECO) fell short of the estimate by less than these margins (last column).

.. list-table:: Global route stage limits, with the estimate's shortfall against the routed extraction at ss
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Figure
     - Stage limit
     - Scratch route, largest shortfall
     - r32, largest shortfall
     - r37, largest shortfall
   * - Insertion, every domain
     - 3.30 ns
     - 0.16 ns (``clk_fetch``)
     - 0.36 ns (``clk_quad``)
     - 0.08 ns (``clk_ring``)
   * - Skew, every domain
     - 0.45 ns
     - 0.14 ns (``clk_fetch``)
     - 0.25 ns (``clk_quad``)
     - 0.06 ns (``clk_pair``)
   * - Arrival difference, every pair of video clocks
     - 0.50 ns
     - 0.05 ns (``clk_fetch`` to ``clk_quad``)
     - 0.24 ns (``clk_pair`` to ``clk_quad``)
     - 0.02 ns (``clk_quad`` to ``clk_pair``)
   * - Nets whose wide rule was dropped
     - 0
     - 9
     - none on the rule
     - 0
   * - Pixel pins' hold (``func``)
     - not negative
     - not read (no hold sessions)
     - not compared (the hold sessions ran between the two)
     - 0.07 ns (+0.469 ns estimated, +0.401 ns routed at ss)

The pixel outputs lose the common clock path that release 1.0 gave them, where ``clk_pair_out`` hung on the pixel
registers' own branch (hold +0.118 ns at ff, run r29). The common path of ``clk_pair_out`` and the pixel registers now
ends at the pin trunk, the forwarded-clock flop's clock-to-Q takes the place of a buffer, and the ``clk_fetch`` to
``clk_pair`` arrival difference at the east edge enters the check. We estimate -0.3 to +0.1 ns of hold at ff on the 51
pixel outputs, so hold repair on them is budgeted. They have about 8.9 ns of setup at ss to spare.

Measured so far. At the clock tree stage (run r30, one clkbuf_16 at the pin) the latest registers arrive at 2.89 to
3.17 ns at ss on placement parasitics, within the stage limit, with the gate at 0.51 ns and the tree from root to
latest register about 1.9 ns. The pixel pins' hold there was -0.93 ns at ss and -0.37 ns at ff before repair, within
the budget at ff, and +0.31 and +0.08 ns after the hold sessions (run r31). Routed, the trees are not yet within the
budget. The root and trunk nets need the wide rule, since on the normal rule (run r32) the router took two of them
round the crowded area beside the walker at twice their placement length, and their branches then saw up to 0.87 ns
of slew (routed insertion 3.29 to 4.07 ns, skew up to 1.23 ns at ss). With them on the wide rule (run r31) the
global route stalled. At the wide width with the normal spacing, a scratch route gave 3.24 to 3.49 ns at ss, within
the requirements' 3.5 ns, but skew up to 0.68 ns. With the pin bands of the floorplan, pads on trial global routes
and the antennas left to the detailed route, run r35's global route met this stage's limits: 3.16 to 3.21 ns on the
video clocks and 2.74 ns on ``clk_ring`` at ss, skew at most 0.406 ns and arrival difference at most 0.309 ns, with
no rule dropped. The detailed route of that database left 113 nets without wires (runs r33 to r35). With the
antennas repaired at the global route again and the final global route keeping back 10% of met3 instead of 15%, run
r37 (``make signoff`` from a clean checkout) met this stage's limits with no rule dropped, and its routed, extracted
trees met the requirements before the ECO: 3.16 to 3.22 ns on the video clocks and 2.90 ns on ``clk_ring`` at ss
(3.16 ns in ``shift``), skew at most 0.446 ns, arrival difference at most 0.357 ns at ss and 0.146 ns at ff, pixel
pins' hold +0.40 ns at ss and +0.13 ns at ff. The routed figures there lie within 0.08 ns of the stage's estimate
(table above). Run r44 (``make signoff`` of 131d4dc, release 1.1) passed sign-off: on its final database with
sign-off's extraction the video clocks come to 3.22 to 3.29 ns at ss and ``clk_ring`` to 2.79 ns (3.05 ns in
``shift``), skew at most 0.422 ns, arrival difference at most 0.354 ns at ss and 0.128 ns at ff, pixel pins' hold
+0.28 ns at ss and +0.10 ns at ff. Its global route stage estimated 3.22 to 3.27 ns (skew at most 0.430 ns), so
the final figures lie within 0.02 ns of the estimate.


Resets
------

``rst_video_n`` is the AXI port's ARESETn and resets the ``clk_fetch``, ``clk_pair`` and ``clk_quad`` domains.
``rst_ring_n`` resets the ring domain alone. Both are asserted asynchronously. The video reset is released first in
the fetch domain, whose release also starts ``gate_count`` and ``fetch_phase``. The gate enables are held off while
the fetch domain is in reset, so ``clk_pair`` and ``clk_quad`` stop low, and the first edge that their gates pass after
``rst_video_n`` rises is the third ``clk_fetch`` edge, where the divider flops of release 1.0 rose. The pair and quad
synchronizers see no edge until then, so they release at fixed edges of their own clocks. Every phase relation is
therefore the same after every reset.

.. list-table:: Release of ``rst_video_n``, counted in ``clk_fetch`` rising edges after the pin rises, with the
   counters' values after each edge
   :header-rows: 1
   :widths: 10 14 14 62

   * - Edge
     - ``gate_count``
     - ``fetch_phase``
     - Event
   * - 2
     - 0
     - 3
     - Fetch domain out of reset (two-flop synchronizer on the ``clk_fetch`` tree). Both gate enables go high.
   * - 3
     - 3
     - 0
     - First edge through the ``clk_pair`` and ``clk_quad`` gates, so both clocks rise. ``clk_pair_out`` rises.
   * - 4
     - 2
     - 1
     - ``clk_pair_out`` falls. The ``clk_pair`` enable goes high.
   * - 5
     - 1
     - 2
     - Second ``clk_pair`` rising edge, pair domain out of reset. ``clk_pair_out`` rises.
   * - 6
     - 0
     - 3
     - ``clk_pair_out`` falls. Both enables go high.
   * - 7
     - 3
     - 0
     - Second ``clk_quad`` rising edge, quad domain out of reset. ``pair_phase`` is 0.

A ring reset leaves scanout running on the set it last committed. A video reset stops scanout, blanks the pixel
outputs and keeps ``m_axi_arvalid`` and ``m_axi_rready`` low until it ends, and it leaves the ring registers as they
are. The toggle pair of each ring crossing is cleared by one reset on both sides. The commit and snapshot toggles are
cleared by ``rst_video_n``, which reaches the ring side through a synchronizer on ``clk_ring``, so a reset of one side
alone never creates or loses a commit. The held data of a commit are not touched by ``rst_ring_n`` until
the video side has taken them. When the video reset ends, the ring side commits the staging registers by itself and
the video side takes that set at once. The interface gives what each reset shows at the ports.

The hold registers, the status copies and the handshake flops each sit outside one of the two resets, while what they
load comes from logic that the other reset clears. An asynchronous clear there could land inside the setup window of
a load, so the ring side takes both resets late and on a clock edge. ``dcu_ring`` passes each synchronized reset
through two more flops on ``clk_ring`` (``u_ring_reset_delay``, ``u_video_reset_delay``), so the node's framing, the
register file and the ring side of both handshakes see it fall two edges after the synchronizer, and rise with it.
At the first edge that sees a late reset, commits and status copies stop. The staging registers clear one edge later
and the handshake flops take a synchronous reset, so no load meets a register that is changing. The ring-side
synchronizers of the two toggles have no reset and follow the video side, and the video side's snapshot registers
have no reset and load only at a snapshot. The node's output stage still clears with the synchronizer, so
``ring_out_valid`` falls with the pin. The delay flops are not bypassed in ``shift``, so there the assertion reaches
the framing and the register file two ``clk_fetch`` edges late while the release follows the pin.


Modes
-----

There are two modes, ``func`` and ``shift``. Scan shift runs at 25 MHz from the ``clk_fetch`` pin. In ``shift``,
``test_mode`` is high. The three video gates are then open, the ring mux selects the ``clk_fetch`` pin trunk,
``clk_pair_out`` carries its flop's ``clk_fetch`` leaf, and every reset synchronizer is bypassed, so that the reset
pins drive the flops directly. The shift-mode constraints set ``test_mode`` by case analysis and leave ``scan_en``
free. Shift paths and capture paths are then both timed, with the test enable of every clock gate inside the units
on ``scan_en``. Because all four trees hang off one pin in ``shift``, hold is timed there on every path between
domains, the ``clk_ring`` crossings included, and the flow repairs hold with both modes in view.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 8 28

   * - Use
     - Macro
     - Count
     - Clocks
   * - Pixel FIFO, four a plane, one pixel column each
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.5 um
     - 8
     - Port 0 write on ``clk_fetch``, port 1 read on ``clk_pair``
   * - Translation cache, 256 entries a plane
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um
     - 1
     - Port 0 write and port 1 read, both on ``clk_quad``

Macro j of a plane's FIFO holds pixel column j, which is ``rdata[32j+31:32j]`` of every beat, so each macro takes one
fixed 32-bit slice of the R channel. Macros 0 and 1 feed the even pair of an entry and macros 2 and 3 the odd pair.
Read data follow the falling edge, 5.67 ns after the rising edge, and are captured at the next rising edge, which
leaves 17.0 ns of a ``clk_pair`` cycle for the read (11.3 ns in release 1.0, whose ``clk_pair`` had a 50% duty
cycle). The macro's read time against it is an estimate. A cache entry holds a valid bit in [31], an
11-bit tag from VPN[10:0] in [30:20] and the 20-bit frame number in [19:0]. The tag repeats every 8 MB of virtual
address, which is why a hit also needs the sequence number. When the request generator reads the word that the walker
writes in the same cycle, the cache wrapper suppresses the read and the lookup is repeated in the next cycle, since
the macro gives undefined data then.

The macros have typical Liberty only, so their timing carries a 10% derate and every figure that rests on them is an
estimate. Their 0.04 ns slew limit on address and mask pins is met by no cell, so those pins are listed as macro pins
in the sign-off configuration with a run-time copy of the view, and their inputs get ``ANTENNAGATEAREA`` in a run-time
copy of the LEF.


Sizes and margins
-----------------

Area, core and die
~~~~~~~~~~~~~~~~~~

The core is sized for 45% utilization, counting the macros, and the outline is a 1.6:1 rectangle with its long side
north (the requirements, Interfaces and floorplan). Before synthesis we sized it from the unit estimates, and the
macro fit and channel budgets were first checked on these figures.

.. code-block:: text

   cells          N = 36,100                                   unit estimate
   mean area      a = 13.3 um2 a cell                          estimate
   cell area      A_cells  = N * a                             = 0.480 mm2
   macro area     A_macros = 8 * 479.78 * 397.5
                           + 683.1 * 416.54                    = 1.810 mm2
   core area      A_core   = (A_macros + A_cells) / 0.45       = 5.090 mm2
   core inset     m = 10 um on every side
   core height    H = (-1.2 m + sqrt((1.2 m)^2 + 6.4 A_core)) / 3.2
                    = 1,779.8 um, rounded up to 655 rows of 2.72 um = 1,781.6 um
   die            1.6 * (H + 2 m) by (H + 2 m)                 = 2,882.6 x 1,801.6 um
   core           2,862.6 x 1,781.6 um                         = 5.100 mm2, 44.9% utilization

The height formula solves ``(1.6 (H + 2m) - 2m) H = A_core``, which keeps the die at exactly 1.6:1. With 38,000 cells at
the same mean area the die would grow to about 2,898 x 1,811 um.

The floorplan script now sizes the core from the synthesized netlist it is given. It counts every flop at the size of
its scan twin, because the flops are swapped right after the floorplan, and it makes the core, not the die, 1.6 times
as wide as it is high. With the netlist of run r03 that gives the following.

.. code-block:: text

   cells          N = 38,183                                   run r03
   mean area      a = 8.75 um2 a cell                          run r03
   cell area      A_cells  = 334,035 um2                       run r03
                  377,174 um2 with scan twins                  run r03, floorplan
   core area      A_core   = (A_macros + 377,174 um2) / 0.45   = 4.861 mm2
   core height    sqrt(A_core / 1.6) = 1,743.0 um, rounded to 641 rows of 2.72 um = 1,743.52 um
   core width     1.6 * 1,743.52 um on the 0.46 um site grid   = 2,789.44 um
   core           (10.12, 10.88) to (2,799.56, 1,754.40) um    = 4,863,444 um2
   die            2,809.68 x 1,765.28 um                       1.59:1

The cells came out much smaller than estimated (8.75 um2 a cell against 13.3), so the core is 4.86 mm2 instead of
5.10 mm2 although the cell count is higher. The margins of 10.12 um and 10.88 um are whole sites and rows, and
because they are added outside a 1.6:1 core the die is 1.59:1.

.. list-table:: Utilization in run r03
   :header-rows: 1
   :widths: 40 44 16

   * - Stage
     - Counted over the core
     - Utilization
   * - Floorplan
     - Synthesized cells and macros
     - 44.1%
   * - Detailed placement
     - Cells, taps, buffers and macros (utilization script)
     - 47.6%

The macros fit as follows. Plane 0's row is 4 x 479.78 um plus three 80 um gaps, 2,159 um of the 2,789 um core
width, which leaves 315 um at each end. Plane 1's row has two 80 um gaps and a 240 um clock gap in the middle,
2,319 um in all, with 235 um at each end. The two rows take 795 um of the 1,743.5 um core height. The north channel
above plane 0 is 104.5 um and the south channel below plane 1 is 103.0 um, which leaves a middle band of 741 um for
the 416.54 um cache macro.

.. list-table:: Pins by side
   :header-rows: 1
   :widths: 12 60 14 14

   * - Side
     - Ports
     - Pins
     - Layer
   * - North
     - ``m_axi_ar*``, ``m_axi_r*``
     - 191
     - met2
   * - East
     - ``pix_*``, ``clk_pair_out``
     - 52
     - met3
   * - West
     - ``ring_*``, ``fault_*``
     - 38
     - met3
   * - South
     - ``clk_fetch``, ``clk_ring``, ``rst_*``, ``test_mode``, ``scan_*``
     - 22
     - met2

The placed database of run r03 has these pin counts on these sides and layers.

Bandwidth and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~

The panel runs 2000 x 735 pixels in total (reduced blanking, 80 pixels and 15 lines), so a line is 1000 ``clk_pair``
cycles, 960 of them active, or 2000 ``clk_fetch`` cycles. The R channel moves one 16-byte beat a ``clk_fetch`` cycle,
1,411 MB/s. Both planes at full width need 2 x 30 bursts of 16 beats a line, 960 beats of 2000, which is 48% of the R
channel during active lines and 47% averaged over the frame. The walker adds less than one beat a line per plane.
On the RTL the testbench run ``test=workload``, with both planes at full width, measures one pixel pair per
``clk_pair`` cycle of active video (``FIGURE pair_rate 1.0000``).

A plane's FIFO holds 256 entries of four pixels, 16 bursts or 512 ``clk_pair`` cycles of scanout (11.6 us). When the
FIFO is full, a burst is issued once 16 entries have been read, and the reader reaches that burst's first entry 240
entries, or 480 ``clk_pair`` cycles (10.9 us), later. Less the credit and request path and a burst of the other plane
ahead of it, the bus may take about 10.6 us to answer a burst before the line underruns (estimate).

A line is decided at the start of the line before it, well before its first burst can go out. That first burst needs
the space freed after the previous line's last burst, which comes about halfway through the previous line. By the end
of the previous line the FIFO holds the first 256 entries of the new one.

Translation ring
~~~~~~~~~~~~~~~~

Each plane owns 256 slots. A 7,680-byte line touches at most three 4 KB pages, so the 64 lines that the walker may run
ahead touch at most 192 pages. In a packed frame (stride 7,680 bytes) 64 lines are 491,520 bytes, exactly 120 pages,
and touch 121 when they do not start on a page boundary. When the 64 lines straddle a frame end or a flip, both
frames can start and end in mid-page, which gives up to 123. The 64 slots above 192 also cover the lines still being
fetched after their decision. A packed 1920x720 frame is 1,350 pages, which is not a multiple of 256, so slots are
reused at a different place in every frame, and the sequence number rather than the page number picks the slot.

The walker needs one L2 beat for every four pages and one L1 read for every 4 MB region, so 64 lines need at most
about 32 L2 reads and 2 L1 reads per plane. The walker keeps each plane's L1 entry across frame ends and flips and
drops it only when the plane's page-table base changes. The Tunduru-DCU interface (Frame buffers and page tables)
gives the full rule.

Vertical blank and flips
~~~~~~~~~~~~~~~~~~~~~~~~

Vertical blank is 15 lines, 15,000 ``clk_pair`` cycles or 340.1 us. The flip decision comes at its start and line 0's
deadline at the start of its last line, 14 lines or 317.4 us later. After a refusal the walker has that time to
translate the old frame's line 0 again, at most three pages or three reads per plane.

Pixel latency
~~~~~~~~~~~~~

.. list-table:: From the FIFO read address to the pin, in ``clk_pair`` cycles
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Read address to the macros. Data follow the falling edge (estimate).
   * - 2
     - Capture beside the macro.
   * - 3
     - Transport to the middle band and pixel select.
   * - 4
     - Blend multiply.
   * - 5
     - Blend sum into the output register, which drives the pin.

That is 5 cycles against the requirements' limit of 6, and the testbench measures 5 on the RTL (``test=late``,
``FIGURE pixel_latency 5``). The latency is fixed by sync alignment, so the spare cycle cannot be spent elsewhere,
and no stage can be added to the macro read or the blend.


Floorplan
---------

.. code-block:: text

                         north: m_axi_ar*, m_axi_r*
   +------------------------------------------------------------------+
   |  AXI channel: R capture and fan-out, AR stage (clk_fetch)        |
   |     [P0 F0] [P0 F1] [P0 F2] [P0 F3]   plane 0 FIFO, MX, write up |
   |                                                                  |
   | ring_*  ring  [TLB 512x32]  walker,     read capture, blend,     | pix_*
   | fault_* node                request     CRC, timing (clk_pair)   | clk_pair_out
   |                             (clk_quad)                           |
   |   [P1 F0] [P1 F1]  clock gap  [P1 F2] [P1 F3]  plane 1 FIFO, R0  |
   |   plane 1 write stage (clk_fetch)    clock unit in the gap       |
   +------------------------------------------------------------------+
            south: clk_fetch, clk_ring, rst_*, test_mode, scan_*

The 128-bit R data are registered in the north channel right under their pins, because the port leaves only about
4 ns inside the block. The pins of ``rdata[32j+31:32j]`` sit above plane 0's macro j, which takes that slice. From
the capture register one ``clk_fetch`` cycle carries the data to plane 0's write pins directly below and, through the
gaps between the macros, to plane 1's write stage in the south channel. Every FIFO macro turns its read port toward
the middle band, where the ``clk_pair`` pipeline runs from west to east and ends at the east pins. The request
generator's burst addresses are launched in ``clk_quad`` in the middle band and registered again in ``clk_fetch`` in
the AR stage beside the north pins, so the AR outputs leave from registers at the edge. The south row leaves a
central gap for the clock unit and the clock trunks.

The floorplan script finds the macros by instance path and master and places each row in instance-name order. Run
r03 has them as follows.

.. list-table:: Macro placement, run r03
   :header-rows: 1
   :widths: 24 10 36 30

   * - Macros
     - Orientation
     - Lower-left corners (um)
     - Spacing
   * - Plane 0 FIFO (``u_fifo0``, columns 0 to 3)
     - MX
     - x = 325.22, 885.04, 1,444.86 and 2,004.68 at y = 1,252.40
     - 80 um apart, 104.5 um below the core top
   * - Plane 1 FIFO (``u_fifo1``, columns 0 to 3)
     - R0
     - x = 245.18, 805.00, 1,524.90 and 2,084.72 at y = 113.90
     - 80 um apart, 240 um clock gap between columns 1 and 2, 103.0 um above the core bottom
   * - Translation cache (``u_tlb``)
     - R0
     - (149.96, 674.46)
     - 139.8 um from the west core edge, centred in the middle band

Every FIFO macro has pins on both its west and east edges (the write address and controls on the west, part of the
read address on the east), so no macro touches a core edge and each keeps a channel on both sides. The read address
runs through the channel on the macro's east side. The script stops if two macros, or a macro and the core edge, are
closer than 60 um without touching. Each macro's top edge lies 0.8 um above a multiple of 6.9 um, the global router's
cell, so the router cells that hold its top pins are nearly free of the macro, and its origin is on the site grid.
The translation cache stands 140 um from the west core edge, which leaves room for the ring node and for the
cache's write port pins, which face west.

Rows are cut within a 10 um halo around every macro, so nothing is placed there. Soft placement blockages cover the
five 80 um channels between neighbours in a row, because the placer would otherwise fill them with logic and congest
their mouths. The clock gap has no blockage. Taps are placed every 14 um in each row.

Global placement keeps the logic density at most 25% in the bands where the macros' data pins face the middle band,
with partial blockages that it makes soft again before legalization:

* the band between the translation cache and plane 1's west macro, 163 um high, from the cache's west edge to 70 um
  past its east edge. The cache's port 0 pins (its write data, read data and most of its address) face south onto
  it, the west macro's read port faces north onto it, and plane 1's write data reaches that row's south edge through
  the channel east of the macro;
* the band between the cache and plane 0's west macro, on the cache's north side, where the cache's read port and
  that macro's read port face each other;
* a band 100 um deep along the read-port edge of every FIFO macro (plane 1's north edges, plane 0's south edges).

On the first 1.1 placement without them, the walker's cells sat in the south band at 12% and 27% density at its
mouth, and the global route's overflow lay there: 713 gcells after three of its iterations, and the route needed 23
iterations and dropped the wide clock rule from nine trunk nets. With the south band alone 28 gcells remained after
three iterations, at the macros' pin edges, and the router still dropped the rule from trunk nets that ran over plane
1's macros, where the cells stood at up to 49%. With all the bands, the bands' density is 4 to 12%, the first global
route took 31 to 42 s in three trials of four, and the wire length grows by about 5% (4.09 m against 3.91 m). Run
r33's record gives the figures.

The wires that cross plane 0's row are the 128 data bits and about 12 control bits for plane 1, and the read
addresses of plane 0's macros, about 170 in all. The three 80 um channels in that row offer about 520 met2 tracks
(estimate). Global routing has not been run on this floorplan yet.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Span
   * - ``m_axi_rdata[32j+k]``
     - North, above ``din0[k]`` of plane 0's macro j
   * - Other ``m_axi_*``
     - North, across plane 0's row
   * - ``pix_*``, ``clk_pair_out``
     - East, across the middle band between the halos
   * - ``ring_*``, ``fault_*``
     - West, across the middle band between the halos
   * - ``scan_in*``, ``scan_out*``, ``rst_video_n``, ``clk_fetch``, ``test_mode``, ``scan_en``, ``clk_ring``,
       ``rst_ring_n``
     - South, in this order across the clock gap

Pins on the north and south edges are on met2 and those on the east and west edges on met3. Signals are routed on
met1 to met4 and clocks on met3 and met4.

The script differs from the first version of this plan in these points:

* The plan let macros sit flush with a core edge, with 60 um gaps. No macro touches an edge in the script, because
  every FIFO macro has pins on both sides, and neighbours stand 80 um apart.
* The south row's clock gap is 240 um, not up to 823 um, so plane 1's row is 160 um wider than plane 0's and both
  are centred.
* The first sketch showed the ring node below the cache. The script leaves a 140 um channel west of the cache for it
  instead, between the ring pins and the cache's write port.
* Soft blockages cover only the channels between neighbours in a row, not the north and south channels or the
  clock gap.
* The core, not the die, is 1.6:1, which makes the die 1.59:1.


Power
-----

met1 rails, met4 vertical straps and met5 horizontal straps form the grid, and each macro's met4 supply pins are
crossed by met5 straps. The block is fed where its met5 straps meet the SoC grid at the east and west edges, and the
drop is computed from those feed points. The limit is 3% of 1.8 V, 54 mV, on each rail. The block is flat, so the whole
of it is the block's share, from its feed points, and the SoC grid's own drop is outside it. The drop is taken at the
workload's power with 5 mW for each FIFO macro and 2 mW for the translation macro, 42 mW in all (estimates).


Test
----

The block has full scan with eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Each chain stays in one clock
domain, and the eight are shared among the four domains in proportion to their flop counts, at least one each. No
chain ends on a synchronizer's first stage. The forwarded-clock flop (``forward_clock`` in the clock unit) makes a
clock, so it stays out of the chains. Flops are swapped to their sky130 scan twins after synthesis and stitched by
location after global placement by our own script. Clock gates inside the units are sdlclkp cells with the test
enable on ``scan_en``. The three gates at the roots of the video trees take ``test_mode`` instead, so they stay open
in shift and capture alike. Our own scripts simulate a shift through every chain, which must also find
``clk_pair_out`` following the ``clk_fetch`` pin in test mode, and run a short four-state simulation in which no
control output is unknown after reset (the RTL as Yosys elaborates it, run in Icarus).


Constraints and timing budgets
------------------------------

There is one SDC for each mode, arranged by clock and then by interface. Setup uncertainty is 3% of the capture
period and hold uncertainty 50 ps, with 5% OCV on cells and nets. Inputs are driven by ``sky130_fd_sc_hd__buf_2``
and outputs carry 20 fF. Port delays are taken against the mean clock arrival, except the pixel outputs, which are
timed against ``clk_pair_out`` at its pin.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Interface
     - Clock
     - Outside
     - Inside, after uncertainty
     - Note
   * - AXI inputs and outputs
     - ``clk_fetch``
     - 7.4 ns (65%)
     - 3.60 ns
     - R captured with no logic before the flop, AR straight from flops
   * - Pixel outputs
     - ``clk_pair_out``
     - 10.2 ns (45%)
     - 11.79 ns
     - Against the forwarded clock at its pin
   * - Fault outputs
     - ``clk_pair``
     - 11.3 ns (50%)
     - 10.66 ns
     -
   * - Ring inputs and outputs
     - ``clk_ring``
     - 16 ns (40%)
     - 22.8 ns
     -
   * - Scan ports
     - ``clk_fetch``
     - 40% of the shift period
     -
     - Same budget as in ``shift``

In ``shift`` every port gets 40% of the 40 ns shift clock outside, 16 ns, which leaves 22.8 ns inside.

The exceptions, each with its reason written above it in the SDC:

* Crossings between ``clk_ring`` and the video clocks are bounded with ``set_max_delay -ignore_clock_latency 11.3``
  and have ``set_false_path -hold``. The bound is below the shortest video period (11.337 ns), so a held bus has
  settled before its toggle can pass the two synchronizer stages. Hold does not apply because the data are held
  until the toggle returns.
* The asynchronous inputs, the two reset pins, are bounded at 11.3 ns as well.
* ``shift`` sets ``test_mode`` to 1 by case analysis and leaves ``scan_en`` free.

There is no multicycle path and no false path inside one clock.

Placed timing
~~~~~~~~~~~~~

Run r03 is timed after detailed placement at ss_100C_1v60 with ideal clocks, 5% OCV and the setup uncertainty above.
Every group meets setup with no violating endpoint.

.. list-table:: Worst setup slack after detailed placement, run r03
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Mode
     - Worst slack
   * - ``clk_fetch``
     - ``func``
     - +1.676 ns
   * - ``clk_pair``
     - ``func``
     - +5.055 ns
   * - ``clk_quad``
     - ``func``
     - +4.394 ns
   * - ``clk_ring``
     - ``func``
     - +18.948 ns
   * - Recovery
     - ``func``
     - +8.476 ns
   * - ``clk_fetch``
     - ``shift``
     - +13.486 ns

The worst ``clk_fetch`` paths are the AXI outputs, for example ``m_axi_araddr[6]`` with 1.92 ns of arrival against
the 3.60 ns that the port budget leaves. Hold, clock skew and insertion, routing parasitics and the fast corner are
not in these figures, because there is no clock tree or routing yet.


Timing exceptions
-----------------

Every exception of the two SDCs is listed here with its reason, as the SDC comments give it.
Neither has a multicycle path.

.. list-table:: Exceptions in ``func`` (``constraints/dcu_func.sdc``)
   :header-rows: 1
   :widths: 20 26 54

   * - Exception
     - Objects
     - Reason
   * - Case analysis 0
     - ``test_mode``
     - Functional mode. The video clock gates follow their enables, the ring mux passes ``clk_ring``,
       ``clk_pair_out`` comes from the forwarded-clock flop, and the reset synchronizers are in the reset paths.
   * - Case analysis 0
     - ``scan_en``
     - Scan shift is off, so the scan flops take their functional data and the clock gates inside the units follow
       their enables.
   * - Disabled arc A1 to X
     - ``u_clocks/u_ring_mux/u_cell`` and ``u_clocks/u_forward_mux/u_cell``
     - The case analysis already blocks the muxes' test inputs, but OpenSTA still carried ``clk_fetch`` through the
       ring mux to the ring registers, and ``check_setup`` found two clocks there. The forward mux gets the same cut,
       since its test input is a ``clk_fetch`` leaf.
   * - Generated clock ``clk_pair``, ``-edges {1 2 5}``
     - ``u_clocks/u_pair_gate/u_cell/GCLK``, from port ``clk_fetch``
     - The gate passes every second ``clk_fetch`` pulse, so ``clk_pair`` rises with every second ``clk_fetch``
       rising edge and falls half a ``clk_fetch`` period later, where the SRAM macros launch their read data.
   * - Generated clock ``clk_quad``, ``-edges {1 2 9}``
     - ``u_clocks/u_quad_gate/u_cell/GCLK``, from port ``clk_fetch``
     - As for ``clk_pair``, with every fourth pulse, so every rising edge of ``clk_quad`` is also one of
       ``clk_pair``.
   * - Generated clock ``clk_pair_out``, divide by 2
     - Port ``clk_pair_out``, from the clock pin of ``forward_clock`` in ``u_clocks``
     - The pixel clock forwarded to the LVDS transmitter. The flop on the ``clk_fetch`` tree is high for the
       ``clk_fetch`` cycle after each edge that the ``clk_pair`` gate passes, so it rises with ``clk_pair``. STA takes
       that phase from this definition, and the assertion ``forward_clock == !fetch_phase[0]`` in the clock unit
       checks it. The pixel outputs are timed against it at the pin, and its latency comes out of the transmitter's
       budget.
   * - ``set_max_delay 11.3 -ignore_clock_latency`` and ``set_false_path -hold``
     - From ``clk_ring`` to ``clk_fetch``, ``clk_pair`` and ``clk_quad``
     - ``clk_ring`` is asynchronous to the video clocks. Every crossing is a held bus qualified by a toggle through
       a two-flop ``dcu_sync``, so setup is bounded below the shortest video period and hold does not apply. The
       bound also covers the ``scan_out`` ports of the two ``clk_ring`` chains, timed against ``clk_fetch``, which
       carry chain data only in scan shift. Their ``scan_in`` ports are timed against ``clk_ring`` itself.
   * - ``set_max_delay 11.3 -ignore_clock_latency`` and ``set_false_path -hold``
     - From ``clk_fetch``, ``clk_pair`` and ``clk_quad`` to ``clk_ring``
     - The same bound and reason for the status bus and the toggles into ``clk_ring``.
   * - ``set_max_delay 11.3 -ignore_clock_latency`` and ``set_false_path -hold``
     - From ``rst_video_n`` and ``rst_ring_n``
     - Both resets are asserted asynchronously and released through a two-flop synchronizer in each domain, so
       they are bounded like a crossing and get no hold or removal check.

.. list-table:: Exceptions in ``shift`` (``constraints/dcu_shift.sdc``)
   :header-rows: 1
   :widths: 20 26 54

   * - Exception
     - Objects
     - Reason
   * - Case analysis 1
     - ``test_mode``
     - The video clock gates are open, the ring mux selects the ``clk_fetch`` pin trunk, ``clk_pair_out`` carries
       its flop's ``clk_fetch`` leaf and the reset synchronizers are bypassed, so all four trees, the forwarded clock
       and both reset pins belong to ``clk_fetch``. ``scan_en`` stays free, so shift and capture paths are both
       timed.
   * - Generated clock ``clk_pair_out``, divide by 1
     - Port ``clk_pair_out``, from input A1 of ``u_clocks/u_forward_mux/u_cell``
     - The pixel clock pin forwards the scan clock in this mode, so it is a clock and carries no output delay.

Paths inside one clock
~~~~~~~~~~~~~~~~~~~~~~

We looked for multicycle and false paths whose launch and capture are the same clock. There is no multicycle path,
and every bound and false path between ``clk_ring`` and the video clocks joins two different clocks. One case
remains. The hold false path from the reset pins also removes the removal check from ``rst_video_n``, whose input
delay names ``clk_fetch``, to ``u_clocks/u_fetch_reset_sync`` on ``clk_fetch``, and from ``rst_ring_n``, whose
input delay names ``clk_ring``, to ``u_clocks/u_ring_reset_sync`` on ``clk_ring``. The crossing report (the
Tunduru-DCU clock crossings) shows that in ``func`` these pins end on the two stages of the five reset
synchronizers, on two gates of the test-mode reset selection that the case analysis holds, and on
nothing else.

The proof is short. The first stage of each ``dcu_sync`` has its data input tied to 1, and the second stage takes
the first stage's output. A release that misses the removal time can leave the first stage metastable for one
cycle, and the second stage absorbs that. At the second stage the data input is still the first stage's reset value
at the first edge after the release, so that stage keeps its reset value whether its removal time is met or not.
A missed removal check therefore moves the end of the reset by at most one edge of the domain's clock, and the
interface gives the release edge only for a reset pin that rises clear of the clock edge. The bench's
``test=phase`` run releases ``rst_video_n`` at each of the four ``clk_fetch`` phases and checks the phase relation
that follows. In ``shift`` the synchronizers are bypassed and the reset pins are timed as ``clk_fetch`` inputs,
with hold.


Verification and sign-off
-------------------------

The specification (this plan and the interface) and a Python reference model come before the RTL. The self-checking
top-level testbench is written from the specification, independently of the RTL. It runs in
Verilator in under 40 seconds over all its runs, with short frames at the full 1920-pixel width. Its runs are named
after their plusargs. The run ``test=workload`` keeps both planes at full width and prints ``FIGURE pair_rate`` (at
least 1.0), and its activity gives the power. ``test=late`` prints ``FIGURE pixel_latency`` (at most 6). Each reset
is tested alone, in mid-traffic, with an access in the first cycle after it ends.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``test=workload``
     - Both planes at full width, throughput and activity
   * - ``test=wrap``
     - Frame wraps and flips between buffers whose pages collide modulo 256
   * - ``test=flip``
     - Flips accepted, refused and requested in vertical blank, frames 8 MB apart, references committed with a
       refused flip
   * - ``test=reset``
     - Each reset alone, in mid-traffic, after odd and even numbers of commits, with accesses in the first cycle after
       it ends
   * - ``test=phase``
     - ``rst_video_n`` released at each of the four ``clk_fetch`` phases
   * - ``test=fault``
     - Invalid entries, walker read errors and pixel burst errors
   * - ``test=crc``
     - Regions on the panel edges and side by side, wrong references, on an odd frame length so that vertical blank
       starts in either ``clk_pair`` phase of a ``clk_quad`` cycle
   * - ``test=late``
     - A page missing late in a line, a late burst, pixel latency
   * - ``test=rewalk``
     - A refused flip to a frame 8 MB away, whose cache entries carry the shown frame's tags, then the walk back held
       at the second page of line 0
   * - ``test=overlay_off``
     - A commit that switches the overlay off while the overlay's first walk of the shown frame waits on a held L2
       beat: the shown frame keeps its overlay and the next has none
   * - ``test=test_mode``
     - Scan capture on one clock, ring and video resets without synchronizers, the edge count of the automatic
       commit, then functional mode again

All eleven runs pass on the RTL in the bench check of ``signoff``, and the phase and crossing assertions in the RTL hold
in every run. The bench cannot make a cache lookup meet a walker write of the same word, so the translation cache's
retry has a directed simulation of its own (``make tlb-retry``). It passes, and it fails as it must on a copy of the
cache without the retry (``make tlb-retry-bad``).

``signoff run`` at level ``dcu`` is the sign-off. Our own scripts measure skew, insertion delay and arrival
differences per clock pair, utilization, the floorplan rules and the scan chains. Measured figures are recorded with
the run that made them, in the run records under ``runs/`` and in the README's table of targets, and the figures in
this plan name their runs. The mutant check passes, with 27 of 30 mutants caught in the "all" draw (26 needed) and 17
of 20 in the control draw (14 needed), in the check run on commit dfad00f, and 26 of 30 and 16 of 20 in run r44's
sign-off (131d4dc). Of the four survivors of the "all" draw on
a5f6351, the check now proves that the inverted bit 6 of the completed-page distance changes no output, since only
bits 8 to 15 decide the compare with 256. The SRAM write clock inverted at one FIFO macro writes the same word to the
same address half a cycle earlier, and the read side sees an entry only a cycle after the normal write. The
translation macro's write enable stuck on rewrites only the slot that the walker writes next, which the distance check
treats as not yet walked. The quad reset synchronizer's second stage without its reset leaves the ``clk_quad`` domain
stopped but not reset during a video reset. That domain is reset at its first edge after the release, at most 34 ns
later, while the ring side samples the video side's toggles from the third ``clk_ring`` edge on, at least 80 ns later,
so we found no port that shows it at the specified clock rates. Of the control survivors, ``read_done`` in the
translation cache without its reset only copies ``read_pending``, which is reset, and the cache gets a clock edge
while still in reset. The walker's busy flag that compares the other plane only delays a plane's frame step until the
walker is idle, which changes the order of walker reads that the specification leaves free. The third, ``read_last``
of plane 0's FIFO without its reset, only enables the read side's capture register, and a captured word is shown only
in the cycle after a fresh read has loaded it, so no port shows it; r12's check had proved it equivalent, and the
check on dfad00f stopped undecided at eight frames. Directed tests catch four of the survivors where the bench cannot:
``make clock-resets`` (the quad synchronizer's second stage without its reset), ``make sram-ports`` (a FIFO macro's
write clock inverted, and the translation macro selected in every cycle) and ``make tlb-reset`` (``read_done`` without
its reset). Each fails on a copy with that fault, and CI runs them. Since the ring side takes its resets two
``clk_ring`` edges late, the control draw has a fourth survivor: the register file's automatic-commit flag set to 0
instead of 1 by the video reset, which the bench cannot see, since it commits every set that it writes. The directed
test of the register file (``commit_reset`` among the port tests) checks the automatic commit at power-up and after
a video reset alone, and fails on a copy with that fault (``make port-tests-bad``). The mutant check does not count
these tests, since it judges the top-level bench alone. Layout and sign-off results are kept in the run records and the README. The faults
found in this plan before design work, with the test or run that covers each, are kept in the Tunduru-DCU design
review.

Tunduru-DCU integration notes
=============================

``dcu`` is a flat sky130hd block of 2,824.40 x 1,765.28 um with nine SRAM macros. It reads two planes over a 128-bit
AXI4 read master on its north edge, drives a 1920x720 panel through the LVDS transmitter on its east edge, talks to
the configuration ring and raises its fault outputs on the west edge, and takes its clocks, resets and scan ports on
the south edge. This note gives the SoC team what it needs to place, time, test and feed the block. The behaviour
at the ports is specified in the Tunduru-DCU interface, and the budgets are derived in the Tunduru-DCU plan.

The notes describe release 1.1, in which the three video clocks start at clock gates (see Clocks). Measured figures
are those of run r44 (``make signoff`` of commit 131d4dc, release 1.1), whose verdict is SIGNOFF PASS. Each figure
is written as a substitution, defined once at the end of this file, so that a later run's figures replace them in
one place.


Ports
-----

Every synchronous port's delay in the SDC is taken against the mean arrival of its clock at the block's own
registers, except the pixel outputs, which are timed against ``clk_pair_out`` at its pin. The outside budget is the share of the period
that the SoC may use between its register and the pin, and the minimum delay is 0 ns on every port. A port on a
divided clock is timed against that clock, which the SoC sees only as the forwarded ``clk_pair_out``.

.. list-table:: Ports in functional mode
   :header-rows: 1
   :widths: 10 30 8 14 18 20

   * - Edge
     - Ports
     - Layer
     - Clock
     - Outside budget
     - Reference
   * - North
     - ``m_axi_ar*``, ``m_axi_rready`` (out), ``m_axi_r*``, ``m_axi_arready`` (in), 191 pins
     - met2
     - ``clk_fetch``
     - 7.4 ns (65%) in and out
     - Mean ``clk_fetch`` arrival at the block's registers
   * - East
     - ``pix_data[47:0]``, ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - met3
     - ``clk_pair_out``
     - 10.2 ns (45%) out
     - ``clk_pair_out`` at its pin
   * - East
     - ``clk_pair_out``
     - met3
     - forwarded
     - 
     - 
   * - West
     - ``ring_in_data[15:0]``, ``ring_in_valid`` (in), ``ring_out_data[15:0]``, ``ring_out_valid`` (out)
     - met3
     - ``clk_ring``
     - 16 ns (40%) in and out
     - Mean ``clk_ring`` arrival
   * - West
     - ``fault_translation``, ``fault_underrun``, ``fault_crc``, ``fault_bus``
     - met3
     - ``clk_pair``
     - 11.3 ns (50%) out
     - Mean ``clk_pair`` arrival
   * - South
     - ``clk_fetch``, ``clk_ring``
     - met2
     - clock pins
     - 
     - 
   * - South
     - ``rst_video_n``, ``rst_ring_n``
     - met2
     - asynchronous
     - 11.3 ns bound inside
     - Each domain's reset synchronizer
   * - South
     - ``scan_in[7:0]``, ``scan_en`` (in), ``scan_out[7:0]`` (out)
     - met2
     - ``clk_fetch``
     - 4.53 ns (40% of 11.337 ns)
     - Mean ``clk_fetch`` arrival
   * - South
     - ``test_mode``
     - met2
     - static
     - 
     - 

The mean arrival is the block's own insertion delay, |fetch_mean_ss| for ``clk_fetch`` at ss and |fetch_mean_ff|
at ff in run r44. The 7.4 ns of the AXI port therefore hold for an SoC register that sees the ``clk_fetch`` edge
when the block's registers do, that long after the edge at the ``clk_fetch`` pin. The Liberty model carries the
insertion delay in its arcs, so against the model the SoC times every port from the clock pins.

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held at 0. Inputs are assumed to be driven
by a ``sky130_fd_sc_hd__buf_2`` and outputs to see 20 fF.

The worst slacks at the ports in run r44, with 5% OCV and the hand-off SPEF (``make handoff-check``), were as
follows. Every figure is positive.

.. list-table:: Worst port slack in functional mode, run r44
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Setup, ss
     - Hold, ss
     - Setup, ff
     - Hold, ff
   * - ``m_axi_*`` inputs
     - |axi_in_setup_ss|
     - |axi_in_hold_ss|
     - |axi_in_setup_ff|
     - |axi_in_hold_ff|
   * - ``m_axi_*`` outputs
     - |axi_out_setup_ss|
     - |axi_out_hold_ss|
     - |axi_out_setup_ff|
     - |axi_out_hold_ff|
   * - ``pix_*``
     - |pix_setup_ss|
     - |pix_hold_ss|
     - |pix_setup_ff|
     - |pix_hold_ff|
   * - ``fault_*``
     - |fault_setup_ss|
     - |fault_hold_ss|
     - |fault_setup_ff|
     - |fault_hold_ff|
   * - ``ring_in_*``
     - |ring_in_setup_ss|
     - |ring_in_hold_ss|
     - |ring_in_setup_ff|
     - |ring_in_hold_ff|
   * - ``ring_out_*``
     - |ring_out_setup_ss|
     - |ring_out_hold_ss|
     - |ring_out_setup_ff|
     - |ring_out_hold_ff|
   * - ``scan_in``
     - |scan_in_setup_ss|
     - |scan_in_hold_ss|
     - |scan_in_setup_ff|
     - |scan_in_hold_ff|


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Clock
     - Source
     - Period
     - Uncertainty the block assumes
   * - ``clk_fetch``
     - Pin, from the SoC video PLL
     - 11.337 ns (88.2 MHz)
     - 0.341 ns setup (3%), 0.050 ns hold
   * - ``clk_pair``
     - ``clk_fetch`` through its clock gate, every second pulse
     - 22.674 ns
     - 0.681 ns setup, 0.050 ns hold
   * - ``clk_quad``
     - ``clk_fetch`` through its clock gate, every fourth pulse
     - 45.348 ns
     - 1.361 ns setup, 0.050 ns hold
   * - ``clk_pair_out``
     - Forwarded-clock flop on the ``clk_fetch`` tree, at its pin
     - 22.674 ns
     - 0.681 ns setup, 0.050 ns hold
   * - ``clk_ring``
     - Pin, from the configuration ring
     - 40 ns or longer (at most 25 MHz)
     - 1.2 ns setup, 0.050 ns hold

The setup uncertainty is 3% of the capturing period and must cover the PLL's jitter, which the block knows nothing
else about. Cells and wires carry 5% OCV on top.

The ``clk_fetch`` pin drives a trunk with one clock buffer to the clock unit in the middle of the core. Three
identical clock gates of the kit (sdlclkp) sit together at its end, and each video tree is built from the output of
its own gate. The ``clk_fetch`` gate is always open, the ``clk_pair`` gate passes every second pulse and the
``clk_quad`` gate every fourth. Every rising edge of the divided clocks is therefore a rising edge of ``clk_fetch``,
and all three trees have the same cell in front of them. The divided clocks are high for half a ``clk_fetch`` period.

``clk_pair_out`` comes from a flop on the ``clk_fetch`` tree (``u_clocks/forward_clock``), on the leaf beside the
pixel output registers, and reaches its pin through a clock mux (``u_clocks/u_forward_mux``). The flop is loaded at
every ``clk_fetch`` edge from the ``clk_pair`` gate's enable, so it rises with ``clk_pair`` at every other rising
edge of ``clk_fetch`` and is high for one ``clk_fetch`` period, a duty cycle of 50%. It is held low while the fetch
domain is in reset, so it restarts in a fixed phase. Its latency from the ``clk_fetch`` pin to its own pin was
|pair_out_ss_early| early and |pair_out_ss_late| late at ss, and |pair_out_ff_early| and |pair_out_ff_late| at ff
(run r44, release 1.1, 5% OCV). This latency is not in the pixel outputs' 10.2 ns, which are timed against the
forwarded clock at its pin, so it comes out of the transmitter's own budget against ``clk_fetch``.

The pixel output registers are on the ``clk_pair`` tree, so their clock path and that of ``clk_pair_out`` part at the
end of the pin trunk, and the pixel outputs' hold at the pin depends on both trees at the east edge. The flow repairs
that hold, and our clock report gives the hold slack of every pixel pin at ss and ff.

``clk_ring`` runs at up to 25 MHz and is asynchronous to the three video clocks, so it may have any phase. Every
crossing goes through a two-flop ``dcu_sync`` and is bounded at 11.3 ns inside the block. The Tunduru-DCU clock
crossings list them with their synchronizers and slack.


Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers. ``rst_video_n``
is also the ARESETn of the AXI port and resets the ``clk_fetch``, ``clk_pair`` and ``clk_quad`` domains.
``rst_ring_n`` resets the ring domain alone. Each can be asserted while the other domain runs, and no port takes a
transfer while the logic behind it is in reset. The ring side clears its framing, staging registers and handshake
flops on ``clk_ring`` edges, two and three edges after the pin falls, so each reset must be held low for at least
three ``clk_ring`` periods (120 ns at 25 MHz) with ``clk_ring`` running.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_video_n`` alone
     - ``rst_ring_n`` alone
   * - While asserted
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low, reads outstanding at the start are dropped, and
       ``clk_pair_out`` stops low. The pixel and fault outputs are 0. The ring keeps working, takes staging writes
       and ignores COMMIT writes from the third ``clk_ring`` edge after the pin falls.
     - ``ring_out_valid`` is low. Words are dropped from the third ``clk_ring`` edge after the pin falls, and a COMMIT
       taken before that is taken whole. Scanout goes on with the active set.
   * - When it ends
     - The fetch domain leaves reset after the second ``clk_fetch`` rising edge after the pin rises, and
       ``clk_pair_out`` first rises at the third. ``m_axi_rready`` rises after the second or third edge, before any
       read is issued. The ring side commits the staging registers by itself (their reset values while the ring is
       in reset) and the first active line reaches the pins V_TOTAL - V_ACTIVE lines later.
     - Words sampled at the first two ``clk_ring`` rising edges are dropped and a header at the third is served.
       The staging registers hold their reset values until written.

The first-cycle behaviour holds when the reset pin rises clear of the clock edge.


Scan
----

The block has full scan with eight chains, ``scan_in[k]`` to ``scan_out[k]``, each in one clock domain. For scan test
``test_mode`` is set to 1, and it may change only while both resets are asserted. The three video clock gates are
then open through their test enable, the ring's test mux selects the ``clk_fetch`` pin trunk, and the forward mux
passes the forwarded-clock flop's own ``clk_fetch`` leaf to ``clk_pair_out``. The whole block, the ring and
``clk_pair_out`` included, then runs on that pin, and both reset pins act on the flops directly. The ring tree is
balanced against the video trees in shift by clock buffers ahead of the ring mux's test input. ``scan_en`` is the
shift enable and the test enable of every clock gate inside the units. Shift runs at 25 MHz (40 ns), and in the shift
constraints every port has 16 ns (40%) outside, except ``clk_pair_out``, which is a clock there.

.. list-table:: Scan chains, run r44
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Domain in functional mode
     - Flops
   * - 0
     - ``clk_fetch``
     - |chain_0|
   * - 1, 2
     - ``clk_pair``
     - |chain_1|, |chain_2|
   * - 3, 4, 5
     - ``clk_quad``
     - |chain_3|, |chain_4|, |chain_5|
   * - 6, 7
     - ``clk_ring``
     - |chain_6|, |chain_7|

The chains are stitched by location after placement (``scan_chains.tsv`` of the build), so their lengths can change
from run to run. The forwarded-clock flop makes a clock, so it is kept out of the chains, and so is the first stage
of every synchronizer.


Power
-----

The block's grid is met4 and met5. It is fed at both ends of every met5 strap, where the straps meet the SoC grid at
the east and west edges, and in the LEF these straps are the ``VDD`` and ``VSS`` pins, |straps| straps a rail
3.2 um wide. The pin shapes end 10.12 um inside the die edge, and the LEF's met5 obstruction covers the whole die, so
the SoC's met5 must overlap the pin shapes themselves.

Sign-off computes the static drop from these feed points. In run r44 the block's own worst drop was |ir_vdd| on
``VDD`` and |ir_vss| on ``VSS`` at |ir_power|, which counts the workload's activity with 5 mW added for each FIFO
macro and 2 mW for the translation macro. The drops of the two levels add, so the SoC grid's drop up to the feed
points may take the rest of the 3% (54 mV), at most |ir_share| on either rail at these figures. The Tunduru-DCU macro power gives
the macros' own figures and shows which ones the IR drop run used.


Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database. The Liberty, SPEF and LEF come
from ``flow/handoff.tcl``, one OpenROAD session for each corner in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - How it is made
   * - ``dcu.gds``
     - The final DEF streamed by KLayout (``flow/stream_gds.py``) with the kit's cell and SRAM layouts, metal fill
       included.
   * - ``dcu.v``
     - The final netlist, with the scan chains and the clock trees.
   * - ``dcu.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` at the typical corner: pins on their layers and an
       obstruction over the whole die on every layer up to met5.
   * - ``dcu_slow.lib``, ``dcu_typical.lib``, ``dcu_fast.lib``
     - ``write_timing_model`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each on its own extraction.
   * - ``dcu_slow.spef``, ``dcu_typical.spef``, ``dcu_fast.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules, maximum, nominal and minimum.
   * - ``dcu_func.sdc``, ``dcu_shift.sdc``
     - Copies of the constraints of both modes. They source the sign-off command's ``sdc.tcl`` for
       ``at_mean_arrival`` and name pins inside the block, so they apply to the netlist and not to the model.

``make handoff-check`` compares the Liberty models with flat timing of the final database on the hand-off SPEF, and
the LEF's pins with the layout's. In run r44 every setup, hold and clock insertion value of the models agreed with
flat timing to within 1 ps at all three corners, and the output delays, read from the model's tables at 20 fF, to
within |output_difference|. The LEF's 305 pins matched the layout's shape for shape.


What the timing model leaves out
--------------------------------

The Liberty model can only refer to clocks whose source is one of its input pins, so it times the ``clk_fetch``
and ``clk_ring`` ports and nothing on the divided clocks.

* ``pix_*``, ``fault_*``, and the scan ports of the ``clk_pair`` and ``clk_quad`` chains (``scan_in[5:1]``,
  ``scan_out[5:1]``) have no arcs. They must be timed on the netlist with the SDC and the SPEF, or from the
  budgets above.
* ``clk_pair_out`` has arcs from its own pin. The rising one carries the forwarded clock's latency, the falling one
  no path of the design, and none of them refers to ``clk_fetch``.
* The model is built without derates, so it holds neither the 5% OCV nor the 10% on the SRAM macros' typical views.
  The SoC must apply its own.
* Paths under the 11.3 ns bound (both reset pins, ``scan_in[7:6]``, ``scan_out[7:6]``) appear as ordinary setup,
  hold and clock-to-output arcs against ``clk_ring`` or ``clk_fetch``, with clock latency and without the bound.
* Only functional mode is modelled. Scan shift must be timed on the netlist with ``dcu_shift.sdc``.
* The forwarded-clock flop counts among the ``clk_fetch`` registers, and its branch carries no pads, so the minimum
  clock tree path of ``clk_fetch`` can be that flop's (its branch was the earliest of ``clk_fetch`` at the clock tree
  stage of run r30). It drives only ``clk_pair_out``, so no data path starts at it.
* An output delay is read from a table of the whole load on the driver, so the block's own wire to the pin is left
  out. The model carries no power.


.. Figures of run r44 (commit 131d4dc). Port slack and clk_pair_out latency from make handoff-check, mean clock
   arrivals and IR drop from sign-off's report, chain lengths from scan_chains.tsv.

.. |fetch_mean_ss| replace:: 2.89 ns
.. |fetch_mean_ff| replace:: 1.04 ns
.. |pair_out_ss_early| replace:: 4.85 ns
.. |pair_out_ss_late| replace:: 5.37 ns
.. |pair_out_ff_early| replace:: 1.68 ns
.. |pair_out_ff_late| replace:: 1.86 ns
.. |axi_in_setup_ss| replace:: 1.186 ns
.. |axi_in_hold_ss| replace:: 0.522 ns
.. |axi_in_setup_ff| replace:: 2.840 ns
.. |axi_in_hold_ff| replace:: 0.144 ns
.. |axi_out_setup_ss| replace:: 0.948 ns
.. |axi_out_hold_ss| replace:: 1.865 ns
.. |axi_out_setup_ff| replace:: 2.688 ns
.. |axi_out_hold_ff| replace:: 0.591 ns
.. |pix_setup_ss| replace:: 8.202 ns
.. |pix_hold_ss| replace:: 0.279 ns
.. |pix_setup_ff| replace:: 10.602 ns
.. |pix_hold_ff| replace:: 0.100 ns
.. |fault_setup_ss| replace:: 7.197 ns
.. |fault_hold_ss| replace:: 1.917 ns
.. |fault_setup_ff| replace:: 9.455 ns
.. |fault_hold_ff| replace:: 0.593 ns
.. |ring_in_setup_ss| replace:: 13.960 ns
.. |ring_in_hold_ss| replace:: 1.109 ns
.. |ring_in_setup_ff| replace:: 19.805 ns
.. |ring_in_hold_ff| replace:: 0.350 ns
.. |ring_out_setup_ss| replace:: 19.724 ns
.. |ring_out_hold_ss| replace:: 2.315 ns
.. |ring_out_setup_ff| replace:: 21.710 ns
.. |ring_out_hold_ff| replace:: 0.752 ns
.. |scan_in_setup_ss| replace:: 3.577 ns
.. |scan_in_hold_ss| replace:: 0.516 ns
.. |scan_in_setup_ff| replace:: 4.812 ns
.. |scan_in_hold_ff| replace:: 0.129 ns
.. |chain_0| replace:: 818
.. |chain_1| replace:: 664
.. |chain_2| replace:: 664
.. |chain_3| replace:: 1,002
.. |chain_4| replace:: 1,002
.. |chain_5| replace:: 1,002
.. |chain_6| replace:: 833
.. |chain_7| replace:: 833
.. |straps| replace:: 64
.. |ir_vdd| replace:: 3.55 mV (0.197%)
.. |ir_vss| replace:: 3.90 mV (0.217%)
.. |ir_power| replace:: 86.79 mW
.. |ir_share| replace:: 50.1 mV
.. |output_difference| replace:: 72 ps

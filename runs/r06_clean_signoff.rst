r06: make signoff from a clean checkout
=======================================

r06 is the first whole ``make signoff``: a clean clone of e232de1 with an empty ``build/``, from synthesis through
every stage, the ECO, fill, GDS and the hand-off views to one ``signoff run signoff/dcu.toml --record`` and the
project's own checks. While detailed routing ran, the clone was moved to 20f9e89, which changed only the ECO stage's
script and added own checks and picture targets. No stage that had run had its inputs changed, so every result
is what a clean checkout of 20f9e89 builds. The design is flat, so the level's timing is the flat timing of the
whole block.

What changed since r05
----------------------

Clock trees. r05's trees arrived 1.25 to 1.74 ns apart within each domain at ss. Tracing every sink back to its
mux showed that the tree builder does not balance a gated branch against the rest of its clock: whole gated
branches, and the ungated ``clk_ring`` registers, were 0.8 to 1.5 ns early. The stage now pads each early branch
ahead of its clock gate, its register buffer or its macro buffer with ``clkbuf_1`` cells (about one for each
0.25 ns), then early leaves ahead of their leaf buffers, and splits registers off nets that also drive buffers. It
gives each SRAM clock pin a ``clkbuf_8`` beside it, fed from the net that feeds the nearest leaf buffer. r05 hung
the pins on leaves up to 860 um away, which slowed those leaves to 569 ps of slew at tt. Tree padding below the test
muxes now uses clock buffers only. One ``clkdlybuf4s25_1`` there made ``clk_ring`` 100 ps late in the gate-level
simulation, whose models give the kit's delay cells 100 ps and every other cell none. In test mode all four muxes
pass the same clock, so the commit acknowledgement (``u_ring/u_video/commit_ack`` on ``clk_quad``) reached
``u_commit_ack_sync/first_stage`` on ``clk_ring`` one edge early. That was the ``test=test_mode`` miss of r05's
final netlist, a simulation artifact and not a fault of the layout.

Constant outputs. Synthesis drives each constant AXI output through a buffer that the placer left beside its tie
cell, up to 1.3 mm from the pin (2.66 ns of slew at ss in r05). Detailed placement now moves the 20 buffers to their
pins before the tie fanout repair.

ECO. On r05's route the stage was rerun three times:

=====================================  ==========================================================================
attempt                                result
=====================================  ==========================================================================
incremental route                      DRT-1231 on ``u_bus_error_counter/count[15]``/RESET_B, an untouched flop
take up that flop's nets, route again  routed, but 1,171 shorts left, unchanged over 60 iterations
take up every net in a violation       1,737 shorts, unchanged over five more attempts (1,359 nets each)
take up every signal wire, keep guides 0 violations in one attempt of about 20 minutes, 2 antenna rounds clean
=====================================  ==========================================================================

The functional session at ss therefore routes the whole block afresh after its setup and electrical repair, and
the hold sessions, which change few cells, route incrementally with the same retries. The ECO also gained a shift
session at ss for removal, because routing took 0.24 ns from the removal slack of the scan-mode reset paths in r05,
and it now always extracts its own parasitics.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 2 min
     - 38,373 cells
   * - 3_3_place
     - 920 s
     - WNS +1.676 ns (``clk_fetch``), 20 constant output buffers at their pins, no electrical violation
   * - 4_1_cts
     - 307 s
     - 263 padding buffers. Mean latency at ss 5.22 to 5.52 ns, skew 0.40 to 0.81 ns (placement parasitics), WNS
       +0.996 ns
   * - 4_2_cts_hold
     - 87 s
     - hold met in both modes at both corners
   * - 5_1_grt
     - 344 s
     - no overflow (met1 32%, met2 30%, met3 23%, met4 12%). WNS -0.002 ns (``clk_fetch``) and -0.348 ns on two
       crossing bounds
   * - 5_2_grt_hold
     - 133 s
     - hold met, removal in shift +0.113 ns (ff) and +0.755 ns (ss)
   * - 5_3_route
     - 1,585 s
     - 0 router violations, 0 antenna nets
   * - 5_4_eco, ``func`` at ss
     - stopped after about 35 minutes
     - setup -1.190 ns before the ECO on the stage's own extraction, 1,225 slew and capacitance violations, 308 cells
       added or resized, the whole block routed afresh in one attempt with 0 violations; then the stage stopped in
       its antenna round

How it ended
------------

The ECO's functional session at ss stopped with this line, DPL-0033 being the placement check's failure::

    Error: eco.tcl, 206 DPL-0033

``make signoff`` ended there, so no fill, GDS, hand-off view or sign-off run came from r06. Line 206 closes the
ECO's repair block, and the only placement check inside it is the one after ``repair_antennas`` in the antenna
round: the fresh route had left antenna violations, the first round inserted diodes, and the check that followed
failed. The run's log and its placement report went with the build machine, which was replaced before the next
session, so the failing cells were not read and the cause is inferred, not shown. ``repair_antennas`` places its
diodes itself next to the gates that it protects and hands only those it finds no room for to the detailed placer,
so a diode that it placed beside a padded ``conb_1`` cell or in a macro's halo is left where the placement check
then refuses it. No earlier run had reached this check: r05's ECO never got past its route, and the ECO test on
r05's route found no antenna violation.

Fix: the antenna round now inserts the diodes, legalizes them with every other cell locked, checks the placement,
and takes up the wires of the nets whose diodes moved under a new incremental global route, before routing again
(``place_diodes`` in the ECO script). r07 is the rerun.

r20: slew and capacitance repaired on the extraction in the ECO
===============================================================

Question
--------

r19's sign-off (``runs/r18_r19_leaf_slew.rst``) failed on one antenna net and left 567 slew pins at ss open, with
601 slew and capacitance pins on the ECO's own extraction before its repair. Neither of the resizer's estimates
sees them on the routed block: the placement estimate finds none, the global route's stops with RSZ-0074. Can the
ECO repair them on the extraction itself, and route the change incrementally?

The repair (``flow/electrical.tcl``)
------------------------------------

In each slow session of the ECO, on the SPEF that ``flow/extract.tcl`` wrote for it:

1. Every net with a pin over the slew or capacitance limit (``report_check_types -violators``) is taken in turn.
2. A cell driver is upsized within its family to the smallest size that brings its loads under 0.70 ns. The net
   keeps its extraction, so the new slew is sign-off's figure.
3. Loads still over get a chain of buf_8 repeaters from the driver to their centre, one every 300 um of Manhattan
   distance, the last beside them. A capacitance violation on a cell, or an input port's net, gets one buffer at the
   driver instead.
4. The nets that buffers split or made are estimated one by one (``est::estimate_parasitic_net``) with 1.75 ohm and
   0.21 fF per um, the median that r19's extraction gives per um of half-perimeter on two-pin nets of 50 to 1,000 um;
   the other nets keep their extraction. Up to three passes.

The setup session no longer routes every net afresh. All sessions route the changed nets incrementally, and a
pin without access point (DRT-1231) takes up only the nets of that cell, as the sign-off command's closing help
advises. After two antenna rounds a gate still over the rule gets three more diodes beside its cell
(``add_diodes``), since ``repair_antennas`` adds none to a net that has one (GRT-0243).

Scratch ECO on r19's route
--------------------------

The ``func`` session at ss of ``flow/eco.tcl`` (at the state before ``add_diodes`` and the macro rule below), run
by hand on r19's ``5_3_route.odb`` and its extraction at 8 threads, beside r20's global route and route stages:

- The repair: pass 1 found 595 slew and 6 capacitance pins on 151 nets, resized 86 drivers alone and buffered 65
  nets (151 buffers); pass 2 found 64 slew pins on the new nets' estimates and added 83 buffers; pass 3 found none.
  ``repair_timing`` then found no setup violation. 319 cells added or resized, 396 nets to route.
- Route: the first incremental route stopped on DRT-1231 at two reset pins of untouched flops; with their 12 nets
  taken up, the second reached 0 violations in 17 minutes.
- Antennas: 62 nets over after the route, 217 diodes, then 6, 2, 1, 1 and 1. The last is ``r_data_chain282`` at
  ``u_fifo1/write_data[90]$_DFF_P_/D``, the net that failed r19's sign-off: one diode on it, side-area ratio 834
  against 400, and every later round added a diode that did not help.
- The session took 113 minutes, sharing the machine with r20.
- Extracted again at ss (``flow/extract.tcl``), with the functional SDC: 121 slew and 21 capacitance pins, against
  601 before; worst slew 1.87 ns (2.63 before). Worst setup slack +0.201 ns (+1.063 before); the path was not read.
- Of what is left, 21 are read-data pins of the first SRAM of ``u_fifo1`` over their 27.6 fF: the buffer that the
  repair placed on each pin was legalized out of the macro, up to 225 um away. Macro drivers now get repeaters
  only. 44 are antenna diodes from the ECO's own rounds, on nets that the repair had made, and 3 are inputs of
  ``clock_quad_branch`` buffers, which the repair leaves alone (clock nets).

Its worst setup path after the route (+0.201 ns, ``clk_fetch`` to ``clk_quad``, into
``u_walker/walk_req_addr[15]``) runs through a chain that the repair drew straight from ``u_walker/_13240_`` through
the translation macro: the repeater that fell inside it was legalized 206 um to the east, and the driver's wire to it
(0.44 pF) took 1.8 ns. The repair now draws each chain along a Manhattan path that goes round the macros with a
10 um halo, the shorter of the two L shapes (after 36c868c). Run alone on r19's route (no route after it), the
repair then made 247 buffers in two passes and put no repeater inside a macro; the route and the extraction after
it were not run with this version.

``add_diodes`` was tried on that session's output (scratch, 4 threads): three diodes went beside
``u_fifo1/write_data[90]$_DFF_P_`` on ``r_data_chain282`` and were legalized. The incremental route after them first
stopped on DRT-1231 at an untouched reset pin (``u_walker/g_cfg_bank[1].cfg[3]$_DFFE_PN0P_/RESET_B``); the retry with
that cell's nets taken up had 28,808 violations after its first iteration when it was stopped, 45 minutes in, to
give r20 the cores. So whether three diodes clear the net is not known; r20's ECO is its test.

r20
---

``make route`` from a clean checkout of 56dc836 (the route stages are the same as at the commit of this record; the
stamps hash their inputs, and only the ECO's changed), then the checkout moved to the commit that brings this
repair and ``make signoff`` from there. Its stages to the route took 25 minutes for placement, 7 for the tree,
77 for the global route (0 overflow, 24.3% used) and 60 for the route (0 router and 0 antenna violations), sharing
the machine with the scratch sessions above. Its ECO read +1.063 ns of setup before repair, as r19's did on the same
route, and its repair made 233 buffers and changed 318 cells in all, with 1 capacitance pin left on the estimate.
The ECO's first incremental route stopped on DRT-1231 as in the scratch session; with those 12 nets taken up
the second reached 0 router violations. Its first antenna round found 65 nets over and placed 209 diodes, and was
routing them when this record was last written (18:52 UTC); the rest of the run is for the next record.

The machine was replaced between two sessions while r20's ECO was in that antenna round: its checkout and build
folder were gone at the next session's start (19:10 UTC, 2026-12-23), and nothing of its ECO after the figures above
was read. r20 has no verdict. r21 repeats it from a clean checkout of 39467fe (which brings the repeater chains
round the macros), ``make signoff`` from synthesis.

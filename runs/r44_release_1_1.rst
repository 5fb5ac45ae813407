Run r44: release 1.1, the four repairs laid out and signed off (commit 131d4dc)
==============================================================================

Release 1.1 of ``dcu`` is commit a3d2ded, which landed this record. Its design, constraints and flow are those of
131d4dc; the commits after 131d4dc add a directed test of the register file's automatic commit, records and
documents, and remove the insertion row from ``signoff/pending``. CI passed in a clean clone of a3d2ded.

How the run was made
--------------------

- ``make signoff`` of 131d4dc at the Makefile's fixed 8 threads, in the checkout of runs r42 and r43 on the build
  machine (15 cores, 48 GB), from 08:56 to 12:28 UTC on 2026-12-26. A copy of the locked limits lay beside the
  checkout, where the sign-off command looks for them (lock: 3 of 3 items passed).
- The checkout's build/ held r42's stages (``make signoff`` from a clean checkout of b7ab7ac). The content stamps
  kept synthesis, floorplan, grid, scan replacement, global placement, scan stitch and detailed placement, whose
  inputs are byte-equal at 131d4dc. Every stage from the clock tree on was built by r44, since 131d4dc changed
  ``flow/diodes.tcl``, which is among their inputs. r44's clock tree and global route stages repeated r43's: the
  global route stage check gave trial T7's figures again (3.224 / 3.229 / 3.269 ns on the video clocks at ss, skew at
  most 0.430 ns).
- To check the stamps' claim, ``make place`` ran in a clean clone of a3d2ded with an empty build/ (12:33 to 12:51
  UTC): its floorplan, scan replacement, global placement, scan stitch and detailed placement databases and its
  scan chain list are byte-equal to those that r44 used, and its synthesized netlist differs only in the source
  paths written into its attributes.
- Stage times (``run_times.txt``): clock trees 630 s and their hold sessions 107 s, global route 478 s and its hold
  sessions 156 s, detailed route 3,326 s, ECO 5,328 s, fill 35 s, final 21 s; then the GDS, the hand-off views,
  ``signoff run signoff/dcu.toml --record`` (drc, its longest check, 2,109 s) and ``make own-checks``.
- ``signoff run signoff/dcu.toml --release --out`` a folder of its own, on the same build, from 11:50 to 12:26 UTC,
  beside the record run.
- Afterwards, in the same checkout: the commands of ``make crossing-report``, ``make macro-power``, ``make
  handoff-check`` and ``make worst-paths`` with ``RUN=r44``, and their four ``-bad`` targets. The layout picture and
  the congestion picture were drawn by the commands of ``make picture`` and ``make congestion-picture`` into a folder
  outside the checkout (the congestion picture while the ECO ran, at 4 threads, from the global route database after
  its hold sessions).

Route and ECO
-------------

The route stage's three antenna rounds placed 1,763, 182 and 29 diodes; repair_antennas ran with the clock trunks'
rule taken off (74 nets) and stopped in none of them. The stage ended with 0 router violations, 1 antenna violation
left for the ECO, no net without wires, and 17 standard cell pins without an access point in the router's own
pin access (``#stdCellPinNoAp``). The probe ``scripts/access_points.tcl`` (one thread, run by hand after the
release) read the stored databases: every one of the 155,534 signal, clock and reset pins of standard cells in
``5_3_route.odb``, and of the 155,866 in ``5_4_eco.odb`` and ``6_final.odb``, holds a preferred access point. Before the ECO, the own
clock report on our extraction of the routed database gave insertion 3.232 / 3.205 / 3.275 / 2.782 ns at ss
(``clk_fetch``, ``clk_pair``, ``clk_quad``, ``clk_ring``; ``clk_ring`` 3.046 ns in ``shift``) and skew at most
0.423 ns.

=====================  ===============  ============  ===========  ================
ECO session            slack before     pins over     cells        router
                       (ns)             0.62 / limit  changed      violations
=====================  ===============  ============  ===========  ================
func, ss               +0.943           2,375 / 318   669          0
shift, ss              +0.227           331 / 0       94           0
func, ff (hold)        +0.050           0 / 0         0            0
shift, ff (hold)       +0.013           0 / 0         0            0
closing, func, ss      +0.948           0 / 0         0            0
closing, shift, ss     +0.233           0 / 0         0            0
closing, func, ss      +0.948           0 / 0         0            0
=====================  ===============  ============  ===========  ================

Every session that changed cells routed the block afresh with 0 router violations, and none of their antenna rounds
stopped. The closing sessions found nothing over the SDC's limits, so no route was left unjudged.

Verdicts
--------

=========================================  ===============================================================================
step                                       verdict
=========================================  ===============================================================================
``signoff run --record`` (in make          SIGNOFF PASS, 29 checks passed (lock included); not applicable: frozen,
signoff)                                   rebuilt, levels, faults, record
``signoff run --release``                  SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt, levels,
                                           faults (11:50 to 12:26 UTC)
``make own-checks``                        clock report, scan shift (6,818 flops, 0 mismatches), reset check,
                                           utilization (45.7%) and the gate enables' fanout: PASS
``make signoff`` exit status               0
=========================================  ===============================================================================

Clock report on the final database, with sign-off's extraction:

==============================  ===========  ===========  ===========  ===========
final, ns                       clk_fetch    clk_pair     clk_quad     clk_ring
==============================  ===========  ===========  ===========  ===========
insertion at ss (limit 3.5)     3.240        3.222        3.288        2.789
skew at ss (limit 0.6)          0.422        0.378        0.420        0.355
insertion at ff                 1.165        1.168        1.177        1.015
skew at ff                      0.164        0.171        0.172        0.141
==============================  ===========  ===========  ===========  ===========

``clk_ring`` in ``shift`` at ss: 3.046 ns (its test input is the ``clk_fetch`` pin trunk). The arrival difference
of every clock pair is at most 0.354 ns at ss and 0.128 ns at ff, with setup and hold positive on each; the pixel
pins' hold is +0.279 ns at ss and +0.100 ns at ff (worst ``pix_data[29]``). Against the routed database before the
ECO, the final trees are at most 0.017 ns later (``clk_pair``) and skew moved by at most 0.003 ns.

Sign-off's figures (``report.json``): 38,243 cells after synthesis (37,080 logic cells, 6,830 registers); 51,340
placed cells; utilization 48.5% of the core at the end; wire 3,141,232 um and 374,864 vias; setup +0.948 ns
(``func``, ss), hold +0.013 ns (``shift``, ff), 48 of 48; clock-pin slew at tt 134 ps; port skew 0.298 ns; router and
DRC 0; IR drop 0.22% (3.899 mV); power 86.79 mW at the workload's activity; gate-level simulation 22 of 22; mutants
26 of 30 (all) and 16 of 20 (control); 10 exceptions covering 2,020 endpoints. ``runs/signoff.csv`` is r44's.

Hand-off documents from r44
---------------------------

- Crossing report: PASS (``doc/crossings.rst``), with the reset crossings table.
- Macro power: PASS (``doc/macro_power.rst``).
- Hand-off check: PASS. The Liberty models agree with flat timing on the hand-off SPEF within 0.0 ps on setup, hold
  and clock insertion at ss, tt and ff, and within 71.6 ps on output delays (``ring_out_data[2]`` at ss, model 5.518
  ns, flat 5.446 ns, tolerance 100 ps); the LEF's 305 pins match the layout's 431 shapes. The integration notes'
  port slacks, the forwarded clock's latency (4.85 to 5.37 ns at ss), the mean ``clk_fetch`` arrival, the chain
  lengths and the IR drop are r44's.
- Worst paths: ``runs/r44_worst_paths.txt`` (setup +0.9478 ns, ``func`` at ss; hold +0.0134 ns, ``shift`` at ff).
- The four generators' ``-bad`` targets (``make crossing-report-bad``, ``macro-power-bad``, ``worst-paths-bad`` and
  ``handoff-check-bad`` with ``RUN=r44``) each saw their check fail on its bad input, as it must.
- ``doc/images/dcu_layout.png`` is r44's final DEF, and ``doc/images/dcu_congestion.png`` its global route after the
  hold sessions: no gcell over 100%, 12.3% of the gcells outside the macros at 90% or more and 3.49% at 100%.

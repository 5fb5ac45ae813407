Run r29: release 1.0 (commit 90de27f)
=====================================

Release 1.0 of ``dcu`` is commit 90de27f. Its design, constraints and flow are those of 54b98b4; a60e8fe removed
the electrical row from ``signoff/pending``, and 90de27f changed records and documents only.

How the run was made
--------------------

- A clean clone of 90de27f with no build/ folder, on the build machine (15 cores, 48 GB), at the Makefile's fixed 8
  threads. A copy of the locked limits lay beside the checkout, where the sign-off command looks for them, so its
  lock check compared them (PASS: 0 of 1 locked files missing or changed). Nothing in the checkout was changed
  while the run went on.
- ``make signoff`` from 14:47:57 to 17:38:50 UTC on 2026-12-24 (2 hours 51 minutes, CI ran beside it for its first
  10 minutes). Stage times from ``run_times.txt``: floorplan, grid and scan replacement 15 s, global placement 50 s,
  scan stitch 5 s, detailed placement 834 s, clock trees 191 s and their hold repair 81 s, global route 918 s and its
  hold repair 111 s, detailed route 2,178 s, ECO 3,817 s, fill 33 s, final 23 s; then the GDS, the hand-off views,
  ``signoff run signoff/dcu.toml --record`` (its longest check, drc, took 1,517 s) and ``make own-checks``.
- Then ``signoff run signoff/dcu.toml --release --out`` a folder of its own, from 17:38 UTC.
- ``make handoff`` afterwards, in the same checkout. ``git status`` then showed the checkout as cloned (the
  recorded ``runs/signoff.csv`` equals the committed one).

Verdicts
--------

=========================================  ===============================================================================
step                                       verdict
=========================================  ===============================================================================
``signoff run --record`` (in make          SIGNOFF PASS, 29 checks passed (lock included); not applicable: frozen,
signoff)                                   rebuilt, levels, faults, record
``signoff run --release``                  SIGNOFF PASS, 30 checks passed; not applicable: frozen, rebuilt, levels,
                                           faults (17:38 to 18:05 UTC, 26 minutes)
``make own-checks``                        clock report FAIL on insertion delay at ss only (the pending row); scan shift,
                                           reset check, utilization and divider paths PASS
``make signoff`` exit status               2, from the clock report's insertion miss
``make handoff``                           exit 0 with nothing to rebuild: ``make signoff`` had built GDS, LEF, Liberty
                                           at ss, tt and ff, netlist, SPEF at each corner and both modes' SDC
=========================================  ===============================================================================

The ECO per session (``5_4_eco_*_summary.rpt``) repeated r28's exactly: ``func`` at ss changed 857 cells from slack
+0.790 ns, ``shift`` at ss 79 cells, and the fast sessions and the three closing sessions changed none; every
session's router ended with 0 violations. The databases of placement, clock trees, global route and detailed route,
the final DEF and the final netlist are byte-equal to r27's, and the final database's digest (c205aba79338) is the
one that r27's hand-off documents name; the synthesized netlist differs from r27's in bytes only.

Hand-off documents from r29
---------------------------

Run in r29's checkout on its final database and sign-off reports, while the release run went on: the commands of
``make crossing-report``, ``make macro-power`` and ``make handoff-check`` with ``RUN=r29``, each writing its
document to a folder outside the checkout (copied into ``doc/`` afterwards), so that the checkout stayed as cloned;
the three ``-bad`` targets with their output folder outside build/; and ``make worst-paths RUN=r29`` from the
main checkout, pointed at r29's database and reports, with ``make worst-paths-bad``.

- Crossing report: PASS (``doc/crossings.rst``); macro power: PASS (``doc/macro_power.rst``); both give the same
  figures as r27's.
- Hand-off check: PASS. The Liberty models agree with flat timing on the hand-off SPEF within 0.0 ps on setup, hold
  and clock insertion at ss, and within 74.3 ps on output delays (``clk_pair_out``, model 4.944 ns, flat 4.870 ns,
  tolerance 100 ps); the LEF's 305 pins match the layout's 431 shapes. Every port slack and the forwarded clock's
  latency in the integration notes equal r27's.
- Worst paths: ``runs/r29_worst_paths.txt`` (setup +0.4109 ns, ``func`` at ss, ``m_axi_arready`` to
  ``u_axi/m_axi_arvalid``; hold +0.0382 ns, ``shift`` at ff, ``scan_in[1]`` to
  ``u_fifo1/write_pointer_pair[8]``).
- Each generator's ``-bad`` target saw its check fail on its bad input, as it must.
- The layout picture drawn from r29's final DEF is byte-equal to the committed ``doc/images/dcu_layout.png``.

Figures of the README against r29
---------------------------------

Every figure of the README's targets table was read again from r29's sign-off report (``report.json``), its own
clock report and its logs: cells 38,380 after synthesis; die 2824.40 x 1765.28 um, 4.99 mm2; utilization 45.8% after
the scan stitch; throughput 1.0 and latency 5; insertion at ss 4.07 to 4.27 ns (``clk_ring`` 4.069 in ``shift``), at ff
1.03 to 1.55 ns; skew at ss 0.522, 0.552, 0.426 and 0.313 ns; arrival differences at most 0.434 ns (``func``) and
0.516 (``shift``) at ss and 0.192 at ff, setup and hold positive on every pair; setup +0.411 ns, hold +0.038 ns,
48 of 48; no pin over the slew or capacitance limits; router and DRC 0; IR drop 0.22% (3.925 mV); power 86.88 mW;
gatesim 22 of 22. All equal r27's, from which the table was written; the table now names r29.

Closed and open at release 1.0
------------------------------

Closed: every check of the sign-off command (SIGNOFF PASS with ``--record`` and SIGNOFF PASS with
``--release``), setup and hold in both modes at ss, tt and ff, electrical, clock-pin slew and port skew, routing,
antenna, DRC, LVS, IR drop, equivalence, gate-level simulation, the bench, coverage and mutants; the own checks of
scan shift, reset, utilization and divider paths; skew and every clock pair's arrival difference; the hand-off
views, the integration notes, the crossing report, the macro power figures and the plan's exceptions table.

Open:

- Insertion delay per domain against 3.5 ns at ss: 4.07 to 4.27 ns in r29 (at ff 1.03 to 1.55 ns, met). It was
  missed by three different attempts (r12's padded tree, r13's three-level trees, the four-level tree of r14 to
  r29). The limit is the plan's clock stage budget (Clock trees): the pin buffers, the divider flop or delay
  element and the test mux take about 1.9 ns at ss before the tree, and the four levels that 3,000 registers over
  4.9 mm2 need take the rest. It is the only row in ``signoff/pending``. The SoC sees it as clock latency in the
  timing model and in the integration notes' port budgets, which are taken against the mean arrival.

Weaknesses known at release, not removed: the router counts 14 standard cell pins without an access point in its own
pin access (every pin of the stored databases holds one), and an incremental route of a net on such a ``RESET_B``
pin stops on DRT-1231, so every ECO session that acts routes the block afresh; a closing ECO session that acts is
not judged again before sign-off (none acted in r29).

CI passed on 90de27f in a clean clone (14:49 to 14:57 UTC, ``.ci/run`` with an empty HOME).

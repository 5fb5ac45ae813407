r11: make signoff from a clean checkout to its verdict
=====================================================

r11 is ``make signoff`` at 9d62747 in a fresh clone with an empty ``build/``, on 8 threads, on a new build machine
(15 cores of an older AMD EPYC than r10's, which took placement about twice as long). Its flow files are r10's
(a3a179b): the commits between them changed only the bench and the plan. The design is flat, so the level's timing
is the flat timing of the whole block.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to 3_2_scan_stitch
     - about 6 min
     - as r10
   * - 3_3_place
     - 1,636 s
     - WNS +1.676 ns (``clk_fetch``), as r10
   * - 4_1_cts
     - 445 s
     - WNS +0.996 ns, ``path delay`` +0.113 ns; 3 clock trunk nets on the wide rule; latency at ss on placement
       parasitics: ``clk_fetch`` 5.302 to 6.113 ns (skew 0.812), ``clk_pair`` 5.261 to 5.833 (0.572), ``clk_quad``
       5.318 to 5.734 (0.416), ``clk_ring`` 5.085 to 5.488 (0.403)
   * - 4_2_cts_hold
     - 107 s
     - 572 hold buffers in ``func`` at ff, 62 in ``shift`` at ff; hold met after repair in both modes at both corners
   * - 5_1_grt
     - 191 s
     - no overflow after 17 extra iterations (met1 28.84%, met2 26.18%, met3 25.65%, met4 13.52%; 24.37% in all),
       wirelength 4,024,245 um (r10: 4,023,217 um, so the runs part here); WNS +0.425 ns (``clk_fetch``), ``path
       delay`` +0.032 ns
   * - 5_2_grt_hold
     - 135 s
     - 66 hold buffers in ``func`` at ff, 7 in ``shift`` at ff, 3 in ``shift`` at ss; hold after repair +0.055 ns
       (``func`` at ff), +0.050 ns (``shift`` at ff); removal in ``shift`` +0.158 ns (ff) and +0.116 ns (ss)
   * - 5_3_route
     - 2,591 s
     - 0 router violations; one antenna round (10 nets, 188 diodes), routed again with 0 violations and 0 antenna
       nets; 51,409 cells, 512,344 um2 of cells
   * - 5_4_eco, ``func`` at ss
     - about 44 min
     - setup -1.005 ns before the ECO (``path delay``, see below; ``clk_fetch`` -0.114 ns) and 1,394 slew and
       capacitance violations on the stage's extraction; repair_design resized 244 cells and inserted 40 buffers,
       repair_timing resized 16 and cloned one (+0.029 ns on the worst endpoint); 292 cells changed in all. Every
       signal wire taken up and routed afresh: 0 violations in one attempt. Antenna rounds of 150 and 15 diodes,
       none moved, each routed with 0 violations
   * - 5_4_eco, ``func`` at ff
     - about 42 min
     - hold -0.033 ns before the ECO (one ``clk_quad`` endpoint), 4 cells changed. The incremental route stopped
       with DRT-1231; every signal net (47,481) routed afresh with 0 violations. Antenna rounds of 85 and 7 diodes,
       none moved, each routed with 0 violations. r10's persistent met2 short did not appear
   * - 5_4_eco, ``shift`` at ff and at ss
     - a few minutes each
     - hold +0.009 ns (ff) and +0.158 ns (ss), removal +0.302 and +0.550 ns before the ECO: nothing to repair
   * - 5_5_fill, 6_final, GDS, hand-off views
     - 52 s, 31 s, about 10 min
     - the flow's own final timing at ss in ``func``: ``clk_fetch`` +0.109 ns; hold in ``func`` +0.026 ns (ff),
       in ``shift`` +0.009 ns (ff)
   * - ``signoff run signoff/dcu.toml --record``
     - about 45 min (drc 2,767 s, lvs 1,633 s)
     - SIGNOFF FAIL (below)
   * - ``make -k own-checks``
     - about 8 min
     - clock report FAIL, scan shift and reset check could not run (below), utilization PASS (46.0%),
       divider paths PASS

The run's end
-------------

The whole run took 3 h 47 min up to the start of the own checks. ``make signoff`` ran ``signoff run`` to its verdict
and then ``make -k own-checks``, which ran every script to its end. While the own checks ran, a ``pkill`` whose
pattern was meant for the processes of r12 (started beside it, below) also matched r11's recipe shell and ended it,
so r11's ``make`` exited with status 2 from that signal rather than from its checks; the sign-off command and each
own check had already ended or ended normally, and their results below are their own.

Sign-off
--------

``SIGNOFF FAIL dcu (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, antenna, power,
ir, parasitics, slack, record; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults``

- Passed: design, size, bench, coverage (98.58% of lines, 98.61% of branches), mutants (26 of 30, 18 of 20), grid,
  placement, corners, macros, exceptions, constrained, sdc, routing (0 router violations), lvs, drc (0 violations;
  density not checked), goals.
- The final netlist declares a wire and a cell of one name, ``branch_padding_0`` (the clock tree stage named each
  leaf padding buffer and its output net alike), and sign-off's Yosys refused it: rtl, structure, crossings,
  equiv, power, ir and the final gate-level run could not run, and parasitics found 42 nets (ss) with partial
  parasitics, all ``branch_padding_N``. fa0b710 renames such nets in the final stage; r12 reruns from there.
- slack: setup in ``func`` at ss -0.585 ns on one endpoint, ``scan_in[6]`` to the SCD of
  ``u_ring/u_registers/hold_cfg[53]`` (see below). Every other setup, hold, removal, recovery, pulse width and
  period item passed in both modes at ss, tt and ff: hold in ``func`` +0.164 ns (ss), +0.061 (tt), +0.027 (ff);
  in ``shift`` +0.146 ns (ss), +0.061 (tt), +0.032 (ff); removal in ``shift`` +0.464 ns (ss), +0.269 (tt), +0.175
  (ff). The row for r05's removal miss failed as stale.
- clocks (open): clock slew at tt 342 ps against 150 ps on 145 of 6,823 pins; port skew in ``shift``, where the two
  divider flops count as port registers of ``clk_fetch`` (4.85 ns at ss against 1.2). Port skew in ``func`` passed
  in every domain at every corner (``clk_fetch`` 0.358 ns at ss against 0.5).
- electrical (open): 810 pins over the 0.75 ns slew limit at ss (275 at tt, 34 at ff), the worst 1.795 ns at
  ``u_axi/fifo_wr_data[11]``; 12 SRAM ``dout1`` pins of plane 1 over 27.6 fF at ss, up to 89.9 fF.
- antenna and record failed only on stale pending rows: no antenna violation, and runs/signoff.csv was written for
  the first time (14 figures, not compared).

Own checks
----------

- Clock report (on sign-off's SPEF, whose ``branch_padding_N`` nets lost their parasitics as above): insertion at ss
  5.70 to 5.97 ns against 3.5 in every domain, 2.01 to 2.16 ns at ff; skew at ss ``clk_fetch`` 0.857 ns and
  ``clk_quad`` 0.792 ns against 0.6 (``clk_pair`` 0.514, ``clk_ring`` 0.354), at ff 0.14 to 0.28 ns; arrival
  difference at ss ``clk_quad`` to ``clk_pair`` -0.741 ns (``func``) and -0.759 ns (``shift``), ``clk_fetch`` to
  ``clk_quad`` -0.608 ns (``func``), against 0.6 ns; every pair's setup and hold slack positive. FAIL.
- Scan shift: Icarus refused the final netlist for the same duplicate names. Could not run.
- Reset check: Icarus 13.0 stopped on an internal assertion (``elab_expr.cc:2677``) at ``rtl/dcu_walker.sv:384``, a
  member of an unpacked array of packed structures; the check has not run on this machine.
- Utilization: 46.0% of the core from cells, taps and macros after the scan stitch (target 45%, window 44 to 48%).
  PASS.
- Divider paths on the final database: each divider flop drives only its own D pin, the quad divider's D pin and
  its test mux. PASS.

What the run showed beside its verdict
--------------------------------------

These were read in scratch sessions on r11's databases while the run went on; none of them changed the run.

Crossing bound on a scan input in ``func``
  The ECO's setup session began at -1.005 ns on ``path delay``, against +0.032 ns at global route: ``scan_in[6]``
  reaches the scan input (SCD) of a ``clk_ring`` ring register through ``hold5244``, a ``dlygate4sd3_1`` that the
  shift hold repair put at the port (1.205 ns at ss), and the functional constraints bound every path from the video
  clocks into ``clk_ring`` at 11.3 ns. The scan input counts as a ``clk_fetch`` input there, at 40% of the period.
  The session repaired it by sizing (+0.029 ns). In ``func`` ``scan_en`` is held at 0, so the path carries no data;
  the hold cells of ``shift`` and the functional bound pull against each other on every clk_ring chain input.

Hold at ss in ``func`` before the ECO
  On the routed database with its extraction at ss, hold in ``func`` was -0.118 ns: ``scan_in[5]`` to the scan input
  of ``u_ring/u_video/active_cfg[72]`` (``clk_quad``), with the port's minimum input delay of 0 at ``clk_fetch``'s
  mean arrival (4.94 ns) against a capture clock at 5.72 ns. The locked limits time the scan ports in ``func`` too,
  and the ECO repairs hold only in its ff sessions and in ``shift`` at ss, so no session repairs this one. Sign-off's
  own timing of the final database found hold in ``func`` at ss met (+0.164 ns, ``scan_in[4]`` to a scan input);
  why the two differ (the ECO's changes after this reading, or the two timers' setup) was not read.

Leaf padding of the clock trees
  The latest ``clk_fetch`` sink at ss (``u_fifo1/write_valid``, 6.11 ns on the clock tree database) hangs on
  ``branch_padding_148``, a ``clkbuf_2`` that the tree stage's leaf balancing placed on the first of its three
  registers; they lie 632 um apart, so it drives 115 fF at 0.95 ns of slew and takes 0.99 ns. The stage sizes a
  leaf's padding buffer by its register count alone and places it on the first register. A scratch run of the clock
  tree stage on r11's placement, with the buffer at the registers' centre and sized by their spread as well (a
  ``clkbuf_2`` only under 60 um, a ``clkbuf_4`` under 150 um, a ``clkbuf_8`` under 300 um, otherwise a
  ``clkbuf_16``), then its hold sessions and global route on 4 threads, gave:

  ============================  ======================  ======================
  at ss                         r11                     scratch run
  ============================  ======================  ======================
  tree stage, skew              0.812 / 0.572 /         0.562 / 0.310 /
  (fetch / pair / quad / ring)  0.416 / 0.403 ns        0.428 / 0.305 ns
  tree stage, latest sink       6.113 ns (clk_fetch)    5.828 ns (clk_fetch)
  global route, skew            0.814 / 0.597 /         0.605 / 0.551 /
                                0.395 / 0.613 ns        0.396 / 0.494 ns
  global route, WNS             +0.425 ns               +0.518 ns
  global route, overflow        0                       0 (4,024,845 um)
  ============================  ======================  ======================

  The change is not in the flow: it would rerun every stage from the clock tree, which r11's verdict had to come
  before. The mean insertion delay stays near 5.5 ns at ss either way: the delay element (0.95 ns), the test mux and
  its padding (0.59 ns), the root buffer (0.41 ns) and five levels of ``clkbuf_16`` (about 2.2 ns) come before any
  leaf.

Net names shared with instances
  The leaf padding nets carry the names of their buffers (``branch_padding_N``, net and instance alike: 263 nets on
  r11's routed database). Every extracted SPEF read in the ECO then warns ``STA-1652 pin branch_padding_161:8 not
  found`` (1,001 times in the setup session): the reader takes an internal node of such a net for a pin of the
  instance of the same name and drops the resistors and capacitances written on it, so those leaf nets lose their
  wire delay. On r11's routed database at ss, with the 263 nets renamed and extracted again in a scratch session,
  OpenSTA's clock latency report gave the latest ``clk_fetch`` sink 6.061 ns against 5.850 ns with the names shared,
  and ``clk_ring``'s spread 1.273 ns against 0.904 ns; worst setup (-1.005 ns, the scan input above) and hold
  (-0.118 ns at ss) did not move. Every reader of an extracted SPEF of this database, the ECO's sessions and the
  clock report among them, thus sees those leaves early. Naming the nets apart belongs with the leaf padding change.

r12: make signoff from the final stage with the net names apart
===============================================================

r12 is ``make signoff`` at c1b4627 in a copy of r11's build (everything but its sign-off folder), on the same machine
and 8 threads. fa0b710 changed the final stage only, to rename the nets that share a name with an instance, and
c1b4627 gave ``signoff/pending`` r11's misses; since every stage reruns when the content of its inputs changes, the
run rebuilt 6_final, the GDS and the hand-off views, and reused r11's databases up to the fill. The design is flat,
so the level's timing is the flat timing of the whole block.

Flow
----

- 6_final: 263 nets renamed apart from the instances of the same name, all ``branch_padding_N``; the GDS and the
  hand-off views written again from it.
- ``signoff run signoff/dcu.toml --record``: SIGNOFF OPEN, about 45 minutes (drc 2,574 s, lvs 1,589 s)
- ``make -k own-checks``: clock report FAIL, scan shift PASS, reset check could not run (Icarus, below), utilization PASS,
  divider paths PASS; ``make`` exited with status 2, since the own checks failed. The run took 47 minutes in all

Sign-off
--------

``SIGNOFF OPEN dcu (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen,
rebuilt, levels, faults, record``

- Passed: design, size, structure, equiv (with ``scan_en`` and ``test_mode`` at 0), bench, crossings, coverage
  (98.58% of lines, 98.61% of branches), placement, grid, antenna, parasitics, corners, macros, exceptions,
  constrained, sdc, gatesim (the synthesized and the final netlist, eleven runs each, ``test=test_mode`` among them,
  from four initial states), routing (0 router violations), power (86.8 mW), mutants (26 of 30, 18 of 20), ir (0.196%
  on VDD and 0.212% on VSS against 3%, fed at the 128 points of ``power.sources``), rtl, lvs, drc (0 violations;
  density not checked), goals.
- slack (open): setup in ``func`` at ss -0.607 ns on two endpoints, both from ``scan_in`` (see r11's record). Every
  other item passed: setup in ``func`` +1.677 ns (tt) and +2.351 ns (ff), in ``shift`` +3.750, +15.661 and +17.310
  ns; hold in ``func`` +0.183 ns (ss), +0.061 (tt), +0.027 (ff), in ``shift`` +0.153, +0.061 and +0.033 ns; removal
  in ``shift`` +0.471, +0.222 and +0.167 ns.
- clocks (open): clock slew at tt 633 ps against 150 ps on 169 of 6,823 pins, the worst at ``u_fifo1/write_valid``;
  port skew of ``clk_fetch`` in ``func`` at ss 0.518 ns against 0.5; in ``shift`` the two divider flops as port
  registers (4.86 ns at ss against 1.2).
- electrical (open): 826 pins over the 0.75 ns slew limit at ss (275 at tt, 34 at ff), the worst 1.795 ns at
  ``u_axi/fifo_wr_data[11]`` and its antenna diode; 12 SRAM ``dout1`` pins of plane 1 over 27.6 fF at ss, up to
  89.9 fF.
- record: runs/signoff.csv did not exist in the checkout, so its 14 figures were written and not compared; it is
  committed from this run.

Own checks
----------

- Clock report, on sign-off's parasitics: insertion at ss 5.80 to 6.29 ns against 3.5 in every domain (2.09 to
  2.22 ns at ff); skew at ss ``clk_fetch`` 0.863 ns, ``clk_ring`` 0.723, ``clk_quad`` 0.603 and ``clk_pair`` 0.552
  against 0.6 (0.22 to 0.34 ns at ff); arrival difference at ss ``clk_quad`` to ``clk_pair`` 0.654 ns (``func``) and
  0.673 ns (``shift``) against 0.6, every other pair within 0.40 ns; every pair's setup and hold slack positive in
  both modes at both corners. FAIL.
- Scan shift of the final netlist: 8 chains of 666 to 1,001 flops, 6,812 flops checked, 0 mismatches. PASS.
- Reset check: Icarus 13.0 stopped on an internal assertion at ``rtl/dcu_walker.sv:384``, as in r11. 007c00b has the
  check elaborate the RTL with Yosys first; ``make reset-check`` at 007c00b on this machine then passed (every
  control output known in all 61,852 samples after the resets), and ``make reset-check-bad`` failed as it should,
  on ``fault_bus``. Both run in CI from 007c00b on.
- Utilization: 46.0% after the scan stitch (window 44 to 48%). PASS.
- Divider paths on the final database. PASS.

Against r11
-----------

With the final netlist readable, the seven checks that could not read it in r11 (rtl, structure, crossings, equiv,
power, ir and the final gate-level run) ran, and parasitics found every loaded net annotated. Sign-off's timing now
sees the leaf padding nets' wires, which r11's SPEF had lost: clock slew at tt rose from 342 ps to 633 ps, the worst
now at ``u_fifo1/write_valid`` behind ``branch_padding_148`` (a ``clkbuf_2`` driving three registers 632 um apart,
see r11's record), the port skew of ``clk_fetch`` in ``func`` at ss from 0.358 ns to 0.518 ns against 0.5, and
setup in ``func`` at ss from -0.585 ns (one endpoint) to -0.607 ns (two endpoints, both on ``scan_in``).

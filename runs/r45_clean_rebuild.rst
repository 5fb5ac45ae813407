Run r45: release 1.1 rebuilt from a clean checkout (commit 3500f4d)
===================================================================

r44, whose figures are release 1.1's, ran in a checkout whose build/ held r42's stages, so its synthesis and
placement came from a clean checkout of b7ab7ac by way of the content stamps. r45 asks whether ``make`` alone, from
the committed files of main and an empty build/, gives the release's layout and sign-off again. 3500f4d has the
design, constraints and flow of 131d4dc; the commits between change tests, records and documents only.

How the run was made
--------------------

- ``make signoff`` in a fresh clone of 3500f4d with no build/, at the Makefile's fixed 8 threads, on the build
  machine (15 cores, 48 GB), from 14:08 to 17:19 UTC on 2026-12-26 (11,460 s). A copy of the locked limits lay
  beside the checkout, where the sign-off command looks for them (lock: 3 of 3 items passed). Four CI runs, of 3500f4d
  and three later commits, shared the machine during its first hour.
- Stage times (``run_times.txt``): detailed placement 958 s, clock trees 520 s and their hold sessions 90 s, global
  route 368 s and its hold sessions 84 s, detailed route 2,340 s, ECO 4,862 s, fill 44 s, final 25 s; then the GDS,
  the hand-off views, ``signoff run signoff/dcu.toml --record`` (drc, its longest check, 1,578 s) and ``make
  own-checks``.
- Not run on r45: ``signoff run --release``, the hand-off document generators (crossing report, macro power,
  hand-off check, worst paths) and the pictures. Their inputs are byte-equal to r44's (below), so the committed
  copies from r44 stand.

Results
-------

- ``make signoff`` exited 0 with **SIGNOFF PASS**, 29 checks passing, the same checks with the same item counts as
  r44 (in another order, as they finish in parallel). ``runs/signoff.csv``, which the record run rewrites, is
  byte-equal to the committed copy from r44, so every sign-off figure is r44's: setup +0.948 ns, hold +0.013 ns,
  IR drop 0.22%, 86.79 mW.
- The own checks' output after the sign-off line is r44's, line for line, once the stage times are set aside:
  insertion 3.240 / 3.222 / 3.288 ns on ``clk_fetch`` / ``clk_pair`` / ``clk_quad`` at ss, skew at most 0.422 ns,
  arrival difference at most 0.354 ns at ss and 0.128 ns at ff.
- Databases compared with r44's by checksum: the floorplan, grid, scan replacement, global placement, scan stitch,
  detailed placement, clock tree, global route (each with its hold sessions), detailed route, ECO, fill and final
  databases, the final DEF and netlist and the scan chain list are byte-equal. The synthesized netlist differs only
  in the source paths written into its ``src`` attributes (7,130 lines, each naming the checkout's folder). The GDS
  differs in 3,030 bytes: parsed record by record, with the dates of the library and structure headers set aside,
  its 15,782,187 records are equal. Of the hand-off views, the LEF, netlist, Liberty views and SDC files are
  byte-equal, the SPEF files differ only in their ``*DATE`` line, and the GDS as above.

What it decided
---------------

A clean checkout rebuilds release 1.1's layout and sign-off exactly at 8 threads, in 3 h 11 min on this machine;
r44's reuse of r42's early stages changed nothing. The ECO took 4,862 s against r44's 5,328 s and the route 2,340 s
against 3,326 s with the same results, so these times vary between runs and are not part of the result.

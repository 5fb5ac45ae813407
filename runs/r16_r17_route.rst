r16 and r17: the four-level clock trees routed
==============================================

r16 is ``make signoff`` at 65ccb88, which keeps the wide clock rule off the branch nets, in a copy of r14's build:
it reused r14's placement (8 threads, the files of fc60113 for the placement stages, without the data paths) and
rebuilt the clock tree. Its global route stopped with overflow. r17 is ``make signoff`` at a90679b, which gives the
global route 100 extra iterations, in r16's build, from the global route on.

Clock tree (r16)
----------------

At ss on placement parasitics (``4_1_cts_latency.rpt``), with 62 nets on the wide rule and no slew or capacitance
violation::

    corner   clock             sinks   min_ns  mean_ns   max_ns  skew_ns
    slow     clk_fetch           825    3.169    3.589    3.876    0.707
    slow     clk_pair           1341    3.310    3.642    3.881    0.571
    slow     clk_quad           3007    3.321    3.617    3.972    0.651
    slow     clk_ring           1666    2.278    2.514    2.640    0.361

Setup met (``clk_fetch`` +1.247 ns). Before the hold sessions, ``func`` at ff had 28 ``clk_fetch`` endpoints at
-0.167 ns and 8 ``clk_pair`` ones at -0.045 ns, and ``shift`` at ff 8 removal endpoints at -0.120 ns.

Global route
------------

r16, 50 extra iterations::

    Total          1871100        490060           26.19%             1 /  2 /  6
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names two of the six gcells, each with one track of capacity at a macro pin edge: plane 1's
read data above its macros (``u_fifo1/read_word``) and the translation macro's (``u_tlb/macro_data``). r11 had needed
17 extra iterations. r17, with
100, ended at 72 with no overflow::

    Total          1871100        482169           25.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4221909 um

The congestion picture drawn from r17's global route database (since replaced in ``doc/images/dcu_congestion.png``
by r19's): no gcell over
100%, 17.9% of the gcells outside the macros at 90% or more, most of them in the middle band.

Detailed route (r17)
--------------------

The route stage took 4,230 s: the first route and three rounds of antenna diodes (514, 125 and 50)::

    router_violations 0
    antenna_violations 1
    cells 49125
    cell_area_um2 500678

Timing of the routed database
-----------------------------

The routed database was extracted with ``flow/extract.tcl`` at ss and ff and timed in one session a mode and corner
the ECO's way, which gave sign-off's own figures on r12's final database. These figures are before the ECO:

========  ======  ===================  =====================  ==========================
mode      corner  worst setup (ns)     worst hold (ns)        slew / capacitance pins
========  ======  ===================  =====================  ==========================
func      ss      +0.787 (clk_fetch)   +0.088 (clk_pair)      1,197 / 18
func      ff      +2.513               -0.023 (clk_pair)      21 / 8
shift     ss      +2.429               +0.207                 1,197 / 18
shift     ff      +17.288              +0.018                 21 / 8
========  ======  ===================  =====================  ==========================

The 11.3 ns bounds, the ``scan_in`` paths among them, have +4.560 ns at ss in ``func``, where r12 had -0.607 ns.
Of the 1,215 slew and capacitance pins at ss, 693 are antenna diodes on long nets, 196 in ``u_ring``, 80 in
``u_crc``, 71 in ``u_axi`` (the R data, which r17 places without the data paths) and 9 on ``clk_fetch`` branch
inputs.

Clock report on the routed database (``scripts/clock_report.py`` with the same extraction)::

    mode   corner        domain      sinks  insertion_ns  skew_ns  result
    func   ss_100C_1v60  clk_fetch     825         4.000    0.771  MISS
    func   ss_100C_1v60  clk_pair     1341         4.124    0.784  MISS
    func   ss_100C_1v60  clk_quad     3007         4.094    0.761  MISS
    func   ss_100C_1v60  clk_ring     1666         2.774    0.445  ok
    func   ff_n40C_1v95  clk_fetch     825         1.480    0.305  ok
    func   ff_n40C_1v95  clk_quad     3007         1.453    0.287  ok
    func   ss_100C_1v60  clk_quad   clk_pair         137            0.639           8.976          0.088  MISS
    func   ff_n40C_1v95  clk_quad   clk_pair         137            0.223          18.135         -0.023  MISS

Against r12's final database on sign-off's parasitics, insertion at ss fell from 5.80 to 6.46 ns to 4.00 to 4.12 ns
(4.20 in ``shift``), skew from up to 0.863 to up to 0.784 ns, and the ``clk_quad`` to ``clk_pair`` arrival
difference from 0.654 to 0.639 ns in ``func`` and from 0.673 to 0.587 ns in ``shift``. Every other pair is within
0.51 ns at ss and 0.23 ns at ff. The skew grew from 0.57 to 0.71 ns on placement parasitics to 0.76 to 0.78 ns
once routed, and ``clk_ring`` in ``shift`` arrives at 3.96 ns, since its test input carries the delay element and
two padding buffers.

ECO (r17)
---------

The ``func`` session at ss read the same figures as above (``worst setup slack before the ECO: 0.787 ns``,
``electrical violations before the ECO: 1215``). Its repair on placement estimates found 2 slew violations, where
the extraction had 1,215, and changed 2 cells, and the session then routed all 47,111 signal nets afresh. The
placement estimate misses the routed wires of the long nets: on the same routed database it finds 10 slew and no
capacitance pins, and the global route's estimate 480 and 25. b151f5c makes the ECO repair on the global route's
estimate, which has not run in an ECO yet. The data paths (run r15) take the R data out of the long nets; those in
``u_ring`` and ``u_crc`` would need the same kind of layout.

That session's fresh route of all 47,111 nets ended with 0 router violations after about 37 minutes, and its antenna
rounds (81 antenna violations, then 9) were running when the session ended.


Not run
-------

The session ended while r17's ECO was still in its first session's fresh route, so the hold sessions, fill, final
stage, GDS, hand-off views, sign-off and the own checks on a final database were not run. The figures above are the
flow's, on the routed database before the ECO, not sign-off's.

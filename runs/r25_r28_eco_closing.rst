Runs r25 to r28: slow ECO sessions with headroom and closing sessions
====================================================================================================

What changed
------------

r24 (``r23_r24_fresh_eco_route.rst``) left electrical open on 2 pins of one net at ss, 0.793 ns against 0.75. Its
final extraction at ss has 17 pins over 0.70 ns, 757 over 0.65 and 2,295 over 0.60 (a scratch STA session on its
final database with the hand-off SPEF at ss, ``func``). Its slow ECO sessions had repaired every pin over 0.70 to
0.65 and then routed the block afresh, so the last fresh route raised some slews by at least 13%.

- f52ddef: the slow sessions repair every pin over 0.62 ns to 0.57; the slow sessions run before the fast ones; a
  closing ``func`` session at ss changes the block only if the last route left a pin over the SDC's limits or a
  negative setup slack.
- d6cd226: a repeater chain's first buffer stands beside its driver; two closing sessions.
- 54b98b4: the buffer beside the driver only for drivers weaker than buf_8, the chain's other repeaters as before
  (the last beside the loads); three closing sessions (``func``, ``shift``, ``func`` at ss) that repair only the
  pins over the SDC's limits.

Every run below used 8 threads. r25, r26 and r27 are ``make signoff`` from clean checkouts with an empty build/;
r25 and r26 were stopped by hand when the next change was ready. The ECO attempts at f52ddef and d6cd226 and run r28
ran in scratch checkouts that hold r24's databases up to the detailed route (``5_3_route.odb``) with the changed
Makefile and flow scripts copied in; make rebuilt only the ECO and the stages after it, since no earlier stage's
inputs had changed. r25's placement reports (``3_3_place_slack.rpt``, ``3_3_place_area.rpt``) and synthesis report
were byte-equal to r24's, as the unchanged inputs at a fixed thread count predict.

ECO at f52ddef on r24's route (scratch, stopped by hand)
---------------------------------------------------------

The ``func`` session at ss found 573 pins over the SDC's limits and 2,513 over 0.62 ns on the extraction of r24's
route, repaired them in three passes (221 buffers, 797 cells added or resized; 13 pins left over 0.62, among them 4
on the clock net ``clock_pair_trunk_0_out``, which the repair leaves to the clock tree) and routed the block afresh
to 0 violations in 33 minutes in all. The ``shift`` session's extraction of that route then had 4 pins over 0.75 ns,
28 over 0.70 and 280 over 0.62 (a scratch STA session on the session's input database and extraction, ``func``
SDC). The 4 were on two nets, each from a driver already at its family's largest size to the first repeater of a
chain that the repair had drawn: ``u_ring/u_registers/_5167_`` (nand3_4, 262 um to ``eco_slew_buf_1805410``,
0.84 ns) and ``u_walker/_13188_`` (o21ai_4, 177 um, 0.79 ns), both under the target on the placement estimate.
d6cd226 put a chain's first repeater beside its driver.

ECO at d6cd226 on r24's route (scratch, stopped by hand)
---------------------------------------------------------

After the ``func`` session's route, 1 pin was over 0.75 ns (``u_fifo1/g_column[3].u_sram/u_macro/addr0[7]``,
0.82 ns, on a net from the buf_8 ``wire4192`` 580 um away) and 2 over 0.70. The ``shift`` session changed 69 cells,
and its route left 52 pins over 0.75 ns, all on one scan enable net: the repair had put a buf_8 beside the buf_16
``load_slew4595`` and left it all 51 loads of the net, spread over 464 um, which routed at 0.91 ns. The placement
estimate of such a net, by its half-perimeter, is far under its routed length. The first closing session found those
52, changed 53 cells and was routing when it was stopped. 54b98b4 keeps the repeater beside the driver for drivers
weaker than buf_8 only, and has three closing sessions that repair only what is over the SDC's limits.

DRT-1231 in an incremental route
--------------------------------

A scratch session on r24's ECO output (``5_4_eco.odb``, 4 threads) took up only the wire of ``net3274``, the reset
net on ``u_ring/u_video/status_crc[160]$_DFF_PN0_/RESET_B`` (17 pins), and called ``detailed_route``. Pin access
reported the same 14 standard cell pins without an access point as the full route does (``#stdCellPinNoAp = 14``
in r24's route log too); the route's 0th iteration reached 1,118 violations over the block and then stopped with
DRT-1231 at ``u_crc/crc_value[84]$_DFF_PN0_/RESET_B``. So an incremental route that reroutes one net on those pins
stops, and it disturbs the whole block before that; the ECO keeps its fresh routes and judges them in the closing
sessions. Which 14 pins have no access point, and why, was not read from the router.

A later probe (``scripts/access_points.tcl``, one thread) read r27's databases: every one of the 155,832 signal,
clock and reset pins of standard cells in ``5_3_route.odb``, and of the 156,406 in ``5_4_eco.odb`` and
``6_final.odb``, holds a preferred access point, while ``4_1_cts.odb``, which no route has seen, holds none (the probe
lists such pins). So the router's count of 14 is taken during its own pin access, over its unique instance patterns,
and leaves no pin of the stored databases without access; why that session's pin access then fails on a ``RESET_B``
pin was not traced further.

Run r28: the ECO of 54b98b4 on r24's route, and sign-off
--------------------------------------------------------

ECO, per session (``5_4_eco_*_summary.rpt``; "over limits" counts pins over the SDC's slew or capacitance limits,
"over 0.62" those over the slow sessions' trigger, which the fast and closing sessions do not count):

=================  ============  ===========  =========  =============  ================================================
session            slack before  over limits  over 0.62  changed cells  route
=================  ============  ===========  =========  =============  ================================================
func, ss           +0.790 setup  573          2,513      857            afresh, 0 violations; antenna rounds on 37 and
                                                                        4 nets, each routed to 0
shift, ss          +0.289 hold   0            345        79             afresh, 0; antenna rounds on 19 and 2 nets
func, ff           +0.049 hold   0            -          0              none
shift, ff          +0.038 hold   0            -          0              none
func, ss, close1   +0.411 setup  0            -          0              none
shift, ss, close2  +0.277 hold   0            -          0              none
func, ss, close3   +0.411 setup  0            -          0              none
=================  ============  ===========  =========  =============  ================================================

The ECO took 3,384 s. The closing sessions' figures agree with sign-off's on the final database: setup at ss in
``func`` +0.411 against +0.4109 ns, hold at ff +0.049 (``func``) and +0.038 (``shift``) against +0.0489 and
+0.0382, hold at ss in ``shift`` +0.277 against +0.2766, and no pin over the slew or capacitance limits in either.

r28 is the scratch run above; its sign-off with a60e8fe's pending list gave SIGNOFF PASS (28 checks) and
``signoff run signoff/dcu.toml --release`` on its build gave SIGNOFF PASS (29 checks).

Run r27
-------

``make signoff`` from a clean checkout of 54b98b4 with an empty build/; its checkout was fast-forwarded to a60e8fe
(``signoff/pending`` only) while its stages ran. Its routed database before the ECO and its final DEF and netlist
are byte-equal to r24's route and r28's final ones. Sign-off: SIGNOFF PASS, 28 checks passed. The own clock report
misses insertion delay at ss (4.07 to 4.27 ns), so ``make signoff`` exits non-zero; the other own checks pass.
``runs/signoff.csv`` is r27's. The release run (``--release``) was made on r28's identical build, not on r27's.

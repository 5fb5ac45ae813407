r40: the stages after the ECO on trial E2's database, SIGNOFF FAIL on one gate-level run
=========================================================================================

Run r40 is ``make signoff`` resumed in a scratch checkout of 25726d7 from r38c's build with trial E2's ECO database
(``5_4_eco.odb``, the ECO's six sessions after the fix, by hand at 6 threads; see r38's record), so the fill, final,
GDS, hand-off and sign-off stages ran as the Makefile runs them. It ended at 17:56 UTC. The cache that held its build
was lost with the machine before its reports were copied, so this record gives only the figures written down from its
logs when it ended.

What sign-off gave
------------------

``signoff run signoff/dcu.toml --record``: SIGNOFF FAIL, 28 checks passed and one failed. The failed check is the
gate-level simulation, 21 of 22 runs on the final netlist. The run ``test=phase`` from the second random start failed
with two of the bench's messages::

    m_axi_rready still low after the third clk_fetch edge after the video reset
    clk_pair_out 0 after clk_fetch edge 3 of the video reset's end

Every other check passed, among them slack in both modes at every corner, electrical, clocks, routing, antenna, DRC,
LVS and IR drop. The same bench had passed on the clock tree stage's netlist (r30) and on the synthesis netlist.

The own clock report on the final database with sign-off's extraction passed: insertion 3.176 / 3.226 / 3.196 /
2.892 ns at ss (``clk_fetch``, ``clk_pair``, ``clk_quad``, ``clk_ring``; ``clk_ring`` 3.178 ns in ``shift``), skew at
most 0.464 ns. ``make signoff`` exited with 2 for the failed sign-off.

What it means
-------------

Both messages say that the video reset was released one ``clk_fetch`` edge later than the bench expects, in one
random start of the final netlist only. The bench releases ``rst_video_n`` 0.1 to 0.7 of a period after a rising
edge, and the reset ports have no hold check, so no hold buffer sits on their paths; the kit's delay cells get 100 ps
each in simulation. The cause was not found before the build was lost: the netlist, the failing run's waveform and
the cell changes that the ECO made on the clock unit's paths were not read. r41 repeated the miss on its clock tree
database and found the cause, a hold cell on the ``rst_video_n`` input simulated with 100 ps (r41's record).

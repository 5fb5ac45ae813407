r41: r40's gate-level miss repeated at the clock tree stage, and its cause
========================================================================

Run r41 is ``make signoff`` from a clean checkout of 47bf548 (the flow of r40) at 8 threads, started at 03:11 UTC. It
was stopped by hand at 04:21 UTC after its clock tree hold stage, once that stage's database had shown the cause of
r40's miss. Its placement took 993 s and its clock tree stage 365 s, with its hold sessions 113 s.

Sign-off's gate-level simulation alone (``signoff run signoff/dcu.toml --only gatesim``), in a scratch checkout of
47bf548 whose final database was r41's ``4_2_cts_hold.odb``, repeated r40's miss: 21 of 22, ``test=phase`` from the
second random start, with the same two messages. A copy of the testbench that printed the reset, the first
synchronizer stage and the clock around the failing release (built from sign-off's own commands, outside the
repository) showed the cause:

::

    DIAG2 2019961073 rst 1 rst_delayed 0 sync1 0 clk_g 1 clk 1
    DIAG2 2019961173 rst 1 rst_delayed 1 sync1 0 clk_g 1 clk 1
    DIAG2 2019972411 rst 1 rst_delayed 1 sync1 1 clk_g 1 clk 1

- In the third release of the phase loop (offset 0.5 of a period), the testbench's wait for the phase falls through,
  so its 0.5-period delay starts at a falling edge and ``rst_video_n`` rises exactly at a ``clk_fetch`` rising edge.
  Which random start does this depends on the traffic before the loop.
- Hold repair had put a ``dlygate4sd3_1`` (``u_hold5321``) on the ``rst_video_n`` input: in ``shift`` at ff the pin
  reaches the synchronizers' reset pins directly, and their removal check missed by 0.08 ns before repair (r41's
  clock tree database, ``report_checks -path_delay min -from rst_video_n``). Sign-off simulated that cell with the
  project's 100 ps model, so the release reached the first stage 100 ps after the edge and the fetch domain left
  reset one edge late. The RTL and the synthesis netlist, with no delay there, take the release before the edge.
- The interface gives the first-cycle behaviour only for a release clear of the clock edge. The testbench is locked.

The fix (sign-off configuration, no flow or design change): the kit's delay cells are simulated as Liberty gives
them, with no delay, since no clock path holds one in release 1.1. On the same clock tree database the gate-level
simulation then passed 22 of 22, every random start included.

==========================================  ==================  ==================
gate-level simulation of 4_2_cts_hold.odb   delay cells 100 ps  delay cells 0 ps
==========================================  ==================  ==================
runs passed (11 tests, 4 starts each)       21 of 22 items      22 of 22 items
==========================================  ==================  ==================

Not checked: the final netlist of this flow with the new setting (r42 gives it), and whether other hold cells sit on
reset or clock-gate enable paths.

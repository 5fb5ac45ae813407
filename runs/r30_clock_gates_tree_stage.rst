r30: clock gates at the tree stage
==================================

Run r30 is the first placement of the release 1.1 clock unit (the three clock gates in place of the divider flops,
the delay element and the video test muxes) and seven runs of the clock tree stage on it, at 4 threads each, every
one from the same ``3_3_place.odb``. Each variant was judged with the own clock report at the tree stage
(``make clock-report CLOCK_DB=... INSERTION_LIMIT=3.2``, placement parasitics). The flow scripts of v7 are the ones
committed with this record. Synthesis gave 38,409 cells with the scan flops still plain. Placement met setup with
+1.614 ns on ``clk_fetch`` (``3_3_place_slack.rpt``).

Latest register at ss on placement parasitics, in ns, from the clock pins (``4_1_cts_latency.rpt`` and the clock
report):

=======================================================  =========  ========  ========  ==============  ===========
variant                                                  clk_fetch  clk_pair  clk_quad  clk_ring shift   pixel hold
=======================================================  =========  ========  ========  ==============  ===========
release 1.0 at the same stage (r29, for comparison)      4.086      3.992     4.001     not read        not read
v0: two pin buffers, five branches a trunk               3.371      3.100     3.306     3.406           -1.40 (ss)
v1: three branches a trunk, 24 trunks a tree             3.473      3.214     3.316     not read        not read
v2: v1 with one pin buffer                               3.267      3.008     3.110     not read        not read
v3: one pin buffer                                       3.165      2.893     3.099     3.196           -1.41 (ss)
v4: v3, a buffer for each gate, flop at the east pin     3.385      3.006     3.208     3.329           -2.06 (ss)
v5: v3, no pads above the forwarded-clock flop           3.165      2.893     3.099     3.196           -0.93 (ss)
v7: v5, ring padded to the video trees' average          3.165      2.893     3.099     2.983           -0.93 (ss)
=======================================================  =========  ========  ========  ==============  ===========

What the paths showed. The tree below the gates is release 1.0's, and ahead of it the gate (about 0.5 ns) replaces
the delay element or divider and the test mux (1.2 to 1.4 ns), which brought the latest registers 0.7 to 0.9 ns
earlier than release 1.0 at the same stage. The latest ``clk_fetch`` path of v0 ran pin 0.08 ns, two pin buffers
0.32 and 0.38 ns, gate 0.51 ns, root 0.42 ns, trunk 0.55 ns (its net 0.29 pF, 0.43 ns of slew), branch 0.67 ns
and leaf 0.29 ns. No pad lay on any video clock's latest path at this stage.

- Shorter trunk nets (v1) lowered the trunk slew but put two more roots on each gate and more trunks on each root,
  and the latest registers came 0.1 ns later. That change was dropped.
- One clkbuf_16 at the pin (v3) saved 0.21 ns on every video tree. Its net is about 870 um, and the gates' clock
  pins see 0.23 ns of slew at tt on placement parasitics. Sign-off's 150 ps clock-pin limit at tt applies to the
  registers' clock pins (6,823 pins in release 1.0's check), not to the gates' inputs.
- A buffer of its own for each gate (v4) gave each the same 0.17 pF of wire, so the slew did not improve. The same
  variant moved the forwarded-clock flop and its mux to the ``clk_pair_out`` pin, where the old wire buffers of the
  mux's output were left behind and the flop's far leaf became the latest ``clk_fetch`` register. Both were
  dropped.
- The pixel pins' hold at the tree stage comes from the forwarded clock's path: the flop's branch carried three
  clkbuf_1 pads (0.6 ns) that brought it to the ``clk_fetch`` mean. Without them (v5) the hold went from -1.41 to
  -0.93 ns at ss and from -0.52 to -0.37 ns at ff, before the hold sessions' repair. The branch is then the
  earliest of ``clk_fetch`` (2.571 ns, skew 0.594 ns with it), so the clock report leaves the flop out of the skew
  figure and keeps it in insertion, as release 1.0 did with the divider flops.
- Padded to the deepest video tree (v3, v5), the ring tree's latest register in shift came at 3.196 ns, later than
  every video register. Padded to the video trees' average (v7), it takes two pads instead of three and comes at 2.983 ns.
- Keeping the pads 0.15 ns under each clock's latest register (a variant of v5) raised the ``clk_fetch`` skew to
  0.606 ns and was dropped.

The tree stage of v7 meets the stage limits of the plan's insertion budget: insertion at most 3.2 ns at ss on every
domain in both modes, skew within 0.6 ns, and the video clock pairs' arrival difference within 0.6 ns at ss and ff.
The pixel pins' hold is left to the hold sessions, as budgeted. Setup at the tree stage was +1.283 ns on
``clk_fetch``, with no slew, capacitance or pulse-width violator.

On v7's database we also ran sign-off's gatesim, equivalence, crossings, structure and rtl checks (through a
scratch configuration in build/ that names it as the final database): all passed, gatesim 22 of 22 on the
synthesized and the tree stage netlists. ``make scan-shift``, ``make gate-enable-paths`` and their ``-bad``
targets on the same database passed, and each bad copy failed with its expected message (the forward mux's bad copy
gave 2,023 mismatches on ``clk_pair_out`` in shift and 23 in capture).

Not run here: the hold sessions, routing and sign-off, which follow in runs r31 and r32.

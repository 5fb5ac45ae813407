Tunduru-DCU design review
=========================

Before design work the plan was worked through with concrete cases: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own hazards. The budgets that are
not listed below held when recomputed (macro and core size, channel fit, the port budgets, the half-cycle SRAM read,
48% of the R channel, about 10.6 us of bus latency tolerance, the 5-cycle pixel latency and the static IR drop with
edge feeds). Rows DR-1 to DR-12 are the faults found then. Rows R2-1 to R2-6 were found when the translation ring,
the line deadlines and the commit rules were checked again after they changed. Rows R3-1 to R3-7 come from the
sign-off runs r11 and r12, R3-8 from signoff's clocks check on r17's route, R3-9 from the own clock report on
r19's final database, R3-10 and R3-11 from the ECO and sign-off of r22, and R3-12 from the ECO of r24, each traced
to its cause. Rows R4-1 to R4-4 come from the review of release 1.1, whose clock unit starts the video trees at clock
gates in place of the divider flops, the delay element and the video test muxes. Where an earlier row's fix names
one of those, it describes release 1.0. That review also recomputed and found sound the ``-edges`` clocks, the
5.67 ns high phase against the macros' minimum pulse width, the macros' read at the falling edge, the clock gating
checks, the reset order with the enables held off and the gates' test enable switching modes without a glitch.
Every fix is in the Tunduru-DCU plan and the Tunduru-DCU interface.

Bench runs are named after their plusargs. Flow runs are recorded under ``runs/`` by stage.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the cache direct-mapped on VPN[7:0], a packed frame of 1,350 pages puts the next frame's pages 0 to 69 in
       the slots of pages 1,280 to 1,349, so lines 682 to 719 fail their tag and blank in every frame.
     - serious
     - Each plane's half is a ring in walk order, with the slot taken from the page's sequence number and the tag
       kept as a check. 64 lines touch at most 192 pages.
     - ``test=wrap``: several frame wraps of a frame whose page count is not a multiple of 256, and a flip every frame
       between two buffers whose pages collide modulo 256. No blank line and no fault.
   * - DR-2
     - Line 0's first burst went out about 10.9 us before vertical blank, so an accepted flip showed old pixels on line
       0 and a refused one showed new pixels.
     - serious
     - ``dcu_timing`` owns every deadline at a fixed display point. Nothing of the next frame is fetched before line
       0's deadline, which follows the flip decision.
     - ``test=flip``: a flip accepted (new frame from line 0), a flip refused (old frame in full, no blank line, no
       fault, REFUSED counts) and a flip requested during vertical blank.
   * - DR-3
     - A binary up-counter put ``clk_quad``'s rising edge on ``clk_pair``'s falling edge, so a 14 ns pair-to-quad path
       passed STA at 22.674 ns and would fail in silicon at 11.337 ns.
     - serious
     - The ``clk_quad`` flop toggles only where ``clk_pair`` rises, and an assertion in the clock unit checks the
       phase.
     - The assertion in every bench run, and the per-clock-pair report of the clock tree run.
   * - DR-4
     - A ring reset after three commits cleared one toggle flop and made the video side see a fourth commit of reset
       values. After an even number of commits nothing happened.
     - serious
     - Each toggle pair is cleared by one reset on both sides, held data are not touched by ``rst_ring_n`` until taken,
       and after a video reset the ring side commits the staging registers once.
     - ``test=reset``: each reset alone in mid-traffic, after an odd and after an even number of commits, with an
       access in the first cycle after the reset ends.
   * - DR-5
     - A one-cycle ``clk_pair`` event starting on a ``clk_quad`` edge was missed by ``clk_quad`` in every frame, and a
       one-cycle ``clk_quad`` push was taken twice by ``clk_pair``.
     - serious
     - One transfer rule for every pair of the three video clocks, with phase bits on the fast side and an assertion
       on every crossing.
     - The assertions in every bench run, and ``test=phase`` releasing ``rst_video_n`` at each of the four
       ``clk_fetch`` phases.
   * - DR-6
     - A phase signal launched from a divider flop, clocked about 2 ns ahead of the ``clk_fetch`` leaves, had hold
       slack of about -1.9 ns at ss on a net feeding every crossing.
     - serious
     - The phase bits come from counters on the balanced trees. No data path starts at a divider flop.
     - The placed and clock tree timing runs show no data path from a divider flop.
   * - DR-7
     - ``clk_fetch`` insertion to the north corners came to about 3.75 ns at ss with derate, and about 4.2 ns with a
       gated R capture bank.
     - serious
     - The delay element is sized to the tree difference, the R capture and AR registers are not gated, the trunk
       uses wide wires on met3 and met4, and each domain has a written budget.
     - Insertion delay of each domain at both corners from our clock report on the clock tree run.
   * - DR-8
     - In ``shift`` the divided trees lost the divider's clock-to-Q while ``clk_fetch`` kept its matching delay, which
       needed up to 1.3 ns of hold buffering taken from functional setup.
     - minor
     - The delay element sits ahead of every test mux and is their test input, so all four trees share one root
       path in ``shift``.
     - Hold in ``shift`` at ss and ff in sign-off, and our per-clock-pair report in ``shift``.
   * - DR-9
     - With tag and frame number filling all 32 bits, an invalid entry for page 500 either stopped the window or was
       used as a valid page with no fault.
     - minor
     - An entry has a valid bit and an 11-bit tag. An invalid entry or an error response marks the page invalid and
       the walker goes on, so only the lines touching that page blank.
     - ``test=fault``: an invalid entry mid-frame and an error response to a walker read. Only those lines blank,
       the fault is raised and later lines are shown.
   * - DR-10
     - The unit estimates summed to 32,550 cells at 8 regions and 36,350 at 10, so the sizing rule always chose 10
       and still fell short.
     - minor
     - The blender is estimated at 6,000 cells, the total at about 36,100, and the first synthesis sets ``REGIONS``.
     - Run r01, the first synthesis, with its cell count by unit and the ``REGIONS`` choice.
   * - DR-11
     - The CRC takes 48 bits a cycle, so a region starting at pixel 101 either took pixel 100 or dropped 101 and
       mismatched every frame.
     - minor
     - Region bounds are given in pixel pairs.
     - ``test=crc``: regions on the panel edges and side by side matching the model, and a wrong reference raising
       ``fault_crc``.
   * - DR-12
     - The FIFO macros' read address pins lie partly on the write edge and partly on the east edge, so 56 read address
       wires did not face the middle band.
     - minor
     - Each macro's read address runs through the gap on its east side, counted in the gap budget.
     - Global route of the first floorplan with no overflow in the gaps, with the congestion picture in its run record.
   * - R2-1
     - After a refused flip between frames 8 MB apart, the refused frame's cache entries still carried valid bits and
       matching tags, so the old frame's lines could hit them and show the refused frame.
     - serious
     - A hit also needs the page's sequence number to be among the 256 that the walker completed last for the plane,
       and the completed position moves back with the walker when it returns to the frame boundary.
     - ``test=flip``: a refused flip between frames 8 MB apart, with the old frame shown in full.
   * - R2-2
     - A burst arriving after its FIFO read had no defined action, so the rest of the frame shifted by the missing
       entries for good.
     - serious
     - The rest of the plane's line is transparent, ``fault_underrun`` is raised and counted, and the late entries are
       discarded, so the next line starts aligned.
     - ``test=late``: a late burst damages one line, raises ``fault_underrun``, and the next line is correct. The
       same run measures the pixel latency.
   * - R2-3
     - A page missing late in a line was found only after the line's first bursts had gone out, leaving half a line
       shown and half blanked.
     - serious
     - One fetch-or-blank decision per line at its deadline, from all the pages it touches.
     - ``test=late``: a page missing late in a line blanks the whole line at its deadline.
   * - R2-4
     - The request generator could read a cache entry in the cycle the walker wrote it, and the macro then gives
       undefined data.
     - serious
     - The cache wrapper compares the two port addresses, suppresses the read and repeats the lookup in the next
       cycle.
     - ``make tlb-retry``, a directed simulation of the cache in which a lookup meets a write of the same word. It
       fails on a copy of the cache without the retry (``make tlb-retry-bad``). The bench cannot provoke the
       collision, and no port would show it.
   * - R2-5
     - CRC references committed with a flip were applied on their own, so after a refused flip the old frame was
       compared with the new references and ``fault_crc`` was raised falsely.
     - serious
     - The bases, alpha, bounds and references of a commit are one set, applied at vertical blank only if every
       requested flip is translated.
     - ``test=flip``: references committed with a refused flip give no ``fault_crc``.
   * - R2-6
     - Hold in the scan capture cycle was timed in neither mode, because ``shift`` held ``scan_en`` high and ``func``
       does not use the test clocks.
     - serious
     - The ``shift`` constraints set ``test_mode`` high and leave ``scan_en`` free, so shift and capture paths are
       both timed and repaired, the ``clk_ring`` crossings included.
     - Timing in ``shift`` at ss and ff in sign-off.

   * - R3-1
     - The trees were balanced by adding delay: a 0.95 ns delay element, padding under the muxes, strings of clkbuf_1
       ahead of early branches and leaf buffers sized by register count and placed on the first register, all on
       about five clkbuf_16 levels. Insertion was 5.8 to 6.3 ns at ss against 3.5 ns, and clock-pin slew 633 ps at tt
       against 150 ps (r12).
     - serious
     - The clock tree stage builds each tree with every sink three cells below its mux, clock gates copied as leaf
       cells and no padding, to a stage budget in the plan (Clock trees). The budget's three cells ahead of the tree
       leave 3.5 ns out of reach at ss; that miss stays open.
     - r13 (trials on r12's placement), r14 and r16 (clock tree stage), r17 (own clock report on the routed
       database: 4.00 to 4.20 ns at ss)
   * - R3-2
     - In ``shift`` the divider flops were reset from ``rst_video_n`` through the synchronizer bypass, so sign-off
       took them as port registers of ``clk_fetch``, 4.86 ns ahead of the tree's mean at ss (r12).
     - moderate
     - The dividers are held in reset by ``test_mode`` (``divider_reset_n`` in the clock unit).
     - Sign-off's clocks check in ``shift``, not yet run on the current design
   * - R3-3
     - In ``func`` the ``scan_in`` ports of the two ``clk_ring`` chains were timed against ``clk_fetch``, so they
       crossed into ``clk_ring`` under the 11.3 ns bound, which counts the reference register's latency. The shift
       hold repair's delay cells at those ports then missed it by 0.607 ns at ss (r12).
     - moderate
     - Each ``scan_in`` is timed against the clock of the chain it feeds, at 40% of that clock's period.
     - +0.094 ns on r12's final database with the new constraints; the bounds at +4.560 ns at ss on r17's routed
       database; sign-off not yet run on the current design
   * - R3-4
     - The flow's last timing disagreed with sign-off's: its extraction dropped over 1,000 nets (escaped names, nets
       named like instances, the ``/`` divider in a flat block), took the platform's via resistances and read the
       SPEF after the SDC only. The ECO read +0.029 ns on a path that sign-off read at -0.607 ns, and hold -0.118 ns
       where sign-off read +0.183 ns. Its slew repair ran on wire load models.
     - serious
     - Extraction, ECO and hand-off share sign-off's names, via resistances and divider, read the SPEF before and
       after the SDC. Since 36c868c the ECO repairs slew and capacitance on that extraction itself (upsizing,
       repeater chains; ``flow/electrical.tcl``), since no estimate of the resizer sees the routed slew.
     - r12's final database timed both ways: setup, hold and the slew and capacitance counts equal at ss and ff in
       ``func`` and ``shift``. r17's ECO found 2 of the 1,215 slew and capacitance pins of its routed database on
       placement estimates; the global route's estimate finds 480 slew and 25 capacitance pins there, but the
       ECO's repair on it (b151f5c) stopped with RSZ-0074 on r18's and r19's routed blocks, and 6f413d6 took it
       back to placement estimates. r19's sign-off: 567 slew and 5 capacitance pins at ss. A scratch ECO with the
       repair on the extraction, on r19's route: 121 slew and 21 capacitance pins left at ss of 601. Open until a
       full run (r20) shows them gone
   * - R3-5
     - The 128-bit R data left the capture registers on one net per bit to both planes' write registers, up to
       1.4 mm apart, and each SRAM read data pin drove its own wire into the logic. Left to repair, r12 had 826 pins
       over the 0.75 ns slew limit at ss (1.795 ns on ``u_axi/fifo_wr_data[11]``) and plane 1's read data pins at up
       to 89.9 fF against the view's 27.6 fF.
     - serious
     - Placement fixes each R capture flop beside its pin and each write register beside its macro, chains every R
       data bit with a buf_4 each 400 um along a path round the macros, and puts a buffer beside every SRAM read data
       pin, sized for its wire. The ECO repairs what is left (R3-4).
     - Placement trials on r12's databases: R data at most 0.42 ns at ss before repair (7.5 ns before), read data
       pins at most 10.4 fF; a trial global route left four read data pins over their load, where the router detours
       round the band. r15, placement on the 1.6:1 die: 271 chains with 935 buf_4 and 288 read data buffers, no
       slew or capacitance violator, setup +1.614 ns at ss. r18 and r19 routed it with no router violation; before
       their ECOs, 487 and 601 pins were over their slew or capacitance limit at ss
   * - R3-6
     - r11's global route filled the middle band to 90 to 100% while its east third and the macro channels stayed
       under 50%.
     - moderate
     - None adopted. A target density of 0.38 instead of 0.50 eased the centre of the band (28% of its gcells at 90%
       or more, from 38%) but crowded its west (52%), added 9.5% of wire and took ``clk_pair`` setup from 3.82 to
       2.75 ns. The R data chains leave the band as it was (32.1% against 32.7%).
     - Placement and trial global routes on r12's databases; r16's global route
   * - R3-7
     - The outline is the die, and the die was 2809.68 x 1765.28 um (1.592:1), since the floorplan made the core
       1.6:1 and added equal margins.
     - minor
     - The floorplan makes the die 1.6:1 and fits the core inside it (2824.40 x 1765.28 um), and the floorplan check
       holds the die to the ratio.
     - ``make ci`` (the floorplan check and ``make floorplan-bad``)
   * - R3-8
     - The clock leaves were loaded past sign-off's clock-pin slew limit at tt: on r17's route, 2,541 of 6,823
       clock pins over 150 ps (255 ps at worst), behind gate copies of up to 12 registers, clkbuf_8 leaves of up to
       20 and the pixel leaf that also fed the forwarded clock's chain.
     - major
     - Gate copies take at most 6 registers and clkbuf_8 leaves at most 8; the forwarded clock has a leaf of its
       own; the pin nets get a buffer each 600 um (20071b9).
     - r19 (no pin over 150 ps at the clock tree stage on placement parasitics; the routed figure comes from its
       sign-off)
   * - R3-9
     - Skew within a clock stayed over 0.6 ns at ss with the trees of R3-1: 0.923 ns on ``clk_fetch`` on r19's final
       database, 0.854 ns on r21's at the clock tree stage, the branch outputs 0.72 ns apart from trunk and branch
       wires of different length; sizing the branches down to clkbuf_1 left 0.845 ns.
     - moderate
     - Early branches get clkbuf_1 pads ahead of their input, one for each 0.27 ns of their registers' mean before
       the clock's latest branch mean, never past the clock's latest register (43c631b). This brings back padding,
       which R3-1 took out of the trees; it is held to the early branches, so the latest registers, and the
       insertion delay with them, come no later (the delay element then needs less).
     - r24: 0.515 (``clk_fetch``), 0.556 (``clk_pair``), 0.428 (``clk_quad``) and 0.308 ns (``clk_ring``) at ss on
       the final database with sign-off's extraction (own clock report)
   * - R3-10
     - The ECO's incremental detailed route stopped on DRT-1231 at a pin that the ECO had not touched, and no
       route in that session converged after it (r22: 1,198 violations after every retry).
     - major
     - The first route of an ECO session that changed cells takes up every signal wire and routes the block afresh
       (535d74d); the incremental route serves only the antenna rounds.
     - r22 resumed at 535d74d and r24: every ECO session routed with 0 violations
   * - R3-11
     - The gate-level simulation of the final netlist failed ``test=wrap`` when the clock tree stage sized the delay
       element to two ``clkbuf_2``, which the simulation does not delay, so ``clk_fetch`` registers switched ahead
       of the divided clocks' (r22 resumed at 535d74d; r05 had the same failure with a cell without a model).
     - major
     - The delay element's first cell is always a clkdlybuf4s (1893582), which the simulation models delay by 100
       ps.
     - r24: gatesim passes 22 of 22 on the final netlist
   * - R3-12
     - The ECO's fresh route after a repair moved the slew of nets that no repair touched: r24's last session left 2
       pins of one net at 0.793 ns against 0.75 at ss, and a repeater chain's first buffer, drawn 177 to 262 um from
       a driver already at its family's largest size, routed at up to 0.84 ns (scratch ECO at f52ddef).
     - major
     - The slow sessions repair every pin over 0.62 ns to 0.57, a chain gets a buffer beside a driver weaker than
       buf_8, and three closing sessions at ss judge the last route against the SDC's limits and repair only the
       pins over them (54b98b4). An incremental route of one net still stops on DRT-1231 at a ``RESET_B`` pin
       (scratch probe on r24's ECO output), so the closing sessions route afresh when they act.
     - r27 (and r28, the same final DEF): no pin over the slew or capacitance limits at any corner; the closing
       sessions changed nothing
   * - R4-1
     - With ``clk_pair_out`` from a toggle flop of its own beside the gates' enable counter, an upset or a reset that
       reaches one of the two and not the other leaves ``clk_pair_out`` in anti-phase with ``clk_pair`` until the
       next video reset. The pixel outputs then change at its falling edge, with about 0.5 ns of setup left instead
       of 8.9 ns, and STA cannot see it, since both clocks are defined to rise at the same edge.
     - serious
     - The forwarded-clock flop is loaded at every ``clk_fetch`` edge from the ``clk_pair`` gate's enable, so it
       follows the gate within one cycle, and an RTL assertion in the clock unit compares it with ``fetch_phase``.
     - A directed test of the clock unit among the unit tests, which must fail on its bad copy whose forwarded-clock
       flop takes the enable one edge late, and the RTL assertion. Both fail on that bad copy (``make
       unit-tests-bad``). Run r44, release 1.1: SIGNOFF PASS with gate-level simulation of the final netlist (22 of
       22)
   * - R4-2
     - In release 1.0 ``clk_pair_out`` hung on the pixel registers' own branch (pixel hold +0.118 ns at ff, r29). With
       the clock gates the forwarded-clock flop's clock-to-Q replaces a buffer, the common clock path ends at the pin
       trunk, and the ``clk_fetch`` to ``clk_pair`` arrival difference at the east edge (0.19 ns at ff in release 1.0)
       enters the check, which gives about -0.3 to +0.1 ns on the 51 pixel pins (estimate).
     - serious
     - The flop sits on the ``clk_fetch`` leaf nearest the pixel registers' leaf, hold repair on the pixel outputs
       is budgeted (they have about 8.9 ns of setup to spare at ss), and the own clock report gives the pixel pins'
       hold.
     - Sign-off's output hold in ``func`` at ff on the release 1.1 layout, and the pixel pins' hold in the own clock
       report: -0.93 ns at ss and -0.37 ns at ff at the tree stage before repair (r30, with no pads on the flop's
       branch), +0.226 and +0.085 ns on r32's routed block after the hold sessions, +0.412 and +0.058 ns on r35's
       global route after the hold sessions. Run r44, release 1.1: sign-off's slack check passes in ``func`` at ff,
       and the pixel pins' hold on the final database is +0.279 ns at ss and +0.100 ns at ff
   * - R4-3
     - The first release 1.1 budget gave the tree 1.9 ns, but release 1.0's routed tree takes 2.08 to 2.26 ns from
       root to the latest register (r29) and the clock gate about 0.47 ns, so with the 0.75 ns pin trunk the routed
       total is 3.3 to 3.5 ns, with the north-corner ``clk_fetch`` sinks at the limit.
     - serious
     - The budget is written from measured figures (the plan, Insertion budget). The tree's latest path loses about
       0.2 ns (no pads on the latest branches, the 0.8 ns branch stage split), or the pin trunk takes one
       clkbuf_16, and the clock tree stage must show at most 3.2 ns at ss on placement parasitics.
     - The own clock report at the clock tree stage and on the routed, extracted block at ss and ff. The tree stage
       meets 3.2 ns (r30: 2.89 to 3.17 ns, one clkbuf_16 at the pin). Routed, it is open: r32, with its root and
       trunk nets on the normal rule, gave 3.29 to 4.07 ns and skew up to 1.23 ns at ss, and r31, with them on the
       wide rule, stalled in the global route. At the wide width and normal spacing a scratch route gave 3.24 to
       3.49 ns, with skew up to 0.68 ns (``runs/r32_routed_clock_trunks.rst``). On global-route parasitics run r35
       met the global route stage's limits (3.16 to 3.21 ns, skew at most 0.406 ns at ss); its detailed route left
       nets unrouted (``runs/r35_antennas_after_route.rst``). Run r44, release 1.1, on its final database with
       sign-off's extraction: 3.22 to 3.29 ns on the video clocks and 2.79 ns on ``clk_ring`` at ss (3.05 ns in
       ``shift``), skew at most 0.422 ns (``runs/r44_release_1_1.rst``)
   * - R4-4
     - ``clk_pair_out`` must carry the ``clk_fetch`` pin's clock in test mode. A divide-by-2 flop would halve it in
       capture and, stitched like every ``clk_fetch`` flop, carry chain data in shift.
     - serious
     - The forwarded-clock flop stays out of the scan chains, and a clock mux after it passes its ``clk_fetch`` leaf
       in test mode.
     - ``test=test_mode``, the scan shift simulation with ``clk_pair_out`` checked in test mode, and a directed
       test of ``clk_pair_out`` in capture and shift. The directed test and the scan shift simulation (on r30's tree
       stage netlist) pass and fail on their bad copies; the bench passes at RTL and, in sign-off's gate-level
       simulation, on that netlist. Run r44, release 1.1: the scan shift simulation of the final database passes
       (6,818 flops, ``clk_pair_out`` checked), and so does sign-off's gate-level ``test=test_mode``

Results
-------

Each result names the run that produced it. The bench runs were made on the RTL in the bench check of ``signoff``.
The flow runs r01 to r04 end at synthesis or detailed placement; r05 is the first run through the clock tree and
routing to a sign-off run, and r06 to r08 are ``make signoff`` runs from a clean checkout that stopped in the ECO
(their records are in runs/).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Cases
     - Result
   * - ``test=workload``
     - Throughput, activity for power
     - Pass, ``FIGURE pair_rate 1.0000``
   * - ``test=wrap``
     - DR-1
     - Pass
   * - ``test=flip``
     - DR-2, R2-1, R2-5
     - Pass
   * - ``test=reset``
     - DR-4
     - Pass
   * - ``test=phase``
     - DR-5
     - Pass
   * - ``test=fault``
     - DR-9
     - Pass
   * - ``test=crc``
     - DR-11
     - Pass
   * - ``test=late``
     - R2-2, R2-3
     - Pass, ``FIGURE pixel_latency 5``
   * - Every bench run
     - DR-3, DR-5 assertions
     - Hold in all ten runs
   * - ``make tlb-retry``
     - R2-4
     - Pass, and ``make tlb-retry-bad`` fails on the copy without the retry
   * - r01, first synthesis
     - DR-10
     - 53,923 cells at 8 regions, ``REGIONS`` set to 6
   * - r03, synthesis to detailed placement
     - DR-10
     - 38,183 cells at 6 regions, 334,035 um2 of cell area
   * - r05, global route
     - DR-12
     - No overflow on any layer (met1 33%, met2 31%, met3 23%, met4 11% used); no congestion picture committed
   * - r07, global route (shared by r08), and ``make congestion-picture``
     - DR-12
     - No overflow on any layer after the router's extra iterations (met1 32.5%, met2 29.9%, met3 23.3%, met4 11.6%
       used). In the six macro gaps the mean gcell usage is 57 to 74% and no gcell is over 100%. Two gaps have
       gcells at exactly 100% (57 and 58), each a column that straddles a macro edge, whose obstruction takes part
       of its capacity; the other four peak at 86.4 to 95.7%. That run's picture has since been replaced in
       ``doc/images/dcu_congestion.png`` by r19's
   * - r05, clock tree and ``make clock-report``
     - DR-3, DR-7
     - The clk_pair and clk_quad paths are reported per clock pair. Insertion 5.0 to 5.7 ns at ss against 3.5 ns,
       and arrival differences up to 1.42 ns at ss: not met, listed as open
   * - r05, clock tree timing
     - DR-6
     - Not checked: no report of the paths that start at a divider flop was made
   * - r07 (shared by r08), placement and clock tree, ``make divider-paths``
     - DR-6
     - Pass on the placed and on the clock tree database: each divider flop reaches only its own D pin, the quad
       divider's D pin and its test mux's A0 input, so no data path starts at a divider flop
   * - r07 (shared by r08 and r09), clock tree and ``make clock-report`` on placement parasitics
     - DR-3, DR-7, DR-8
     - Per clock pair the arrivals differ by at most 0.56 ns at ss and 0.28 ns at ff, in ``func`` and ``shift``,
       with every pair's setup and hold slack positive (DR-3 and DR-8 met on this tree). Insertion 5.50 to 5.98 ns at
       ss against 3.5 ns (not met, open), 2.10 to 2.40 ns at ff. Skew at ss 0.40 to 0.57 ns, but 0.81 ns on
       ``clk_fetch`` (not met). Report in ``runs/r07_clock_report_cts.txt``; the routed figures wait for a run that
       finishes the ECO
   * - r05, sign-off timing in ``shift`` at ss, tt and ff
     - DR-8, R2-6
     - Setup and hold met; the shift hold session repaired 632 endpoints at ff after the tree. Removal misses by
       0.152 ns at ss on five ring registers, listed as open
   * - r11, global route and ``make congestion-picture``
     - DR-12
     - No overflow on any layer after 17 extra iterations (met1 28.8%, met2 26.2%, met3 25.7%, met4 13.5% used). In
       the six macro gaps the mean gcell usage is 57.0 to 75.1% and no gcell is over 100%; two gaps have columns
       that straddle a macro edge at exactly 100% (57 and 58 gcells), the other four peak at 87.0 to 91.3%. That
       run's picture has since been replaced in ``doc/images/dcu_congestion.png`` by r19's
   * - r11, ``make divider-paths`` on the final database
     - DR-6
     - Pass: each divider flop reaches only its own D pin, the quad divider's D pin and its test mux
   * - r11, sign-off timing in ``shift`` at ss, tt and ff
     - DR-8, R2-6
     - Setup, hold and removal met: hold +0.146 ns (ss), +0.061 (tt), +0.032 (ff); removal +0.464, +0.269 and
       +0.175 ns. The ECO's shift sessions found hold positive (+0.009 ns at ff) and changed nothing
   * - r11, ``make clock-report`` on the final database with sign-off's parasitics
     - DR-3, DR-7, DR-8
     - Every clock pair's setup and hold slack positive in ``func`` and ``shift`` at ss and ff (DR-3, DR-8).
       Insertion 5.70 to 5.97 ns at ss against 3.5 ns in every domain (DR-7 not met), 2.01 to 2.16 ns at ff; skew at
       ss 0.857 ns (``clk_fetch``) and 0.792 ns (``clk_quad``) against 0.6; arrival differences at ss up to 0.759 ns
       (``clk_quad`` to ``clk_pair``) against 0.6. Sign-off's SPEF of this run lost the parasitics of the leaf
       padding nets, whose names were those of their buffers, so these leaves read early; r12 repeats the report
   * - r12, ``make clock-report`` on the final database with sign-off's parasitics (net names apart)
     - DR-3, DR-7, DR-8
     - Every clock pair's setup and hold slack positive in ``func`` and ``shift`` at ss and ff (DR-3, DR-8). Insertion
       5.80 to 6.29 ns at ss against 3.5 ns (DR-7 not met, open), 2.09 to 2.22 ns at ff; skew at ss 0.863 ns
       (``clk_fetch``), 0.723 (``clk_ring``), 0.603 (``clk_quad``) against 0.6; arrival differences within 0.40 ns
       but ``clk_quad`` to ``clk_pair`` at ss, 0.654 ns (``func``) and 0.673 ns (``shift``). Each miss is in
       ``signoff/pending`` under an own key
   * - r12, sign-off timing in ``shift`` at ss, tt and ff
     - DR-8, R2-6
     - Setup, hold and removal met: hold +0.153 ns (ss), +0.061 (tt), +0.033 (ff); removal +0.471, +0.222 and
       +0.167 ns

``test=wrap`` also found the walker dropping its L1 entry at every new walk configuration. The walker now keeps the
entry across frames and drops it only when the plane's page-table base changes, as the Tunduru-DCU interface
(Frame buffers and page tables) states.

r10: make signoff from a clean checkout with the trunk rule on clock nets only, cut off in the ECO
==================================================================================================

r10 is ``make signoff`` at a3a179b in a fresh clone with an empty ``build/``, on 8 threads. It is the first run
with the clock trunk's wide rule on clock nets only (1c9481c). It ran through detailed routing and the ECO's first
session, and was cut off in the ECO's second session (``func`` at ff, during the detailed route after its first
antenna round) when the build machine was shut down; its build folder went with the machine, so the figures below
are those read off its logs and reports while it ran, and nothing of it can be read again. r11 reruns it. The design
is flat, so the level's timing is the flat timing of the whole block.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to 3_2_scan_stitch
     - about 5 min
     - the same netlist and scan chains as r07 (the results differ from r07's in the source paths only)
   * - 3_3_place
     - 798 s
     - WNS +1.676 ns (``clk_fetch``)
   * - 4_1_cts
     - 293 s
     - WNS +0.996 ns; 3 clock trunk nets on the wide rule; latency at ss (placement parasitics) ``clk_fetch`` 5.164
       to 5.975 ns (skew 0.812), ``clk_pair`` 5.323 to 5.894 (0.572), ``clk_quad`` 5.271 to 5.699 (0.428),
       ``clk_ring`` 5.095 to 5.498 (0.403). The clock tree database is byte for byte r07's
   * - 4_2_cts_hold
     - 71 s
     - hold met in both modes at both corners
   * - 5_1_grt
     - 149 s
     - no overflow after 19 extra iterations (met1 28.85%, met2 26.12%, met3 25.65%, met4 13.49%; 24.35% in all),
       wirelength 4,023,217 um against r07's 4,224,124 um; WNS +0.418 ns (``clk_fetch``)
   * - 5_2_grt_hold
     - 90 s
     - ``func`` at ss +0.103 ns; hold positive after repair (``func`` at ff +0.051 ns on ``clk_fetch``), removal in
       ``shift`` at ff +0.141 ns
   * - 5_3_route
     - 1,618 s
     - 0 router violations, 2 antenna nets left after the route stage's rounds
   * - 5_4_eco, ``func`` at ss
     - about 20 min
     - setup +0.019 ns before the ECO and 1,503 slew and capacitance violations on the stage's extraction; 291 cells
       changed; routed afresh with 0 violations
   * - 5_4_eco, ``func`` at ff
     - cut off
     - hold -0.021 ns (4 endpoints) before the ECO, 3 cells added. The incremental route stopped with DRT-1231, the
       block was routed afresh (47,489 nets, about 12 minutes) and ended with 1 violation, which stayed through the
       four windowed retries (below). The antenna round then inserted 102 diodes, none moved by the legalization,
       and the machine was shut down during the route that followed

The one violation of the ``func`` session at ff
-----------------------------------------------

The router's report named a met2 short at (915.56, 1110.83) to (915.70, 1110.97) um between

- ``burst_req_addr1[30]``: the Q of ``u_request/burst_req_addr1[30]$_DFFE_PP_`` (``sedfxtp_1`` at (910.80,
  1109.76), R0) to the scan input of ``u_tlb/read_data[18]`` at (908.50, 1096.16) and the D of
  ``u_axi/plane_address1[30]`` at (912.64, 1104.32); and
- ``u_request/g_plane[1].g_slot[2].u_slot_gate/net4499``: the output of the wire buffer ``wire4500`` (``buf_4`` at
  (932.42, 1107.04)) to the GATE of a ``sdlclkp_4`` at (760.84, 1153.28).

The box lies inside the ``sedfxtp_1``, 4.8 um from its origin, not on one of its pins.

=======  ============================================  ===================
attempt  nets taken up before it                       violations after it
=======  ============================================  ===================
1        every signal net (47,489), routed afresh       1
2        24 nets whose guides cross the violation       1
3        46 nets, window 5 um                           1
4        143 nets, window 15 um                         1
5        323 nets, window 30 um                         1
=======  ============================================  ===================

Diagnosis
---------

Against r08 and r09 (161 violations in the shift session), the trunk rule on clock nets only took the ECO's fresh
route to one violation, which, like r09's, does not move with the nets around it. What holds it there was not read
before the machine went down. The ECO stage writes its database with the violation in it and goes on, so a
``make signoff`` would carry it to sign-off's routing and DRC checks unless a later session's fresh route removes
it.

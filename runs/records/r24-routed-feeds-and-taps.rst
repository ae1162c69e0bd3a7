r24's top and r25: feeds on M7, taps round the tiles, far clusters, threshold recovery
=======================================================================================

r24 is ``make signoff`` in a clean checkout of 8bc0d95, with fa50c95, 1c8a0b2 and
9ce5922 pulled in during the tile's global placement (``records/r23-routed-clock-balance.rst``
and ``runs.rst``). The session before this one stopped it in the top's global route.
In this session the checkout was brought to 9027c91 (c2ab517's routed balance of
the clusters inside each gate, and records) and the top was continued with
``make views-top``, make's ``-o`` keeping the tile's routed ECO (``eco_clock.tcl``,
which the tile does not run, is an input of that stage). The top ran from its global
route on; its sign-off was then run by hand in the same checkout
(``signoff run signoff/kidwelly_acq.toml -j 8``). The tile's sign-off folder had been
emptied by a restarted tile sign-off that was stopped, so ``levels`` had no tile run
to read.

r25 is ``make signoff`` in a clean clone of main, started at 9027c91 and restarted
at e3f11ea during the tile's detailed route (every stage before it had the same
inputs, so make took them as built). The commits after e3f11ea were pulled into its
checkout before the stages that read them: 39b1e8a before the tile's routed ECO;
a38619f before the top's tree stage (make was held with SIGSTOP while the top's
placement finished); f014975 before the top's global route; 359394c before the top's
routed ECO. The Makefile did not change after e3f11ea.

What r24's routes showed
------------------------

Read from r24's extracted routes (``6_3_route.spef``), its ECO's clock balance
(``6_4_clock.odb``) and its final database, with OpenSTA at SS, TT and FF:

- Tile 6's scan feeds ran down the spine on M3 and M5, not over the tiles on M7:
  the spans from ``scan_in[164]`` to ``g_tile[6].u_tile/scan_in[20]`` took 136.7,
  125.1 and 113.6 ps at SS (27.6 to 31.6 fF, 85 to 96 ps of slew), and the path
  missed setup by 126.2 ps before the ECO. In r21's route the same span ran on M7
  at x 144.2 um. The router's first call assigned layers by resistance; the
  incremental route after the repair does not unless its own call says so.
- ``g_row[2]``'s gate was tapped from ``wire9993`` 95 um west of it across tile 4.
  A tile leaves the top only M7, north to south, so the wire went round through a
  row gap on M4 and M5: 130.6 ps at SS from the tap to ``clkbuf_top_hop_7``, whose
  input reached 228.3 ps of slew at TT. The routed balance found the gate 69.2 ps
  late with no pad to take off; hold from the centre stage into row 2 missed by
  31.4 ps at FF (98 ps between the two clocks).
- The gather and centre clusters hung up to 73 um from the ``BUFx12f`` and
  ``BUFx6f`` buffers of the long-wire repair (18 nets on r24's tree, 20 in r23's
  final): 80 clock pins over 60 ps at TT at sign-off, the worst
  ``u_gather.feed_data[3]`` at 93.0 ps.
- ``u_gather.feed_data[158]`` sat alone on ``wire10027``'s net beside another
  cluster's buffer; the routed balance leaves such a cluster alone, and the
  register came 99.1 ps before the port registers' mean at SS.
- The routed balance measured 441 sinks, 321 more than 10 ps off, and left 123 off
  after 187 pads; 72 late sinks had no pad to take off, most of them clusters of the
  gather and centre gates 40 to 71 ps after their gate's mean.

Changes
-------

========  ==================================================================================
commit    change
========  ==================================================================================
c6ee66b   a register cluster whose farthest register lies more than a cluster's span from
          its driver gets its own buffer at its centre (r24's tree: 63 nets and 154 leaf
          buffers, from 44 and 135)
e3f11ea   the routed ECO ends with a session that swaps each combinational cell on a path
          that misses setup at SS to its SLVT twin while hold stays at the margin
          (``eco_vt.tcl``); on r23's ECO database 18 cells, setup -34.3 to -2.9 ps, hold
          unchanged at -0.4 ps. A first version swapped registers too and read 1,550 ps
          of miss at the endpoint it swapped; registers keep their threshold now
39b1e8a   the slew session also buffers the hold misses that the ECO's route left (on
          r23's ECO database, unrouted: -0.4 to +0.8 ps)
a38619f   no gate tap that only a sideways wire across a tile or SRAM reaches, and tap
          repeaters along a route with one bend; the routed balance measures a gate's
          clusters against its latest cluster as far as the gate's pads and lead allow
          (dry run on r24's routes: 34 late sinks, from 72)
f014975   the top's global routes take 1% of the nets as critical for resistance-aware
          layers, and every incremental route passes the level's arguments (a global
          route of r24's tree so put the tile 6 feed spans on M7, 122 and 120 um)
359394c   the registers on a nested cluster's first net are padded one by one (dry run
          on r24's routes: 19 registers, feed_data[158] at -117.4 ps, blended)
========  ==================================================================================

r24's top at sign-off
---------------------

::

    SIGNOFF FAIL kidwelly_acq (not signed off): 23 passed; failed: electrical, levels, record;
      open: mutants, slack, clocks

electrical fails only on its pending row, which it found stale (no pin over a
limit; the row is gone); levels because the tile's sign-off folder held no run; the
record because it still holds r08's figures. DRC (266 of 1,326 windows), LVS,
gate-level simulation, equivalence, IR and routing pass.

====================  =======================================  ==============================================
check                 r23 (sign-off)                           r24 (sign-off)
====================  =======================================  ==============================================
setup, SS, func       -13.6 ps, 2 endpoints (tap_data)         -16.0 ps, 1 endpoint (scan_in[164] to tile 6)
output setup, SS      -34.3 ps, scan_out[214]                  met
hold, FF              -0.4 ps, 1 endpoint                      -31.4 ps, 1 endpoint (centre to g_row[2])
hold, TT              met                                      -14.0 ps, the same endpoint
port skew, SS         97.3 ps (17 of 1,622 over 50 ps)         99.1 ps (3 of 1,621), u_gather.feed_data[158]
port skew, TT, FF     77.2, 65.2 ps                            76.6, 62.1 ps
clock-pin slew, TT    106.3 ps (146 of 5,730 over 60 ps)       93.0 ps (80 of 5,730)
slew, SS              1 pin, 322 ps (limit 320)                none over (electrical clean)
LVS, gatesim, equiv   pass                                     pass
====================  =======================================  ==============================================

The flow's own final report agreed: setup -17.7 ps (TNS -19.6 ps), hold -31.4 ps at
FF on one endpoint, 43,834 cells. The project's clock-slew check (``clock_slew.tcl``)
on r24's final top at TT found 51 of 9,881 clock pins over 80 ps, the worst
``clkbuf_top_hop_7/A`` at 228.3 ps, then the centre's clusters at 82 to 91 ps.

r25
---

The tile (35,184 cells) gave **SIGNOFF PASS acq_tile** with all 27 checks: setup
+37.2 ps at SS, hold +10.0 ps at FF, port skew 36.7 ps at SS (30.8 at TT, 27.8 at FF),
clock-pin slew 47.1 ps at TT, 7.24 mW at TT, record passing. Its routed ECO found no
setup miss, so the threshold session changed nothing. The project's own checks, run
by their make targets on the final tile while the top went on, all pass:
four-state, scan shift (24 chains, 5,401 flops), chains, bit slices (2,016
registers, none moved), SLVT (16.8%), clock slew at SS, TT and FF in both modes
(worst margins 4.9, 19.7 and 21.4 ps) and floorplan.

The top's tree stage settled all 161 sinks within 10 ps (worst -9.7 ps) with 143
leaf buffers on 71 nets. At global route, after repair: setup -6.2 ps at SS (TNS
-58.6 ps), hold +3.7 ps at FF, against r24's -48.6 ps and -32.5 ps. The detailed
route ended with 2 violations, a short between ``scan_feed_7_out_3_1_net8701`` and
VSS on M6 at y 251.3 um, inside tile 5's outline just below its north edge; before
the routed ECO, on the extracted routes: setup -34.2 ps at SS, hold -28.3 ps at FF
(r24: -91.3 and -44.3 ps). The routed balance measured 426 sinks, 303 more than 10
ps off, took 7 registers of nested clusters one by one, and added 526 pads and took
24 off, with 17 late sinks left. Measured again on its own route, it left 160 of 427
sinks more than 10 ps off, but now 138 of them late (worst +52.3 ps, blended, the
first buffer below ``u_feeder.g_plane[1]``'s gate), and the extracted timing got
worse: setup -69.3 ps at SS, hold -42.3 ps at FF. A dry run of the balance on that
route (``ECO_CLOCK_DRY_RUN``) found 21 sinks more than 10 ps late, the worst the
feeder plane 1 gate at +50.1 ps with no pad before it, then ``u_gather``'s gate at
+29.9 ps with three, and the clusters of ``g_row[3]``'s gate 12 to 26 ps after their
gate (that gate has no pad before it, so its clusters were measured against its
mean). The late sinks are thus gates with no pad to take off and clusters later
than a gate that has none to give. The pads themselves came slow: read with
OpenSTA on the same extraction, r25's 526 pads took 20.7 ps at SS (18.5 to 33.2)
and 11.3 ps at FF (10.3 to 18.3) from input to output on the mean, 20 ps blended,
against the 17 ps planned for each, so a sink given six pads came some 20 ps late.
d0c5d6a plans 20 ps a pad. This is the third routed balance (after d1bc785's and
c2ab517's).

The ECO's hold session then added 1,398 cells (3,263 nets to route again). Its first
detailed route stopped on a pin with no access point
(``u_fit.u_mac.bits_left[7]/SI``, DRT-1231); the session removed that net's wires and
started the route again, as ``eco_route`` does, and r25 was stopped there, in that
second route, so that the session could land with the machine quiet for CI. Its
checkout stays at 359394c, and its stages up to the routed clock balance
(``6_4_clock.odb``) are kept; the ECO's make target starts again from the balance.

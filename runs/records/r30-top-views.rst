r30: the top's timing views, hand-off netlist and constraints from an empty build folder
==========================================================================================

``make -j2 signoff`` on a clean checkout of 17c89c9 stopped at the top's timing
views with ``no setup path measured from rst_cfg_n (rise)``, so the top was never
signed off. r30 ran the same target from an empty build folder and met two more
faults behind the first one. All three are in the top's hand-off views, which no
run had reached since 46d24d9: r28 and r29 were stopped in the routed ECO.

What changed
------------

=========  ==========================================================================
commit     change
=========  ==========================================================================
38e48f2    ``abstract_liberty.tcl`` measures each input's checks per capture clock,
           counts an end bounded by ``set_max_delay`` (the top's resets) when it
           ends on a register's setup or hold, and rewrites each arc by its related
           pin. ``flow/tests/timing_view.py`` writes the views of a 13-cell stand-in
           with the top's clocks and reset bounds in ``make ci``.
23a8833    ``final.tcl`` renames a net that has an instance's name. The clock port's
           ``BUFx16f`` and its net were both ``clock_port_drive``, and OpenSTA's
           SPEF reader took the net's inner nodes for the buffer's pins (120
           warnings in the hand-off load check).
c993aef    ``views_sta.tcl`` loads all three corners, as ``views_sdc.tcl`` does. The
           hand-off constraints name each corner's tile library in the derate of the
           tiles' views, and the check had loaded SS alone (4 warnings,
           ``library 'acq_tile_tt' not found``).
=========  ==========================================================================

How it ran
----------

r30 is a fresh clone of 17c89c9 (``/var/cache/kidwelly/r30``) with an empty build
folder, started with ``make -j2 -k signoff``. ``abstract_liberty.tcl`` of 38e48f2
was put in before any view stage ran, and 38e48f2 was then pulled. The first pass
stopped at ``views-top``. make was started again at 23a8833, which rebuilt both
levels from their final stage on. The tile's abstract and timing views came out
the same, so the top's earlier stages were kept. It stopped at ``views-top``
again. c993aef's load check then passed by hand
(``make views-top``), and make was started a third time. It was stopped in the
tile's second sign-off, because the top's whole sign-off could not have finished
in this session, and the top's timing, layout and deck checks were run alone
(``signoff run --only timing,layout,decks``).

The timing views
----------------

The script of 17c89c9 and of 38e48f2 were both run on r30's top, at SS, on the
global-route database (wires from placement) and on the detailed route with its
extracted parasitics::

    17c89c9   Error: abstract_liberty.tcl, 167 timing view: no setup path measured from rst_cfg_n (rise)
    38e48f2   timing view: 7222 checks measured again, largest change 115.11, 1806 slew budgets written

On the final database make wrote all three corners (largest change 115.1, 94.4 and
82.4 ps at SS, TT and FF), and the load check read 7,832 arcs in each. The tile's
three views from both scripts are the same to the byte.

The top in r30
--------------

=======================  ===============  ===============  ===============================
stage                    setup (SS)       hold (FF)        notes
=======================  ===============  ===============  ===============================
global route             -32.3 ps         +4.2 ps
detailed route           n/a              n/a              6 violations (r28, r29: 23)
routed balance, before   -37.5 ps         -25.9 ps         extracted, 314 of 422 sinks off
routed balance, after    -59.4 ps         -14.1 ps         322 pads, 109 of 423 sinks off
final                    +0.3 ps          +1.6 ps          43,065 cells, 6 violations
=======================  ===============  ===============  ===============================

The six violations are three M6 shorts at y 251.27 um, where three scan feeds
(``scan_feed_6_in_2_2``, ``scan_feed_6_in_21_2``, ``scan_feed_7_out_3_1``) meet
VSS and the obstruction over the tiles at x 120.4, 142.1 and 217.7 um. The routed
ECO routes those feeds again in each session. While it did so, the balance and the
slew rounds ended on 329 and 341 violations, 288 of them on
``scan_feed_7_out_3_1`` over tile 5, and the hold session's route came back to the
same six.

Flat timing (23a8833's netlist and SPEF) fails in every mode and corner::

    flat timing: FAIL mode func corner SS, setup WNS -0.4 ps, hold WNS -0.3 ps
    flat timing: FAIL mode func corner TT, hold WNS -0.5 ps
    flat timing: FAIL mode func corner FF, hold WNS -2.8 ps
    flat timing: FAIL mode shift corner SS, hold WNS -0.3 ps
    flat timing: FAIL mode shift corner TT, hold WNS -0.5 ps
    flat timing: FAIL mode shift corner FF, hold WNS -2.8 ps

The setup miss is ``tap_data[1191]`` into ``u_capture.g_plane[3].plane_q[198]``.
The worst hold is ``g_row[0].u_row.feed_data[144]`` into
``g_row[1].u_row.feed_data[8]``. On the first pass's netlist, with the clock port's
net misread, flat timing had failed in ``func`` at SS alone (setup -1.5 ps). The
hand-off load check reads setup -8.5 ps and hold +0.6 ps in ``func`` at SS, and
+122.6 and +0.6 ps in ``shift``.

Sign-off's timing, layout and deck checks
-----------------------------------------

``signoff run signoff/kidwelly_acq.toml --only timing,layout,decks -j 12`` on
r30's final top, after the hand-off views, took 25 minutes::

    FAIL  slack        setup/func/SS: -0.008673 ns, scan_in[160] to g_tile[6].u_tile/scan_in[16]; 12 of 14902 endpoints miss
                       hold/func/FF and hold/shift/FF: -0.003784 ns, g_tile[2].u_tile/rep_valid to g_report[1].u_report.rep_valid
    FAIL  lvs          1 shorts: VSS to scan_feed_6_in_21_2_net9636 to scan_feed_6_in_2_2_net9645 to scan_feed_7_out_3_1_net9887
    FAIL  routing      3 shorts on M6 and V6 at y 251.280 um (8 rule markers)
    FAIL  clocks       port_skew/func/SS/clk_core: 0.052472 ns (at most 0.05), 1 of 1621 port registers over
    SIGNOFF FAIL kidwelly_acq (not signed off): 12 passed; failed: routing, lvs, slack, clocks

DRC, electrical, grid, macros, placement, power, IR drop, corners, parasitics,
exceptions, constrained and sdc passed. Power reads 48.0 mW against r27's 104.5 mW
in ``runs/signoff.csv``. The cause was not looked into, and the record check did
not run. The four misses are listed in ``signoff/pending`` with these figures.

The tile
--------

::

    SIGNOFF PASS acq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +38.1 ps at SS, hold +9.5 ps at FF, 7.23 mW at TT and 195,250 um of wire, in
the first pass. These are not r29's figures (+33.5 ps, +9.3 ps, 195,961 um),
although no input of the tile had changed, and the record check passed them within
2%. This run was on another machine than r29's. All seven own checks passed.

What was not checked
--------------------

- The top's whole sign-off. Only its timing, layout and deck checks ran, outside
  make, and the function, logic and project checks did not run on r30's top.
- The project's own checks on the top (``make checks-kidwelly_acq``), which wait
  for ``views-top``.
- The values of the top's timing views against flat timing. On the global-route
  database the model gave ``scan_en`` a hold of 66.4 ps to ``clk_core``, from the
  tiles' scan-enable pins, where ``target_clk_delay`` leaves out the tile's clock
  tree delay. The measured value came from the worst check by slack, a flop in
  ``u_capture`` (-145.0 ps). The arcs of ``scan_en`` to ``clk_cfg`` hold a
  cross-clock offset of about -2,000 ps in the model and in the measurement alike.

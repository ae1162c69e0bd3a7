r29: the release target from an empty build folder, and flat timing that fails
================================================================================

``make -j2 -k signoff`` used to end with status 0 whatever the sign-off command and
flat timing found. The sign-off runs sat behind make's ``-`` prefix, and
``flat_timing.tcl`` wrote negative slack to its summary without failing. r27's flat
timing (setup -19.7 ps at SS, hold -0.5 ps at FF) had ended with status 0.

What changed
------------

=========  ==========================================================================
commit     change
=========  ==========================================================================
858608a    ``signoff-run-tile`` and ``signoff-run-top`` run the sign-off command and
           keep its log whatever the verdict, so that the top's still runs after a
           failing tile. ``signoff-tile`` and ``signoff-top`` fail unless the log
           ends in ``SIGNOFF PASS``. ``flat_timing.tcl`` fails, naming the mode, the
           corner and the worst slack, on negative setup or hold slack or on a check
           with no path timed, after it has written its summary.
           ``check-flat_timing`` runs every mode and corner and fails at the end.
           ``checks-selftest`` gives it the top's constraints with a 100 ps
           ``clk_core`` period.
2986d28    Interface specification only (acknowledge bound, time of a search).
=========  ==========================================================================

How it ran
----------

r29 is a fresh clone of main at a1e96e9 (``/var/cache/kidwelly/r29``) with an empty
build folder, started with ``make -j2 -k signoff``. It carries the flow of r28 and
the make targets from before 858608a. The top runs on 12 threads.

The tile
--------

::

    SIGNOFF PASS acq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +33.2 ps at SS, hold +9.7 ps at FF, port skew 35.2 ps at SS, clock-pin slew
49.08 ps at TT, 7.24 mW at TT and 0.26% IR drop, the figures of r26 and r28 to the
digit, in one run from an empty build folder with no restart and no commit pulled
in. All seven own checks pass.

The top
-------

The stages through the tree are those of r28 (tree stage setup -146.0 ps at SS,
hold +3.6 ps at FF). The global route reads setup -35.6 ps at SS (TNS -344.4 ps) and
hold +4.2 ps at FF on 42,217 cells (r28: -34.8 ps, 42,223). The detailed route
behaves as r28's did. It went from 1,229 violations to 52 in its first optimization
iterations and then stayed near 50, so the scan-feed shorts over tile 5 are still
there. It ended on 23 violations after 64 iterations.

Flat timing on a bad input
--------------------------

No finished top existed on this machine, so the self-test ran on a stand-in top:
the netlist written from r29's global-route database, with its wires estimated from
placement (``estimate_parasitics -placement -spef_file``), beside r29's final tile,
its views and its other own checks' inputs. ``make checks-selftest`` ran once with
the script from before the mend and once after it (``THREADS=2``).

==================================  ======================================  ==========
flat_timing.tcl                     check-flat_timing on the bad input      selftest
==================================  ======================================  ==========
a1e96e9's, reading ``FLAT_SDC``     ``flat timing: PASS, 1 modes and        8 passed,
                                    corners`` (setup WNS -836.5 ps)         1 failed
858608a's                           ``flat timing: FAIL mode func corner    9 passed,
                                    TT, setup WNS -836.5 ps, hold WNS       0 failed
                                    -28.4 ps``
==================================  ======================================  ==========

::

    selftest: check-flat_timing passed a bad input
    selftest: 8 passed, 1 failed

    selftest: check-flat_timing failed as it should: flat timing: FAIL mode func corner TT, setup WNS -836.5 ps, hold WNS -28.4 ps
    selftest: 9 passed, 0 failed

Each of the eight older cases failed as it should on r29's tile and on the top's
floorplan. The script's fail path had been tried before on a two-flop ASAP7 netlist
in ``sta`` (a 10 ps period failed with status 1, and a netlist with no clock failed
with no path timed).

When r29's detailed route was done (23 violations after 64 iterations, as r28's),
``check-flat_timing`` ran on it with the real constraints (``func`` at SS and FF,
``THREADS=3``, 6 minutes): the top's netlist written from ``6_3_route.odb`` with
that stage's extracted parasitics, beside r29's final tile. It failed at both
corners after writing both summaries::

    flat timing: FAIL mode func corner SS, setup WNS -46.7 ps, hold WNS -28.6 ps
    flat timing: FAIL mode func corner FF, hold WNS -20.1 ps
    flat timing: FAIL, 2 of 2 modes and corners

The routed ECO's balance read setup -52.0 ps at SS and hold -20.1 ps at FF on the
same routes through the tile's views. These figures are from before the routed ECO
and are not the top's result. r29 was stopped in that ECO's balance route, to
land.

What was not checked
--------------------

- Flat timing on a finished top. r29's top was stopped before its final stage, and
  flat timing ran only on its detailed route, in ``func`` at SS and FF.
- ``make signoff`` with 858608a's targets on a whole run. r29 runs the older
  targets. The verdict test was tried on logs ending in each verdict, and
  ``check-flat_timing``'s loop on a stub ``sta`` that failed one corner and crashed
  in another. It ran every corner and failed at the end, naming both.

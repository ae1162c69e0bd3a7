Top first placement
===================

The top was floorplanned from the placed 24-slot tile (90.3 um by 107.9 um) and placed
with the eight tiles as hardened macros from that tile's abstract (commit 37a0fde).
Global placement ran from a copy of the stage script with the macro overlap test mended
as in the following commit and without its unconstrained-endpoint check, which fails at
the top on the 192 tile ``scan_out`` pins and on three reset synchronizer first stages
(they carry a maximum delay but no input delay). ``make place-top`` stops at that check
until both are settled. The die is 250.0 um by 500.0 um. The columns from west to east are the west
strip (12.0 um), the history column (33.25 um), the spine (10.4 um), tile column A
(90.3 um, mirrored), the central channel (11.5 um) and tile column B (90.3 um). Tile
rows are 12.0 um apart and the south band is 26.2 um high.

.. code-block:: text

   die                250.020 x 500.040 um
   macro area           87664.9 um2
   own utilization         14.9 %
   cells                25140
   setup WNS (SS)        36.1 ps
   hold WNS (FF)        -15.7 ps

The worst setup paths run through the search best's 32 x 13 partial products
(+36.1 ps) and the fit's multiply-accumulate carry chain (+43.3 ps). The hold misses are
on the history SRAMs' ``wd_in`` pins with ideal clocks, which the planned SRAM clock
lead is meant to cover. A trial global route in a scratch copy, with the scan tie net
left out, showed no overflow and M3 as the busiest layer at 23.9%. An earlier layout
without a north band overflowed 38,772 times, almost all on scan nets crossing the
tiles, which the north band and the scan pins aligned above tile row 0 removed.

Not run: clock tree, routing, IR drop, and the top's 192 tile ``scan_out`` endpoints,
which have no timing arc until the tile chains are stitched.

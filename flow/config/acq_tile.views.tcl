# Slew budgets of the tile's timing views

# The view's input checks are measured at these slews, and each data budget
# is written as the pin's max_transition, so that the top is held to it.
# Data inputs: the largest slew allowed at setup (ps), by pin pattern; hold is
# measured at zero data slew. The budgets cover the top's slews at the tile
# pins in r26 (SS: feed_data up to 156.6 ps, feed_load 163.6, feed_last 87.1,
# feed_valid 48.7, scan_in 100.2, scan_en 47.1, rst_core_n 115.2; FF: 69.5,
# 88.1, 42.5, 37.5, 72.2, 24.1, 56.5) with a margin.
# TT takes the slow corner's budgets.
set view_slew_budgets {
  SS {feed_data* 170 feed_load 175 feed_last 100 feed_valid 60 scan_in* 115 scan_en 55 rst_core_n 125 tile_id* 10}
  TT {feed_data* 170 feed_load 175 feed_last 100 feed_valid 60 scan_in* 115 scan_en 55 rst_core_n 125 tile_id* 10}
  FF {feed_data* 80 feed_load 100 feed_last 50 feed_valid 45 scan_in* 85 scan_en 30 rst_core_n 65 tile_id* 10}
}
# Clock inputs: the least and largest slew, {min max} (ps). Setup takes the
# capture clock at the least, hold at the largest. r26's top: clk_core at the
# tile pins 21.5 to 32.8 ps at SS, 14.0 to 19.9 at FF.
set view_clock_slews {
  SS {clk_core {20 38}}
  TT {clk_core {12 38}}
  FF {clk_core {12 25}}
}

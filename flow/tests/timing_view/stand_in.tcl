# Timing view stand-in settings
set top stand_in
set macro_libs {}
set routing_layers M2-M7
set clock_routing_layers M4-M7

# floorplan
set start_utilization 0.53
set die_width 142.938
set die_height 133.920
set core_margin 2.16
set macro_keepout 2.16
set macro_gap 1.08
set pin_layers {M3 M5}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# the global route's slew is mended from 80% of the limit, because a fifth of the pins over it
# once routed stood between 280 and 320 ps on the global route (tile-route-4)
set route_slew_share 0.8

# eco
# the ECO mends the tile's nets at their drivers alone. its buffers beside groups of loads split
# the tile's test enable nets, and the router then stopped at a scan enable pin it could not reach
# (DRT-1231, run tile-eco-6). the one net that no driver closes is split by the mend stage (run
# tile-mend-3)
set eco_slew_mend driver

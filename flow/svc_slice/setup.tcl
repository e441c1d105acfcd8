set design svc_slice
set macros {fakeram_256x64 fakeram_32x46 fakeram7_256x32 fakeram7_64x28}
set blocks {}

# floorplan targets
set utilization 0.54
set aspect [expr {119.0 / 108.0}]
set core_margin 1.08
set halo 2.0
set cache_channel 20.0

# routing
set min_layer M2
set max_layer M6
set pin_layer M5

# placement
set flow_case {}
set free_modes {}
set async_ports {}
# cells with a site of padding each side fill 67% of the free area
set place_density 0.72
# Timing-driven placement spent 34 minutes in its first timing pass at this size, so the slice is placed for
# routability.
set place_modes {-routability_driven}
# On the placed slice of 25550ef, ten repair passes took the worst slack from -717 to -105 ps in 15 minutes.
set repair_effort {-repair_tns 100 -max_passes 10}

# scan chains
set scan_kept_out {}
set scan_synchronizer {*_sync.stage*}
set port_buffer BUFx4_ASAP7_75t_R

# clock tree
# Hold is repaired with 10 ps to spare beyond the uncertainty, because the top is timed from the slice's views and
# hold inside a slice can read worse in flat timing of the strip than in the slice alone.
set hold_margin 10
set hold_buffer_percent 20
# Hold buffers may cost setup slack, which the routed repair then takes back.
set hold_repair_options {-allow_setup_violations}

# routing
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_repair_effort {-repair_tns 100 -max_passes 5}
set route_setup_repair 1
# At global route, hold repair spent 40 minutes to take the worst miss from -152 to -111 ps on scan inputs
# between gated and free branches of the tree, so the slice leaves the rest to the tree and the routed ECO.
set route_hold_repair 0

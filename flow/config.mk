# Flow settings by stage

# floorplan
export CORE_UTILIZATION = 0.54
export CORE_ASPECT = 1.5
export MACRO_CHANNEL = 10
export MACRO_HALO = 2.16

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 16

# routing
export ROUTING_LAYERS = M2-M7

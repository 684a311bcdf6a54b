# Settings that meet the floorplan targets
export CORE_UTILIZATION = 62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

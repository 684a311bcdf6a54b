# Settings that route on M8 and M9 and start too full
export CORE_UTILIZATION = 70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9

# Flow settings that break the floorplan targets

CORE_UTILIZATION ?= 60
MACRO_CHANNEL ?= 60
MAX_ROUTING_LAYER ?= met5

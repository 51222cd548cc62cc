# Deliberate test bug: flow settings that route signals on TopMetal2, which
# the chip grid owns. flow/check_floorplan.py must fail when FLOW_SETTINGS
# points here.
include flow/config.mk
export MAX_ROUTING_LAYER = TopMetal2

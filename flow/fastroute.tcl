# routing capacity
# Pin access needs the lower layers only, so M4 to M7 keep more of their tracks for the global router.
# The stock 25% on every layer overflowed the lane channels, where the lane and repacker buses meet.
# The adjustments are set here, ahead of global routing, so that placement is not changed by them.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# setup margin of the global route stage's repairs
# On trial 18 the extracted net capacitance scatters around the fitted layer values (0.80 to 1.16 of
# the estimate, 10th to 90th percentile), and the repair leaves exactly the nets in the upper tail on
# the worst routed paths, 30 ps past the estimate with the fitted values.
set ::env(SETUP_SLACK_MARGIN) 20

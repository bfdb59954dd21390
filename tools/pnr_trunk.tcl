# TRUNK LAYERS
# set_net_routing holds the trunk's nets to Metal5 and gives them a length bound, which
# also routes them ahead of the signal nets in global and detailed routing.
set_net_routing -layers Metal5 -max_length 1000 $plan_trunk_nets

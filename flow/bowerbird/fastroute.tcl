# LAYER ADJUSTMENTS
# M2 to M5 keep the platform's quarter back for pin access and vias. M6 and M7 hold no cell pins and
# keep nothing back: the router takes M7 for a transition layer (its default via is wide) and halves
# its capacity over every M6 strap of a slice, and with a tenth held back as well the strap rows had
# no vertical capacity left, so the west and east ports could not cross them (top-grt-5). A region
# adjustment that kept a tenth in the spine alone raised the reported M6 and M7 capacity sixfold and
# is not used.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

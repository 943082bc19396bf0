# Before global routing

# Move demand off M2 and M3
# The bands' cells and the rails' via stacks crowd M2 and M3, while M4 to M7 were at 2% to
# 24% of their resources (top-grt-8), and detailed routing spent most of its time on M2
# and M3 violations beside the straps. The adjustments are set here rather than at the
# floorplan, so that global placement does not inflate cells for them.
foreach {layer adjustment} $::env(FGU_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Array B: the top's hooks, and the routing layers of single nets for B's own clock trunk
source [file join [file dirname [info script]] top_hooks.tcl]

# Routing layers of single nets, which the placer-router's routers and repairs keep to
proc ::keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

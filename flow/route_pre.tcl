# Global route settings

# Pass the congestion settings to every incremental route. Each call of global_route
# resets them, and the flow's incremental routes give neither, so they would run fifty
# congestion iterations and then stop on the overflow that this pass allows.
if { [info commands ::global_route_flow] eq "" } {
  rename ::global_route ::global_route_flow
  proc ::global_route { args } {
    if { "-end_incremental" in $args } {
      lappend args -allow_congestion -congestion_iterations 3
    }
    return [::global_route_flow {*}$args]
  }
}

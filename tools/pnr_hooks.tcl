proc hook_setup {} {
  set_effort normal
  # FLOW_PORT_BUFFERS=keep: a buffer alone behind an input port is never taken out by a repair
  if {[info exists ::env(FLOW_PORT_BUFFERS)] && $::env(FLOW_PORT_BUFFERS) eq "keep"} {
    set_opt_config -keep_port_buffers 1
  }
}

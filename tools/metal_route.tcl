# ROUTER STEPS OF THE METAL-ONLY PATCH
# The layout tool's own commands and options, for flow/metal_route.tcl and
# flow/metal_finish.tcl.

# New wire of the changed nets below met4; the nets' kept wire stays where
# it is.
proc keep_layers {names layers} {
  foreach name $names {
    set_net_routing -layers $layers [get_nets $name]
  }
}

# The router's own antenna cure is left out, because its bridges climb to
# met4.
proc route_changed_nets {drc_report} {
  detailed_route -verbose 1 -skip_antennas -output_drc $drc_report
}

proc wiring_faults {} {
  return [check_wiring]
}

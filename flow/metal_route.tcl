# DESIGN
# A scratch session from the patched DEF, since the router does not start
# from the saved database here.
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set changed [dict create]
set names [open $::env(PATCH_NETS)]
foreach name [split [string trim [read $names]] \n] {
  dict set changed $name 1
}
close $names

# HELD WIRES
# Every other net becomes special, and its wire special wire, which the
# router keeps and routes round. Routed as ordinary wire, neighbours and clock
# trunks would move.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held, $shapes shapes"

# DIODES
# Spare diodes chosen by a trial route, each joined to its net.
if {[file exists $::env(ROUTE_DIODES)]} {
  set choices [open $::env(ROUTE_DIODES)]
  foreach line [split [string trim [read $choices]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line diode_name net_name
    set diode [$block findInst $diode_name]
    [$diode findITerm DIODE] disconnect
    [$diode findITerm DIODE] connect [$block findNet $net_name]
    puts "metal_route: $diode_name joins [string map {\\ {}} $net_name]"
  }
  close $choices
}

# ROUTE
# The changed nets keep the wire left after the cut and gain their new
# branches on met1 to met3.
source $::env(ROUTE_STEPS)
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: no net $name"
  }
}
keep_layers [lmap name [dict keys $changed] {string map {\\ {}} $name}] met1-met3
# met4 stays the top layer, so that the enable keeps its met4 trunk, and
# the changed nets are asked to keep their new wire below it.
set_routing_layers -signal met1-met4
global_route -allow_congestion
route_changed_nets $::env(ROUTE_DRC)

# ANTENNAS
# A changed net that broke the antenna rule in a trial route takes a free
# spare diode of the patch's own cluster, the one nearest its loads, before
# this route. A diode joined after the route has the net routed anew
# without its met4 trunk.
proc spare_diodes {} {
  global block changed
  set diodes {}
  foreach inst [$block getInsts] {
    if {![string match spare_c*_diode_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    if {[string match spare_c*_tie_lo [$net getName]] && [dict exists $changed [$net getName]]} {
      lappend diodes $inst
    }
  }
  return $diodes
}

set violating {}
foreach name [dict keys $changed] {
  if {[check_antennas -net [string map {\\ {}} $name]] > 0} {
    lappend violating $name
  }
}
set choices [open $::env(ROUTE_DIODES_OUT) w]
set free [spare_diodes]
foreach name $violating {
  set net [$block findNet $name]
  set best NULL
  set best_distance 0
  foreach diode $free {
    lassign [$diode getLocation] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    puts "metal_route: FAIL [string map {\\ {}} $name] breaks the antenna rule and no spare diode is free"
    continue
  }
  set free [lsearch -all -inline -not -exact $free $best]
  puts $choices "[$best getName] $name"
  puts "metal_route: [string map {\\ {}} $name] breaks the antenna rule; [$best getName] is free\
    [expr {$best_distance / 1000.0}] um from a load"
}
close $choices

# CHECKS
set opens [wiring_faults]
set antennas [check_antennas -report_file $::env(ROUTE_ANTENNAS)]
puts "metal_route: $opens wiring faults, $antennas antenna violations, [llength $violating] changed nets with antenna violations"
# The held nets' special wire is dropped before the DEF is written, since
# only the changed nets are taken from it.
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $::env(ROUTE_OUT)
puts "metal_route: done"

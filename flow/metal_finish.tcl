# DESIGN
# The patched layout, rebuilt from its DEF with the routed nets spliced in.
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(FINISH_DEF)
set block [ord::get_db_block]

# dont_touch of the patched database
set protected_list [open $::env(PATCH_DONT_TOUCH)]
set count 0
foreach line [split [string trim [read $protected_list]] \n] {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "metal_finish: no $kind $name"
  }
  $object setDoNotTouch 1
  incr count
}
close $protected_list
puts "metal_finish: dont_touch on $count objects"

# CHECKS
source $::env(ROUTE_STEPS)
set opens [wiring_faults]
set antennas [check_antennas]
puts "metal_finish: $opens wiring faults, $antennas antenna violations"
if {$opens || $antennas} {
  error "metal_finish: the patched layout has wiring faults or antenna violations"
}
write_db $::env(FINISH_ODB)
puts "metal_finish: done"

# DESIGN
read_db $::env(PATCH_BASE_ODB)
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc say {args} {
  puts "metal_patch: [join $args]"
}

proc fail {args} {
  global failures
  puts "metal_patch: FAIL [join $args]"
  incr failures
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_constant {inst} {
  return [string match *__conb_* [[$inst getMaster] getName]]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Liberty function of a cell's output as a Tcl expression over $value(PIN).
set cell_functions [dict create]
proc cell_function {inst} {
  global cell_functions
  set master [[$inst getMaster] getName]
  if {![dict exists $cell_functions $master]} {
    set function ""
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
      if {[get_property $lib_pin direction] eq "output"} {
        set function [get_property $lib_pin function]
      }
    }
    if {$function eq ""} {
      error "metal_patch: $master has no output function"
    }
    set function [string map {* && + ||} $function]
    regsub -all {\m([A-Z][A-Z0-9_]*)\M} $function {$value(\1)} function
    dict set cell_functions $master $function
  }
  return [dict get $cell_functions $master]
}

# Value of a net under the given leaf values and forced nets.
proc net_value {net} {
  upvar #0 leaf_values leaf_values
  upvar #0 net_values net_values
  set name [$net getName]
  if {[info exists net_values($name)]} {
    return $net_values($name)
  }
  if {[info exists leaf_values($name)]} {
    return $leaf_values($name)
  }
  set driver [driver_of $net]
  set inst [$driver getInst]
  array set value {}
  foreach iterm [input_iterms $inst] {
    set value([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
  }
  set result [expr [cell_function $inst] ? 1 : 0]
  set net_values($name) $result
  return $result
}

# Combinational cells and leaf nets behind a set of nets, up to registers,
# ports and tie cells.
proc fanin_cone {nets} {
  set gates [dict create]
  set leaves [dict create]
  set queue $nets
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]] || [is_constant [$driver getInst]]} {
      dict set leaves $name $net
      continue
    }
    set inst [$driver getInst]
    dict set gates [$inst getName] $inst
    foreach iterm [input_iterms $inst] {
      lappend queue [$iterm getNet]
    }
  }
  return [list $gates $leaves]
}

# Register input pins and ports reached from an input pin through
# combinational cells.
proc fanout_ends {iterm} {
  set ends [dict create]
  set queue [list $iterm]
  set seen [dict create]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    if {[is_register $inst]} {
      dict set ends "[$inst getName]/[[$pin getMTerm] getName]" 1
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend queue $load
      }
    }
    foreach bterm [$net getBTerms] {
      dict set ends "port [$bterm getName]" 1
    }
  }
  return [dict keys $ends]
}

# Routing layers and vias of a net's wire.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# DROP REGISTERS
# The binary count and its Gray copy, found by the nets that their outputs
# drive.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  if {[regexp {^u_bin_packer\.drop_(count|gray)\[(\d+)\]$} [plain [[$q getNet] getName]] -> kind bit]} {
    dict set registers $kind $bit $inst
  }
}
foreach kind {count gray} {
  if {![dict exists $registers $kind] || [dict size [dict get $registers $kind]] != 16} {
    error "metal_patch: the drop $kind registers are not 16"
  }
}
set count_outputs [dict create]
set register_d [dict create]
set register_q [dict create]
dict for {kind bits} $registers {
  dict for {bit inst} $bits {
    set q [[$inst findITerm Q] getNet]
    dict set register_q [$q getName] $inst
    dict set register_d [$inst getName] [[$inst findITerm D] getNet]
    if {$kind eq "count"} {
      dict set count_outputs $bit $q
    }
  }
}
say "registers: 16 count and 16 Gray flip-flops of the drop counter"

# Their next-state logic.
lassign [fanin_cone [dict values $register_d]] cone_gates cone_leaves
say "next-state cone: [dict size $cone_gates] cells, [dict size $cone_leaves] leaf nets"

# LOAD ENABLE
# A net of the cone is the load enable if every register holds its value
# while the net is 0, and takes a value that follows from the register
# outputs alone while it is 1, on random values of every leaf. Of such nets
# the one nearest the registers is taken.
expr {srand(1301)}
proc register_inputs {} {
  global register_d
  set values {}
  dict for {name d} $register_d {
    lappend values [net_value $d]
  }
  return $values
}

proc is_load_enable {net samples} {
  global cone_leaves register_q
  upvar #0 leaf_values leaf_values
  upvar #0 net_values net_values
  for {set sample 0} {$sample < $samples} {incr sample} {
    array unset leaf_values
    array unset net_values
    dict for {name leaf} $cone_leaves {
      set leaf_values($name) [expr {int(rand() * 2)}]
    }
    set outputs {}
    dict for {qname inst} $register_q {
      lappend outputs $leaf_values($qname)
    }
    set net_values([$net getName]) 0
    if {[register_inputs] ne $outputs} {
      return 0
    }
    array unset net_values
    set net_values([$net getName]) 1
    set loaded [register_inputs]
    if {$loaded eq $outputs} {
      return 0
    }
    dict for {name leaf} $cone_leaves {
      if {![dict exists $register_q $name]} {
        set leaf_values($name) [expr {int(rand() * 2)}]
      }
    }
    array unset net_values
    set net_values([$net getName]) 1
    if {[register_inputs] ne $loaded} {
      return 0
    }
  }
  return 1
}

set enables {}
set candidates [dict values $cone_leaves]
dict for {name gate} $cone_gates {
  lappend candidates [output_net $gate]
}
foreach net $candidates {
  if {[dict exists $register_q [$net getName]]} {
    continue
  }
  if {[is_load_enable $net 8] && [is_load_enable $net 64]} {
    lappend enables $net
  }
}
set enable NULL
foreach net $enables {
  set behind 0
  set driver [driver_of $net]
  foreach other $enables {
    if {$other eq $net} {
      continue
    }
    set other_driver [driver_of $other]
    if {$other_driver ne "NULL" && $driver ne "NULL"} {
      lassign [fanin_cone [list $other]] other_gates other_leaves
      if {[dict exists $other_gates [[$driver getInst] getName]]} {
        set behind 1
      }
    }
  }
  if {!$behind} {
    if {$enable ne "NULL"} {
      error "metal_patch: two load enables, [$enable getName] and [$net getName]"
    }
    set enable $net
  }
}
if {$enable eq "NULL"} {
  error "metal_patch: no load enable holds all 32 registers"
}
say "load enable: [plain [$enable getName]], driven by [[[driver_of $enable] getInst] getName]\
  ([[[[driver_of $enable] getInst] getMaster] getName]); enables behind it: [llength $enables]"

# Loads of the enable whose logic reaches these registers alone take the
# gated enable. Any other load keeps the enable as it is.
set moved_loads {}
set kept_loads {}
set register_pins [dict create]
dict for {name d} $register_d {
  dict set register_pins "$name/D" 1
}
foreach iterm [$enable getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set ends [fanout_ends $iterm]
  set ours 0
  set others 0
  foreach end $ends {
    if {[dict exists $register_pins $end]} {
      incr ours
    } else {
      incr others
    }
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$ours && $others} {
    error "metal_patch: $pin of the enable reaches the drop registers and other logic"
  }
  if {$ours} {
    lappend moved_loads $iterm
    say "enable load $pin reaches $ours drop register inputs: moves to the gated enable"
  } else {
    lappend kept_loads $iterm
    say "enable load $pin reaches [llength $ends] other register inputs or ports: stays"
  }
}
if {![llength $moved_loads]} {
  error "metal_patch: no load of the enable serves the drop registers"
}

# ALL-ONES DETECT
# A base net is reused only if its cone reaches the count outputs and
# nothing else, and it is the AND of those outputs, checked on every value.
set count_names [dict create]
dict for {bit net} $count_outputs {
  dict set count_names [$net getName] $bit
}
set detect NULL
set detect_bits {}
set detect_gates 0
dict for {name gate} $cone_gates {
  set net [output_net $gate]
  lassign [fanin_cone [list $net]] gates leaves
  set bits {}
  set pure 1
  dict for {leaf_name leaf} $leaves {
    if {![dict exists $count_names $leaf_name]} {
      set pure 0
      break
    }
    lappend bits [dict get $count_names $leaf_name]
  }
  if {!$pure || [llength $bits] <= [llength $detect_bits]} {
    continue
  }
  set is_and 1
  set names [dict keys $leaves]
  for {set code 0} {$code < (1 << [llength $names])} {incr code} {
    array unset leaf_values
    array unset net_values
    set all 1
    set index 0
    foreach leaf_name $names {
      set leaf_values($leaf_name) [expr {($code >> $index) & 1}]
      set all [expr {$all && $leaf_values($leaf_name)}]
      incr index
    }
    if {[net_value $net] != $all} {
      set is_and 0
      break
    }
  }
  if {$is_and} {
    set detect $net
    set detect_bits [lsort -integer $bits]
    set detect_gates [dict size $gates]
  }
}
if {$detect eq "NULL"} {
  error "metal_patch: no base net is an AND of count outputs alone"
}
set missing {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit ni $detect_bits} {
    lappend missing $bit
  }
}
say "reused detect: [plain [$detect getName]] = AND of drop_count bits [lindex $detect_bits 0] to [lindex $detect_bits end]\
  ([llength $detect_bits] bits, $detect_gates cells, checked on all [expr {1 << [llength $detect_bits]}] values)"
if {[llength $missing] != 1} {
  error "metal_patch: the reused detect leaves bits $missing; this patch takes one NAND2 for one bit"
}
set last_bit [dict get $count_outputs [lindex $missing 0]]
say "remaining bit: [plain [$last_bit getName]]"

# REVISION BIT 0
# The tie cell in the cone of the register that drives prdata[0], through
# the port's buffers and inverters.
set prdata [$block findBTerm {prdata[0]}]
set prdata_driver [[driver_of [$prdata getNet]] getInst]
while {![is_register $prdata_driver] && [cell_function $prdata_driver] in {{$value(A)} {!$value(A)}}} {
  set prdata_driver [[driver_of [[$prdata_driver findITerm A] getNet]] getInst]
}
if {![is_register $prdata_driver]} {
  error "metal_patch: prdata\[0\] is not driven by a register"
}
lassign [fanin_cone [list [[$prdata_driver findITerm D] getNet]]] gates leaves
set ties {}
dict for {name net} $leaves {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_constant [$driver getInst]] && [[$driver getInst] isDoNotTouch]} {
    lappend ties [$driver getInst]
  }
}
if {[llength $ties] != 1} {
  error "metal_patch: prdata\[0\] has [llength $ties] protected tie cells in its cone"
}
set tie [lindex $ties 0]
set tie_low [[$tie findITerm LO] getNet]
set tie_high [[$tie findITerm HI] getNet]
if {$tie_low eq "NULL" || [llength [$tie_low getITerms]] < 2} {
  error "metal_patch: [$tie getName] drives nothing from its low output"
}
if {$tie_high ne "NULL" && [llength [$tie_high getITerms]] > 1} {
  error "metal_patch: [$tie getName] already drives a load from its high output"
}
say "revision bit 0: [plain [$tie getName]] low output [plain [$tie_low getName]] moves to its high output"

# GATING POINT
# The gated enable takes the loads found above. An inverted enable would take
# an OR2 with the inverse of the detect, which the cluster also holds.
set gating [list [list $enable 1 $moved_loads]]

# TIMING
# Slews at the slow corner, on wires estimated from the placement.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
source $::env(PATCH_RC)
set slew_limit 1.0
set slew_aim 0.9

# SPARES
# A NAND2 gives "below 0xFFFF" from the reused detect and the last bit. An
# enable takes an AND2 with it, and an inverted enable an OR2 with its
# inverse from an inverter. The cluster nearest the joined pins serves.
proc free_spare {cluster kind index} {
  global block
  set inst [$block findInst "spare_c${cluster}_${kind}_${index}"]
  if {$inst eq "NULL"} {
    return NULL
  }
  foreach iterm [input_iterms $inst] {
    if {![string match spare_c*_tie_lo [[$iterm getNet] getName]]} {
      return NULL
    }
  }
  if {[output_net $inst] ne "NULL"} {
    return NULL
  }
  return $inst
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  global dbu
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

set positive 0
set negative 0
set targets [list [driver_of $detect] [driver_of $last_bit]]
foreach entry $gating {
  lassign $entry net polarity loads
  if {$polarity} {
    incr positive
  } else {
    incr negative
  }
  lappend targets [driver_of $net] {*}$loads
}
if {$positive > 1 || $negative > 1} {
  error "metal_patch: $positive enables and $negative inverted enables to gate; one cluster serves one of each"
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_tie_0$} [$inst getName] -> cluster]} {
    continue
  }
  set cells [dict create nand [free_spare $cluster nand2 0]]
  if {$positive} {
    dict set cells and [free_spare $cluster and2 0]
  }
  if {$negative} {
    dict set cells or [free_spare $cluster or2 0]
    dict set cells inv [free_spare $cluster inv 0]
  }
  if {"NULL" in [dict values $cells]} {
    continue
  }
  set cost 0.0
  foreach target $targets {
    set cost [expr {$cost + [distance [centre $inst] [centre $target]]}]
  }
  dict set clusters $cluster [list $cost $cells]
}
# The detect's drivers are small cells, so each cluster in turn, nearest
# first, has its NAND2 joined to them for a trial estimate, and the first
# whose slews stay within the aim serves.
proc trial_slew {nand} {
  global detect last_bit
  set tie [[$nand findITerm A] getNet]
  set tie_protected [$tie isDoNotTouch]
  $nand setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net} [list A $detect B $last_bit] {
    [$nand findITerm $pin] disconnect
    [$nand findITerm $pin] connect $net
  }
  estimate_parasitics -placement
  set slew 0.0
  foreach net [list $detect $last_bit] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  foreach pin {A B} {
    [$nand findITerm $pin] disconnect
    [$nand findITerm $pin] connect $tie
  }
  $nand setDoNotTouch 1
  $tie setDoNotTouch $tie_protected
  return $slew
}

set ranked [lsort -real -index 1 [lmap {cluster entry} $clusters {list $cluster [lindex $entry 0]}]]
set cluster ""
foreach entry [lrange $ranked 0 4] {
  lassign $entry candidate cost
  set slew [trial_slew [dict get [lindex [dict get $clusters $candidate] 1] nand]]
  say [format "cluster %s: %.1f um from its tie cell to the joined pins, detect slew %.3f ns" $candidate $cost $slew]
  if {$slew <= $slew_aim} {
    set cluster $candidate
    break
  }
}
if {$cluster eq ""} {
  error "metal_patch: no cluster near the detect keeps its slew within $slew_aim ns"
}
set spares [lindex [dict get $clusters $cluster] 1]
set nand [dict get $spares nand]
set tie_net [[lindex [input_iterms $nand] 0] getNet]
dict for {role inst} $spares {
  say "spare: [$inst getName] ([[$inst getMaster] getName]) of cluster $cluster"
}

# LAYERS
# Every net that the patch changes, with the layers of its wire in the base.
set changed [list $detect $last_bit $tie_net $tie_low]
foreach entry $gating {
  lappend changed [lindex $entry 0]
}
if {$tie_high ne "NULL"} {
  lappend changed $tie_high
}
# A net that loses a pin keeps the wire that still joins its other pins,
# and the wire that is cut must lie below met4 (checked when it is cut).
foreach net $changed {
  set layers [wire_layers $net]
  say "layers of [plain [$net getName]]: [expr {[llength $layers] ? [join $layers {, }] : {no wire}}]"
}

# EDIT
# dont_touch comes off the spares, the tie cell and their nets for the
# edit, and goes back on afterwards.
set protected [list $tie {*}[dict values $spares]]
foreach inst $protected {
  $inst setDoNotTouch 0
}
foreach net [list $tie_net $tie_low $tie_high] {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

proc join_pins {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

set not_full [odb::dbNet_create $block u_bin_packer.drop_below_full]
join_pins $nand [list A $detect B $last_bit Y $not_full]
set new_nets [list $not_full]
if {$negative} {
  set full [odb::dbNet_create $block u_bin_packer.drop_full]
  join_pins [dict get $spares inv] [list A $not_full Y $full]
  lappend new_nets $full
}
foreach entry $gating {
  lassign $entry net polarity loads
  set gated [odb::dbNet_create $block "[plain [$net getName]]_below_full"]
  if {$polarity} {
    join_pins [dict get $spares and] [list A $net B $not_full X $gated]
  } else {
    join_pins [dict get $spares or] [list A $net B $full X $gated]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  lappend new_nets $gated
}

if {$tie_high eq "NULL"} {
  set tie_high [odb::dbNet_create $block "[$tie_low getName]_high"]
  [$tie findITerm HI] connect $tie_high
  lappend changed $tie_high
}
foreach iterm [$tie_low getITerms] {
  if {[$iterm getInst] ne $tie} {
    $iterm disconnect
    $iterm connect $tie_high
  }
}

foreach inst $protected {
  $inst setDoNotTouch 1
}
foreach net [list $tie_net $tie_low $tie_high {*}$new_nets] {
  $net setDoNotTouch 1
}
lappend changed {*}$new_nets

# ESTIMATES
# Load, slew at the slow corner and antenna ratio of each changed net before
# routing. The length is the half-perimeter of its pins. The antenna ratio
# takes the whole length on met3 over the gate area of the net, the worst
# case; 400 is met3's limit with no diffusion joined, and the router's check
# of the routed net decides.
estimate_parasitics -placement
set thickness [lindex [[[ord::get_db_tech] findLayer met3] getThickness] end]
set limit 400.0
set table [open $::env(PATCH_TABLE) w]
puts $table "net\tdriver\tloads\tlength_um\tload_ff\tslew_ns\tantenna_ratio"
foreach net $changed {
  set driver [driver_of $net]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set length [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
  sta::with_output_to_variable text { report_net -digits 4 [plain [$net getName]] }
  set load 0.0
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load
  set slew 0.0
  foreach load_pin $loads {
    set slew [expr {max($slew, [get_property [get_pins [plain $load_pin]] slew_max])}]
  }
  set gate_area 0.0
  foreach iterm [$net getITerms] {
    set model [[$iterm getMTerm] getDefaultAntennaModel]
    if {[$iterm isInputSignal] && $model ne "NULL"} {
      set gate_area [expr {$gate_area + [lindex [$model getGateArea] 0 0]}]
    }
  }
  set ratio [expr {$gate_area > 0 ? 2.0 * $length * $thickness / double($dbu) / $gate_area : 0.0}]
  set driver_name [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  puts $table [format "%s\t%s\t%s\t%.1f\t%.2f\t%.3f\t%.0f" [plain [$net getName]] $driver_name [join $loads ,] \
    $length [expr {$load * 1000.0}] $slew $ratio]
  say [format "estimate %s: %d loads, %.1f um, %.2f fF, slew %.3f ns, antenna ratio %.0f (met3 worst case, limit %.0f)" \
    [plain [$net getName]] [llength $loads] $length [expr {$load * 1000.0}] $slew $ratio $limit]
  if {$slew > $slew_limit} {
    fail "[plain [$net getName]] slew [format %.3f $slew] ns over the 1.0 ns limit"
  }
}
close $table

# OUTPUTS
# The changed nets keep their wire for now. Each pin of theirs goes to a
# list, from which the wire that serves only a pin that has left is cut.
set names [open $::env(PATCH_NETS) w]
set pins [open $::env(PATCH_PINS) w]
foreach net $changed {
  puts $names [$net getName]
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      puts $pins [join [list [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
close $names
close $pins
# dont_touch is not carried by the DEF, so its objects are listed for the
# database that is rebuilt from it.
set protected_list [open $::env(PATCH_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $protected_list "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $protected_list "net [$net getName]"
  }
}
close $protected_list
write_db $::env(PATCH_ODB)
write_def $::env(PATCH_DEF)
say "changed nets: [llength $changed], written to $::env(PATCH_NETS)"
if {$failures} {
  error "metal_patch: $failures failures"
}
say done

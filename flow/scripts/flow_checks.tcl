source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# CONSTRAINTS
# A name in the SDC that matches nothing only warns in OpenSTA, so the
# warnings of the read are collected and each one counts as a failure.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|no valid objects|matches nothing)} $line]} { fail "constraint: $line" }
}

source $platform/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} { fail "timing: check_setup reports unconstrained or unclocked paths" }

# MACROS
set core [$block getCoreArea]
set macro_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_insts $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro: $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  set allowed [expr {[[$inst getMaster] getName] eq $macros(master) ? $macros(orientations) : {R0}}]
  if {[$inst getOrient] ni $allowed} { fail "macro: $name is [$inst getOrient], allowed $allowed" }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro: $name is off the manufacturing grid" }
}
foreach first $macro_insts {
  foreach second [lrange $macro_insts [expr {[lsearch -exact $macro_insts $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open] <= 10} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$open > 10} { fail "supply: [expr {$open - 10}] more unconnected supply pins" }
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} { fail "supply: $net has no block pin" }
  # Globally placed cells are not on their rows yet, so the grid is checked
  # alone here and each cell's pins were checked by net above.
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "supply: $net grid: $message" }
}

if {$failures} { error "$failures flow checks failed" }
puts "flow checks passed: [llength $macro_insts] macros"

foreach name {ODB SETTINGS} {
  if {![info exists ::env($name)]} { error "set $name" }
}
read_db $::env(ODB)
source $::env(SETTINGS)

set block [ord::get_db_block]
set design [$block getName]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc um {value} { ord::dbu_to_microns $value }
proc by_x {insts} { lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts }

# PROJECT TARGETS
# Macros stand upright, and each level routes up to the layer its limits give.
set limits_file signoff/$design.limits.toml
if {![file exists $limits_file]} { error "no limits file $limits_file" }
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} { error "no top_layer in $limits_file" }
if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} { error "no top_supply_layer in $limits_file" }
set tech [ord::get_db_tech]
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  $layer getRoutingLevel
}

foreach orientation $macros(orientations) {
  if {$orientation ni {R0 MY}} { fail "settings: macro orientation $orientation is not R0 or MY" }
}
foreach {role orientation} $macros(row) {
  if {$orientation ni $macros(orientations)} { fail "settings: $role macro at $orientation is not among $macros(orientations)" }
}
foreach group {signal_layers clock_layers} {
  set highest [lindex $route($group) end]
  if {[level $highest] > [level $top_layer]} { fail "settings: $group reach $highest, above $top_layer" }
}
if {$power(pin_layer) ne $power(top_layer) || [level $power(top_layer)] > [level $top_supply_layer]} {
  fail "settings: supply pins on $power(pin_layer) and grid to $power(top_layer), limit $top_supply_layer"
}

# OUTLINE AND UTILISATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_list {}
set block_list {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    if {[$master getName] eq $macros(master)} { lappend macro_list $inst } else { lappend block_list $inst }
  } else {
    lappend cells $inst
  }
}
set utilisation [expr {$cell_area / $core_area}]
puts [format "core %.2f x %.2f um, utilisation %.1f%%" [um [$core dx]] [um [$core dy]] [expr {100 * $utilisation}]]
if {$utilisation < $floorplan(utilisation) - 0.01 || $utilisation > $floorplan(max_utilisation)} {
  fail [format "utilisation %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilisation}] \
    [expr {100 * $floorplan(utilisation)}] [expr {100 * $floorplan(max_utilisation)}]]
}
if {$floorplan(style) eq "block"} {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {abs($aspect - $floorplan(aspect)) > 0.02 * $floorplan(aspect)} { fail [format "core aspect %.3f, not %.3f" $aspect $floorplan(aspect)] }
} else {
  # Blocks in one row at R0, with their channels and margins.
  set blocks [by_x $block_list]
  if {[llength $blocks] != $floorplan(block_count)} { fail "[llength $blocks] blocks, not $floorplan(block_count)" }
  set previous ""
  foreach inst $blocks {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { fail "block [$inst getName] is [$inst getOrient], not R0" }
    if {abs([um [$box yMin]] - $floorplan(block_margin)) > 0.3} { fail "block [$inst getName] is not on the south margin" }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {abs($channel - $floorplan(block_channel)) > 0.1} { fail [format "channel of %.2f um before [$inst getName]" $channel] }
    }
    set previous $inst
  }
  if {[llength $blocks]} {
    set west_margin [um [[[lindex $blocks 0] getBBox] xMin]]
    set east_margin [um [expr {[$die xMax] - [[[lindex $blocks end] getBBox] xMax]}]]
    if {min($west_margin, $east_margin) < $floorplan(block_margin) - 0.1} {
      fail "blocks leave less than $floorplan(block_margin) um of margin"
    }
  }
}

# MACROS
# The row must follow the settings from west to east, and each pin edge must
# face a channel rather than another macro's back.
set row [by_x $macro_list]
if {[llength $row] != [llength $macros(row)] / 2} { fail "[llength $row] macros, settings give [expr {[llength $macros(row)] / 2}]" }
foreach inst $row {role orientation} $macros(row) {
  if {$inst eq "" || $role eq ""} break
  set name [$inst getName]
  set is_tag [string match $macros(tag_pattern) $name]
  if {$is_tag != ($role eq "tag")} { fail "macro $name stands where the settings put a $role macro" }
  if {[$inst getOrient] ne $orientation} { fail "macro $name is [$inst getOrient], settings give $orientation" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is [$inst getOrient], not R0 or MY" }
  if {$floorplan(style) eq "block" && [[$inst getBBox] yMin] != [$core yMin]} { fail "macro $name is not flush with the south core edge" }
}
foreach inst $row {
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] eq "R0"}]
  set clear [expr {$facing_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $row {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {$facing_west && [$other_box xMax] <= [$box xMin]} { set clear [expr {min($clear, [$box xMin] - [$other_box xMax])}] }
    if {!$facing_west && [$other_box xMin] >= [$box xMax]} { set clear [expr {min($clear, [$other_box xMin] - [$box xMax])}] }
  }
  if {[um $clear] < $macros(min_channel)} { fail [format "macro [$inst getName] faces %.2f um, less than $macros(min_channel) um" [um $clear]] }
}

# Keep-outs: no row and no cell within the halo of a macro or block.
set halo [ord::microns_to_dbu $macros(halo)]
foreach inst [concat $macro_list $block_list] {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo - 1}]
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax]} {
      fail "row [$row_object getName] lies within the halo of [$inst getName]"
      break
    }
  }
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $ux && $lx < [$cell_box xMax] && [$cell_box yMin] < $uy && $ly < [$cell_box yMax]} { incr inside }
  }
  if {$inside} { fail "$inside cells within the halo of [$inst getName]" }
}

# PINS
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}
set group_bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} { set base $name; set index 0 }
  dict lappend group_bits $base [list $index $bterm]
}
set sides {north west east}
foreach side $sides {
  set previous ""
  foreach group $pins($side) {
    if {![dict exists $group_bits $group]} { fail "no port of group $group"; continue }
    foreach bit [lsort -integer -index 0 [dict get $group_bits $group]] {
      set bterm [lindex $bit 1]
      set box [pin_box $bterm]
      if {$box eq ""} { fail "[$bterm getName] is not placed"; continue }
      set layer [[$box getTechLayer] getName]
      if {[level $layer] > [level $top_layer]} { fail "[$bterm getName] is on $layer, above $top_layer" }
      switch $side {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [$box xMin] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {-[$box yMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [expr {-[$box yMin]}] }
      }
      if {!$on_edge} { fail "[$bterm getName] is not on the $side edge" }
      if {$previous ne "" && $position <= $previous} { fail "[$bterm getName] is out of the table order on the $side edge" }
      set previous $position
    }
    dict unset group_bits $group
  }
}
foreach group [dict keys $group_bits] { fail "port group $group has no side in the settings" }

# POWER
set grid_layers [concat $power(rail_layers) $power(strap_layers)]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no $net_name net"; continue }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {[dict keys $pin_layers] ne [list $power(pin_layer)]} { fail "$net_name pins on [dict keys $pin_layers], not $power(pin_layer)" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks leave small fill patches on the layers they pass.
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} { fail "$net_name has a strap on $layer, outside $grid_layers"; break }
    }
  }
}

# SCAN
# Each chain is followed from its scan input, through this level's flops and
# the blocks' own chains, to its scan output.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
  } elseif {[regexp {^(DFF|SDFL|DLL|DHL)} $master]} {
    fail "[$inst getName] is a $master, which no chain can hold"
  }
}
set block_names [lsort -dictionary [lmap inst $block_list {$inst getName}]]

# The scan inputs and the scan output port that a net reaches, through the
# buffers that placement and repair put on it.
proc scan_loads {net out_port first_block block_in} {
  set loads {}
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} { lappend ends $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SI" || ([$inst getName] eq $first_block && $pin eq $block_in)} {
        lappend loads $iterm
      }
    }
  }
  list $loads $ends
}

proc follow {in_port out_port block_in block_out clock} {
  set net [[$::block findBTerm $in_port] getNet]
  set length 0
  set last ""
  set blocks $::block_names
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} { fail "chain from $in_port breaks after $length flops"; return 0 }
    lassign [scan_loads $net $out_port [lindex $blocks 0] $block_in] next ends
    if {[llength $ends] && ![llength $next]} {
      if {[llength $blocks]} { fail "chain to $out_port skips blocks $blocks"; return 0 }
      if {$last ne "" && [string match $::scan(sync_first) $last]} { fail "chain to $out_port ends on synchroniser stage $last" }
      return $length
    }
    if {[llength $next] != 1} { fail "chain from $in_port has [llength $next] scan loads after $length flops"; return 0 }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set blocks [lrange $blocks 1 end]
      set net [[$inst findITerm $block_out] getNet]
      set last ""
      continue
    }
    set name [$inst getName]
    if {![dict exists $::flops $name]} { fail "chain from $in_port reaches $name, which is no scan flop"; return 0 }
    if {[dict get $::flops $name] ne $clock} { fail "chain from $in_port takes $name of [dict get $::flops $name]" }
    if {[dict exists $::stitched $name]} { fail "$name is on two chains"; return 0 }
    dict set ::stitched $name 1
    incr length
    set last $name
    set net [[$inst findITerm QN] getNet]
  }
  fail "chain from $in_port does not end"
  return 0
}
set stitched {}
set chain_count 0
for {set index 0} {$index < $scan(chains)} {incr index} {
  set length [follow "scan_in\[$index\]" "scan_out\[$index\]" "scan_in\[$index\]" "scan_out\[$index\]" $scan(core_clock)]
  if {$length} { incr chain_count }
  puts "chain $index: $length flops"
}
if {$scan(ring_chains)} {
  set length [follow scan_ring_in scan_ring_out scan_ring_in scan_ring_out $scan(ring_clock)]
  if {$length} { incr chain_count }
  puts "ring chain: $length flops"
}
if {[$block findBTerm "scan_in\[$scan(chains)\]"] ne "NULL"} { fail "more scan inputs than the $scan(chains) chains of the settings" }
set loose [expr {[dict size $flops] - [dict size $stitched]}]
if {$loose} { fail "$loose of [dict size $flops] flops are on no chain" }
puts "chains: $chain_count, flops on chains: [dict size $stitched] of [dict size $flops]"

if {$failures} { error "$failures floorplan checks failed" }
puts "floorplan check passed"

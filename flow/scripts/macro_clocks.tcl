# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net for the build and are
# hung afterwards on the nearest leaf of the tree of the net they came from.
proc detach_macro_clocks {master pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      lappend detached [list $inst $pin_name [$net getName]]
      $pin disconnect
    }
  }
  puts "macros off the tree: [llength $detached]"
  return $detached
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst pin_name net_name
    set pin [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found px py
    set best {}
    set best_distance 1e12
    foreach buffer [$block getInsts] {
      set name [$buffer getName]
      if {![string match "clkbuf_leaf_*" $name] || ![string match "*_${net_name}*" $name]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      # A net that got no tree keeps its driver.
      $pin connect [$block findNet $net_name]
      puts "macro [$inst getName] back on $net_name"
      continue
    }
    set leaf_net [[$best findITerm Y] getNet]
    $pin connect $leaf_net
    puts "macro [$inst getName] on [$leaf_net getName] ([format %.1f [ord::dbu_to_microns $best_distance]] um)"
  }
}

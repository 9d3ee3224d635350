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

# CLOCK SLEW
# A clock driver whose output slew at the slow corner is over the target
# (a leaf buffer with a wide cluster, or a clock gate from the RTL, which is
# the smallest of its family) moves up its family, one size a pass.
proc upsize_slow_clock_drivers {target} {
  set families {
    {BUFx4_ASAP7_75t_ BUFx8_ASAP7_75t_ BUFx12_ASAP7_75t_ BUFx16f_ASAP7_75t_}
    {ICGx1_ASAP7_75t_ ICGx2_ASAP7_75t_ ICGx3_ASAP7_75t_ ICGx4_ASAP7_75t_ ICGx5_ASAP7_75t_}
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      set flavour [string range $master [string last _ $master]+1 end]
      set base [string range $master 0 end-[string length $flavour]]
      foreach family $families {
        set index [lsearch -exact $family $base]
        if {$index < 0 || $index == [llength $family] - 1} {
          continue
        }
        set output [expr {[string match ICG* $base] ? "GCLK" : "Y"}]
        set pin [get_pins -quiet [$inst getName]/$output]
        if {$pin eq "" || !([string match ICG* $base] || [string match clkbuf_* [$inst getName]])} {
          continue
        }
        if {[get_property $pin slew_max] > $target} {
          replace_cell [$inst getName] [lindex $family $index+1]$flavour
          incr moved
        }
      }
    }
    puts "clock slew pass $pass: $moved drivers sized up"
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# LATE REGISTERS
# Registers named by pattern take their clock from a buffer of their own on
# each leaf that drives them, one buffer's delay after the rest of the leaf.
proc delay_register_clocks {patterns buffer} {
  set leaves [dict create]
  foreach cell [get_cells -quiet $patterns] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} {
      error "clock: [get_full_name $cell] has no CLK pin"
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {[dict size $leaves] == 0} {
    error "clock: no register matches $patterns"
  }
  set registers 0
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $pins \
      -buffer_name ${net}_late_buf -net_name ${net}_late
    incr registers [llength $pins]
  }
  puts "clock: $registers registers on [dict size $leaves] leaves clocked through $buffer"
}

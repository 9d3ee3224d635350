proc cannot {message} {
  puts "scan_chains: cannot run: $message"
  exit 2
}

foreach name {ODB NETLIST CHAINS ORDER} {
  if {![info exists ::env($name)]} { cannot "$name is not set" }
}
if {![file exists $::env(ODB)]} { cannot "no database $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]

# BLOCK CHAINS
# Chain length and inversion of each block scan input, by pin name.
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  if {![file exists $::env(BLOCK_CHAINS)]} { cannot "no block chains file $::env(BLOCK_CHAINS)" }
  set file [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set block_chains [lindex $line 1] [list [lindex $line 2] [lindex $line 3] [lindex $line 4]]
    }
  }
  close $file
}

# TRACE
# From a net, the next element of a chain is the one scan input, block scan
# input or scan output port that it reaches through buffers and inverters.
# Functional loads of the same net are passed over.
proc next_stop {net} {
  set stops {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach item $frontier {
      lassign $item net invert
      foreach bterm [$net getBTerms] {
        if {[string match scan*_out* [$bterm getName]]} { lappend stops [list port $bterm $invert] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend stops [list flop $inst $invert]
        } elseif {[[$inst getMaster] isBlock] && [string match scan*_in* $pin]} {
          lappend stops [list block $iterm $invert]
        } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [list [$output getNet] [expr {$invert ^ ($kind eq "INV")}]]
          }
        }
      }
    }
    set frontier $further
  }
  return $stops
}

proc trace {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} { cannot "no port $port_name" }
  set net [$bterm getNet]
  set length 0
  set invert 0
  set order {}
  set seen [dict create]
  while 1 {
    if {$net eq "NULL"} { return [list broken $length $invert $order "an unconnected net"] }
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      return [list broken $length $invert $order "[llength $stops] chain loads on net [$net getName]"]
    }
    lassign [lindex $stops 0] kind object step
    set invert [expr {$invert ^ $step}]
    switch $kind {
      port {
        return [list [$object getName] $length $invert $order ""]
      }
      flop {
        if {[dict exists $seen $object]} {
          return [list broken $length $invert $order "a loop back to [$object getName]"]
        }
        dict set seen $object 1
        incr length
        incr ::chained
        set invert [expr {$invert ^ 1}]
        lappend order [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![dict exists $::block_chains $pin]} { cannot "no chain of the block for $pin" }
        lassign [dict get $::block_chains $pin] block_out block_length block_invert
        incr length $block_length
        set invert [expr {$invert ^ $block_invert}]
        lappend order "[$inst getName]/$pin..$block_out ($block_length)"
        set net [[$inst findITerm $block_out] getNet]
      }
    }
  }
}

# CHAINS
# Every scan input port starts a chain.
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan*_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
if {![llength $inputs]} { cannot "no scan input ports" }

set chains [open $::env(CHAINS) w]
set order_file [open $::env(ORDER) w]
set broken 0
set chained 0
foreach input $inputs {
  lassign [trace $input] output length invert order reason
  if {$output eq "broken"} {
    puts "chain $input broken after $length flops: $reason"
    incr broken
    continue
  }
  puts $chains "chain $input $output $length $invert"
  puts "chain $input to $output: $length flops, [expr {$invert ? {inverting} : {not inverting}}]"
  foreach element $order { puts $order_file "$input $element" }
}
close $chains
close $order_file
if {$broken} {
  puts "scan_chains: $broken broken chains in the database"
  exit 1
}

set flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
puts "scan flops: $flops, in chains: $chained"
if {$flops != $chained} {
  puts "scan_chains: [expr {$flops - $chained}] scan flops are in no chain"
  exit 1
}

# NETLIST
# Cells without signal pins (taps, fill) are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

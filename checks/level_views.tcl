proc cannot {message} {
  puts "level_views: cannot run: $message"
  exit 2
}

foreach name {ODB LEVEL REPORT FLOW_HOME} {
  if {![info exists ::env($name)]} { cannot "$name is not set" }
}
if {![file exists $::env(ODB)]} { cannot "no database $::env(ODB)" }
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Typical views serve here, since only pin capacitances reach the estimate.
foreach flavour {SLVT LVT RVT} {
  foreach family {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                  SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    set lib $platform/lib/NLDM/asap7sc7p5t_[format $family $flavour]
    if {![file exists $lib]} { cannot "no $lib" }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  if {![file exists $lib]} { cannot "no $lib" }
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# AREA AND FLAVOURS
# Standard cells are those with signal pins, so taps and fill are left out of
# the flavour count. Fill and decap cells are left out of the area too, so
# that a routed and filled database gives the utilisation of its logic.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
  if {![llength $signals]} { continue }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} { cannot "no standard cells in $::env(ODB)" }
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set share [expr {100.0 * $slvt / $cells}]

set report [open $::env(REPORT) w]
puts $report "level $level: $cells standard cells, $slvt SLVT, [format %.1f $cell_area] um2 of cells,\
  [format %.1f $macro_area] um2 of macros and blocks, [format %.1f $core_area] um2 of core"
puts $report [format "FIGURE utilisation_%s_pct %.1f" $level $utilisation]
puts $report [format "FIGURE slvt_share_%s_pct %.1f" $level $share]
set verdict PASS
if {$share > 28.0} {
  puts $report [format "FAIL: SLVT share of %s is %.1f%%, above 28%%" $level $share]
  set verdict FAIL
}
puts $report "LEVEL $level $verdict"
close $report

# PLACED VIEWS
# Before routing, the flat timing reads this netlist and the parasitics
# estimated from placement.
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
      if {![llength $signals]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}

if {$verdict ne "PASS"} { exit 1 }

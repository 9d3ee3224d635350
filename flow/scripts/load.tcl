set_thread_count 4
suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set settings $::env(SETTINGS)
source $settings

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT) {
  set tag [string map {SLVT SL LVT L RVT R} $flavour]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
  read_lef $lef
}

# Stages from the clock tree on load the slow and the fast corner together
# (CORNERS), so that hold is repaired where it binds; earlier stages and the
# views load one corner (CORNER).
proc read_corner_libs {corner args} {
  foreach flavour $::env(VT) {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_[format $family $flavour $corner]
    }
  }
  # The SRAM has one (typical) view, read at every corner.
  read_liberty {*}$args $::platform/lib/NLDM/fakeram_256x128.lib
  # EXTRA_LIBS names hardened blocks' views with CORNER in place of the corner.
  foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
    read_liberty {*}$args [string map [list CORNER $corner] $lib]
  }
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach c $corners {
    read_corner_libs $c -corner $c
  }
} else {
  read_corner_libs $corner
}

# DESIGN
if {[info exists ::env(STAGE_IN)] && [file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
}

# TIMING SETUP
proc prepare_timing {} {
  read_sdc $::env(SDC)
  # The flow leaves the scan enable free, so that its net is buffered and
  # shift paths are repaired along with the functional ones.
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  set_dont_use $::place(dont_use)
  set_routing_layers -signal [join $::route(signal_layers) -] -clock [join $::route(clock_layers) -]
  set_global_routing_layer_adjustment [join $::route(signal_layers) -] 0.25
}

proc save_stage {} {
  file mkdir [file dirname $::env(STAGE_OUT)]
  write_db $::env(STAGE_OUT)
}

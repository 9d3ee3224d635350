source $::env(VIEW_CASE)

# Models edited as written
rename write_timing_model write_timing_model_unedited
proc write_timing_model {args} {
  write_timing_model_unedited {*}$args
  set path [lindex $args end]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set lines [edit_model [string match *_ideal_edge.lib $path] $lines]
  set handle [open $path w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
}

source flow/scripts/timing_view.tcl

# expect: has no counterpart at an ideal edge
# The first hold group of the ideal-edge model is made a setup group.
proc edit_model {ideal lines} {
  if {!$ideal} {
    return $lines
  }
  set index [lsearch -regexp $lines {timing_type : hold_}]
  lset lines $index [string map {hold_ setup_} [lindex $lines $index]]
  return $lines
}

# expect: has more values than at an ideal edge
# The view repeats the first values line of its first hold group.
proc edit_model {ideal lines} {
  if {$ideal} {
    return $lines
  }
  set group [lsearch -regexp $lines {timing_type : hold_}]
  set index [lsearch -start $group -regexp $lines {^\s*values\(}]
  return [linsert $lines $index [lindex $lines $index]]
}

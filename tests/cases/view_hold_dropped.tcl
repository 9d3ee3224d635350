# expect: at an ideal edge has no counterpart in the view
# The view loses the first values line of its first hold group.
proc edit_model {ideal lines} {
  if {$ideal} {
    return $lines
  }
  set group [lsearch -regexp $lines {timing_type : hold_}]
  set index [lsearch -start $group -regexp $lines {^\s*values\(}]
  return [lreplace $lines $index $index]
}

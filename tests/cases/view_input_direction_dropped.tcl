# expect: view: no input limited or no hold value taken
# The view declares no pin an input.
proc edit_model {ideal lines} {
  if {$ideal} {
    return $lines
  }
  return [lsearch -all -inline -not -regexp $lines {^\s*direction : input;}]
}

source flow/settings/ska_slice.tcl

# The tag macro stands mirrored about the x axis, which no macro may do.
set macros(row) {data MY data R0 tag MX data R0 data MY}

source flow/settings/ska_slice.tcl

# Signals on M7, above the slice's top routing layer.
set route(signal_layers) {M2 M7}

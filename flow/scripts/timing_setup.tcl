# Slow and fast corners and parasitic estimates

# The kit's simple-gate libraries carry timing groups on output pins, which OpenSTA reports
# and ignores once per cell.
suppress_message STA 1212

define_corners slow fast
foreach lib [concat $kit_libs_slow $kit_macro_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $kit_libs_fast $kit_macro_libs_fast] {
  read_liberty -corner fast $lib
}
set_dont_use $kit_dont_use

source $kit_setrc
source $kit_layers

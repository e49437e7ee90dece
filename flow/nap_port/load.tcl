set_thread_count $::env(NUM_CORES)
source $::env(ASAP7_DIR)/liberty_suppressions.tcl
foreach lib $::env(ASAP7_SLOW_LIBS) {
  read_liberty $lib
}

# M5 power straps, which the pin placer keeps clear of
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

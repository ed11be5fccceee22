# Power grid of the placed design, one supply net a session (CHECK_NET), so that the two
# supplies are checked side by side: check_power_grid takes minutes a net.
source $::env(KIT_DIR)/kit.tcl
set out_dir $::env(OUT_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/placed.odb"}]
read_db $placed
set net $::env(CHECK_NET)
if {[[ord::get_db_block] findNet $net] eq "NULL"} {
  puts "check_grid: FAIL no net $net"
  exit 1
}
if {![check_power_grid -net $net]} {
  puts "check_grid: FAIL $net grid not connected"
  exit 1
}
puts "check_grid: $net connected"

# One port's hold and setup paths, flat on the routed block or through the timing model's bench

set flow $::env(FLOW_DIR)

if {$::env(VIEW) eq "flat"} {
  source $flow/read_design.tcl
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  read_sdc $::env(WRITTEN_SDC)
} else {
  read_liberty $::env(LIB)
  foreach flavor {LVT RVT SLVT} {
    read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_*.lib*] 0]
  }
  read_verilog $::env(BENCH)
  link_design eq_slice_model_bench
  read_sdc $::env(CONSTRAINTS)
}
set port [get_ports $::env(PORT)]
foreach side {min max} {
  puts "handoff_port_probe: $::env(VIEW) $side path from $::env(PORT)"
  report_checks -from $port -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2
}

# Timing models read back, and one timed in a test bench

set flow $::env(FLOW_DIR)
source $flow/handoff_slacks.tcl

# Read every model, each with a library of its own
foreach lib $::env(LIBS) {
  read_liberty $lib
  puts "handoff_read_liberty: read $lib"
}

# Time the bench with the port constraints when one is given
# The cell libraries come after the models, for the port drivers alone.
if {[info exists ::env(BENCH)]} {
  set platform $::env(PLATFORM_DIR)
  foreach flavor {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_*.lib*] 0]
  }
  read_verilog $::env(BENCH)
  link_design eq_slice_model_bench
  read_sdc $::env(CONSTRAINTS)
  write_slacks $::env(SLACKS)
  puts "handoff_read_liberty: slacks of the bench in $::env(SLACKS)"
}

# Libraries of the slice

set platform $::env(PLATFORM_DIR)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Corner views, the slow corner alone unless the stage asks for others too.
# The macros have only a typical view, which serves every corner.
set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_suffix {slow SS typical TT fast FF}
if {[llength $corner_names] > 1} {
  define_corners {*}$corner_names
}
foreach corner $corner_names {
  set options [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
  set suffix [dict get $corner_suffix $corner]
  foreach flavor {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $family]
      read_liberty {*}$options [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${suffix}_nldm_${date}.lib*] 0]
    }
  }
  read_liberty {*}$options $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty {*}$options $platform/lib/NLDM/fakeregfile_64x64.lib
}

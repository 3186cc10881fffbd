# Libraries of the slice

set platform $::env(PLATFORM_DIR)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Slow corner views
foreach flavor {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Abstract read back with the kit's technology

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

# Write each macro with its size, pin shapes and obstructions
set out [open $::env(DUMP) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "macro [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} { error "pin [$mterm getName] has a via, which the check does not read" }
          puts $out "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [$layer getName]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      puts $out "obstruction $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
puts "handoff_read_lef: read $::env(LEF) back into $::env(DUMP)"

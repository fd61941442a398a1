# Picture of the routed margay_pqe

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_32x46} {
  read_lef $platform/lef/$master.lef
}
read_def [file normalize $::env(PICTURE_DEF)]

# Drop the supply grid and its pins from this copy, since they would
# cover the whole block, and draw cells and signal wires
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_FILE)]

# Pictures of the placed margay_pqe

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set platform $::env(PLATFORM_DIR)

set build_dir [file normalize $::env(FLOW_DIR)]
set out_dir [file normalize $::env(PICTURE_DIR)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_32x46} {
  read_lef $platform/lef/$master.lef
}
set def_file $build_dir/placed.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def_file $::env(PICTURE_DEF)
}
read_def $def_file

# Draw cells and macros without the power grid
save_image -resolution 0.27 -display_option {Layers/* false} $out_dir/placement.png

# Route globally for the congestion map, which is drawn from the guides
# because the heat maps stay empty without a display
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the wires off a routed layout, whose nets the global router would
# otherwise pass over
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    odb::dbWire_destroy $wire
  }
}
global_route -allow_congestion -verbose
write_guides $build_dir/route.guide

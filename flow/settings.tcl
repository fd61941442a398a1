# Flow settings for margay_pqe

set design margay_pqe
set platform /opt/orfs/flow/platforms/asap7
set build_dir $::env(FLOW_DIR)

# Libraries
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_32x46}
set library_vts {L SL R}
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* ICG* DHL* DLL*}

# Floorplan
set target_utilization 0.53
set aspect_ratio 0.5
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set channel_rows 14.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set signal_layers M1-M7
set clock_layers M4-M7

# Scan
set core_chains 8
set axi_chains 1
set synchronizer_pattern {*rst_sync*}
set synchronizer_count 4

# Placement
set place_density 0.62

# Read the kit's views for one corner (SS, TT or FF)
proc read_libraries {corner} {
  global lib_dir macro_masters library_vts
  foreach vt $library_vts {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
      if {[string match *DFFHQN* $file]} continue
      read_liberty $file
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Close timing with LVT and SLVT. RVT stays for the instantiated clock gates
# and for the later leakage recovery.
proc bar_cells {} {
  set_dont_use $::barred_cells
}

proc read_physical {} {
  global platform macro_masters library_vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $library_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Read the functional constraints with scan_en left free, so that the flow
# times and repairs shift paths too. The sign-off modes hold it by case
# analysis.
proc read_constraints {} {
  read_sdc constraints/margay_pqe_func.sdc
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
}

proc load_stage {name} {
  global build_dir
  read_libraries SS
  read_db $build_dir/$name.odb
  bar_cells
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

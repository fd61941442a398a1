# Flow settings for margay_pqe

set design margay_pqe
set build_dir $::env(FLOW_DIR)

# Kit location, from the Makefile
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder."
}
set platform $::env(PLATFORM_DIR)

# Libraries
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_32x46}
set library_vts {L SL R}
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* ICG* DHL* DLL*}

# Floorplan. Release 4.0's outline: the largest 2:1 outline on whole rows
# and sites under 11,910 um2, 285 rows of 2,850 sites. The 53% starting
# utilization that fixed releases 1.0 to 3.1's outline stays the target
# that the floorplan check reports against.
set die_width 153.900
set die_height 76.950
set target_utilization 0.53
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set channel_rows 14.0
set map_channel_rows 11.47
set macro_stack_gap 0.2
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing. Signals may use M1, but the router starts at M2 as the kit's
# pins need.
set signal_layers M1-M7
set route_layers M2-M7
set clock_layers M4-M7
set fill_cells {}
foreach vt $library_vts {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}

# Scan
set core_chains 8
set axi_chains 1
set synchronizer_pattern {*rst_sync*}
set synchronizer_count 4

# Placement
set place_density 0.62

# Clock tree and repair
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 15
set clock_delay_buffer BUFx4_ASAP7_75t_L
set hold_margin 5

# Memory clocks. Each memory's clock gate sits beside the memory's clock
# pin and drives it through a buffer of its own. How the gate takes its
# clock: "builder" leaves the gate on clk, so that the tree builder
# balances the gate and its buffer as a branch of the tree; "root" feeds
# the gates from a branch of their own at the root, delayed until every
# memory arrives memory_clock_margin ahead of its earliest driving register
# at FF.
set memory_clock_feed root
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_margin 5
set memory_branch_buffer BUFx12f_ASAP7_75t_L
set memory_delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# Setup repair aims above zero, so that the sign-off extraction, which reads
# up to 11 ps later at SS, and the Vt recovery, which spends down to its own
# margin, still leave the paths met.
set setup_margin 25

# Vt recovery. The goal lies five points above the product's RVT floor,
# because later rounds and the ECO may put some cells back. A cell moves
# only with a reserve of slack beyond the margin, so that one round cannot
# spend a path's slack many times over. Rounds of 500 cells: with rounds
# of 3,000, a path that fell under the floor held several of the round's
# cells, and all of them went back.
set vt_rvt_floor 35
set vt_slvt_ceiling 32
set vt_rvt_goal 40
set vt_setup_margin 15
set vt_hold_margin 5
set vt_cell_reserve 15
set vt_round_size 500
set vt_rounds 80

# The kit's RVT views of these cells at FF lack an arc that the SS views
# have, so the timer would skip it at FF. They stay in LVT or SLVT.
set vt_kept_cells {XOR2x1 XOR2x2 XNOR2x1 XNOR2x2}

# ECO
set eco_setup_margin 5

# Read the kit's views for one corner (SS, TT or FF), into a named corner
# of several when one is given. The memories have one typical view for all.
proc read_libraries {corner {scene ""}} {
  global lib_dir macro_masters library_vts
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $library_vts {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
      if {[string match *DFFHQN* $file] || [string match *250407* $file]} continue
      read_liberty {*}$option $file
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$option $lib_dir/$master.lib
  }
}

proc read_corners {} {
  define_corners SS FF
  read_libraries SS SS
  read_libraries FF FF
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
# times and repairs shift paths too, as the sign-off's shift mode does.
proc read_constraints {} {
  read_sdc constraints/margay_pqe_func.sdc
  unset_case_analysis [get_ports scan_en]
  # Cut the setup paths from scan_en, which switches only at the shift
  # clock. The sign-off's shift mode times them at 5 ns against the port's
  # 470 ps, while the functional mode holds scan_en at 0. Timed here at
  # 800 ps, the path into the first clock gate's test enable is the worst
  # end and stops setup repair. Their hold paths stay timed and repaired.
  set_false_path -setup -from [get_ports scan_en]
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

# Report the worst and total slack of each clock's endpoints, at each
# corner that is loaded
proc report_clock_slack {handle label side} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock {clk axi_clk} {
      utl::redirectStringBegin
      report_checks -corner $corner -path_group $clock -path_delay $side -group_path_count 100000 -format end
      set text [utl::redirectStringEnd]
      set worst ""
      set total 0.0
      set ends 0
      foreach line [split $text "\n"] {
        if {[regexp {^\S+ \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> required arrival slack]} {
          incr ends
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
      }
      if {$ends == 0} {
        error "$label: no $side endpoint reported for $clock at $corner"
      }
      puts $handle [format "%s %s %s wns %.1f tns %.1f endpoints %d" $corner $clock $side $worst $total $ends]
      puts [format "%s: %s %s %s WNS %.1f ps, TNS %.1f ps over %d endpoints" $label $corner $clock $side $worst $total $ends]
    }
  }
}

# Report each memory's clock pin against the registers that drive its
# inputs: arrival midway between early and late, the drivers' mean and
# earliest, and the pin's slew, at each corner that is loaded
proc report_memory_clocks {file label} {
  set handle [open $file w]
  puts $handle "memory gate gate_x_um gate_y_um corner arrival_ps registers_ps difference_ps earliest_ps lead_ps slew_ps drivers"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    set gate "-"
    set gx 0.0
    set gy 0.0
    # Walk up through buffers to the gate
    while {$driver ne "NULL"} {
      set up [$driver getInst]
      if {[string match ICG* [[$up getMaster] getName]]} {
        set gate [$up getName]
        lassign [$up getLocation] gx gy
        set gx [expr {$gx / 1000.0}]
        set gy [expr {$gy / 1000.0}]
        break
      }
      set input [$up findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
    set inputs [get_pins -quiet "$name/ce_in $name/we_in $name/addr_in* $name/wd_in*"]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_cells -quiet -of_objects $start] ne ""} {
        lappend registers [get_full_name $start]
      }
    }
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      set arrival [memory_pin_arrival $clock_pin $corner]
      set sum 0.0
      set count 0
      set earliest ""
      foreach register [lsort -unique $registers] {
        set cell [get_cells -of_objects [get_pins $register]]
        set register_clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {$register_clock eq ""} continue
        set value [memory_pin_arrival $register_clock $corner]
        set sum [expr {$sum + $value}]
        if {$earliest eq "" || $value < $earliest} {
          set earliest $value
        }
        incr count
      }
      if {$count == 0} {
        error "$label: no register drives the inputs of $name"
      }
      set mean [expr {$sum / $count}]
      set slew [get_property $clock_pin slew_max]
      puts $handle [format "%s %s %.2f %.2f %s %.1f %.1f %.1f %.1f %.1f %.1f %d" $name $gate $gx $gy $corner $arrival $mean \
        [expr {$arrival - $mean}] $earliest [expr {$arrival - $earliest}] $slew $count]
      puts [format "%s: %s at %s arrival %.1f ps, its %d driving registers %.1f ps (%+.1f), earliest %.1f ps (%+.1f), slew %.1f ps" \
        $label $name $corner $arrival $count $mean [expr {$arrival - $mean}] $earliest [expr {$arrival - $earliest}] $slew]
    }
  }
  close $handle
}

# Report the worst hold slack at each memory's input pins, and how many of
# them lie under the hold margin
proc report_memory_hold {file label} {
  global hold_margin
  set handle [open $file w]
  puts $handle "memory pins worst_hold_ps under_margin"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pins [get_pins -quiet "$name/ce_in $name/we_in $name/addr_in* $name/wd_in*"]
    set slacks [lmap pin $pins {get_property $pin slack_min}]
    set worst [tcl::mathfunc::min {*}$slacks]
    set under [llength [lmap slack $slacks {expr {$slack < $hold_margin ? $slack : [continue]}}]]
    puts $handle [format "%s %d %.1f %d" $name [llength $pins] $worst $under]
    puts [format "%s: %s hold at its %d input pins %.1f ps at worst, %d under %.0f ps" $label $name [llength $pins] $worst $under $hold_margin]
  }
  close $handle
}

# Report every clock sink's arrival at each loaded corner, by leaf net and
# by group: the ungated and gated registers of each clock and the spare
# flops, midway between early and late
proc report_clock_groups {file label} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  set leaves {}
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFFHQN* $master]} continue
    set net [[$inst findITerm CLK] getNet]
    lassign [clock_path_of $net] port gate
    if {[string match spare_g* [$inst getName]]} {
      set group "$port spare flops"
    } elseif {$gate eq ""} {
      set group "$port ungated"
    } else {
      set group "$port gated"
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrivals [lmap corner $corners {memory_pin_arrival $pin $corner}]
    dict lappend leaves [list $group [$net getName] [expr {$gate eq "" ? "-" : $gate}]] $arrivals
    dict lappend groups $group $arrivals
    dict lappend groups "$port all" $arrivals
  }
  set handle [open $file w]
  puts $handle "group net gate sinks [join [lmap corner $corners {list ${corner}_min ${corner}_max}] { }]"
  foreach key [lsort [dict keys $leaves]] {
    set rows [dict get $leaves $key]
    set line [concat $key [llength $rows]]
    for {set index 0} {$index < [llength $corners]} {incr index} {
      set values [lmap row $rows {lindex $row $index}]
      lappend line [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f [tcl::mathfunc::max {*}$values]]
    }
    puts $handle [join $line " "]
  }
  close $handle
  foreach group [lsort [dict keys $groups]] {
    set rows [dict get $groups $group]
    set text {}
    for {set index 0} {$index < [llength $corners]} {incr index} {
      set values [lmap row $rows {lindex $row $index}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend text [format "%s %.1f to %.1f ps (%.1f)" [lindex $corners $index] $low $high [expr {$high - $low}]]
    }
    puts [format "%s: %-22s %4d sinks, %s" $label $group [llength $rows] [join $text ", "]]
  }
}

# Follow a clock net up through buffers and clock gates to its port, and
# name the first gate on the way
proc clock_path_of {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port above [$net getName]"
}

proc memory_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

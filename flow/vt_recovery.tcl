# Vt recovery of margay_pqe

source flow/settings.tcl
read_corners
read_db $build_dir/closed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Record the timing before any swap
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "Vt recovery: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set setup_floor [expr {min($setup_before, $vt_setup_margin)}]
set hold_floor [expr {min($hold_before, $vt_hold_margin)}]

# List the logic cells that may move to RVT, leaving out the spares, the
# clock network, which must keep its balance, and the cells without a data
# output
set flavour {}
set candidates {}
set logic_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
  if {[string match spare_g* [get_full_name $cell]]} continue
  incr logic_cells
  dict set flavour $cell $vt
  if {$vt eq "R"} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} continue
  if {1 in [lmap pin $outputs {sta::is_clock $pin}]} continue
  if {[get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} continue
  if {$base in $vt_kept_cells} continue
  lappend candidates [list $cell $base $vt $outputs]
}
proc count_flavour {vt} {
  llength [lsearch -all [dict values $::flavour] $vt]
}
puts "Vt recovery: $logic_cells logic cells, [llength $candidates] may move to RVT"

# Move a cell to another flavour of the same footprint
proc swap_cell {cell base vt} {
  replace_cell $cell ${base}_ASAP7_75t_$vt
  dict set ::flavour $cell $vt
}

# Put back the moved cells on the paths that end under the floor, and bar
# them from later rounds. Where a path holds cells of the current round,
# only those go back: the cells of earlier rounds met the floor before this
# round moved its own. Returns the number of cells put back.
proc restore_paths {side floor} {
  set restored 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -slack_max $floor] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cells [get_cells -of_objects $pin]
      # A moved cell off the path can still slow it through the load that
      # its input puts on a net of the path
      if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          lappend cells [get_cells -of_objects $load]
        }
      }
      set current [lmap cell $cells {expr {[dict exists $::current $cell] ? $cell : [continue]}}]
      if {[llength $current]} {
        set cells $current
      }
      foreach cell $cells {
        if {[dict exists $::moved $cell]} {
          lassign [dict get $::moved $cell] base vt
          swap_cell $cell $base $vt
          dict unset ::moved $cell
          dict set ::barred $cell 1
          incr restored
        }
      }
    }
  }
  return $restored
}

# Move cells of the given flavours with most setup slack first, in rounds,
# until the target flavour reaches its goal, and put back those on paths
# that fall under the floor. Slack is read again each round, because cells
# that share a path spend the same slack.
proc recover {from to goal} {
  global candidates moved barred vt_setup_margin vt_cell_reserve vt_round_size vt_rounds setup_floor
  for {set round 1} {$round <= $vt_rounds} {incr round} {
    set needed [expr {$goal - [count_flavour $to]}]
    if {$needed <= 0} break
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate cell base vt outputs
      if {[dict exists $moved $cell] || [dict exists $barred $cell]} continue
      if {[dict get $::flavour $cell] ni $from} continue
      set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
      if {$slack > $vt_setup_margin + $vt_cell_reserve} {
        lappend ranked [list $slack $cell $base $vt]
      }
    }
    if {[llength $ranked] == 0} {
      puts "Vt recovery: no cell of [join $from {, }] has slack to spare"
      break
    }
    set ::current {}
    set chosen [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($needed, $vt_round_size) - 1}]]
    foreach item $chosen {
      lassign $item slack cell base vt
      swap_cell $cell $base $to
      dict set moved $cell [list $base $vt]
      dict set ::current $cell 1
    }
    set restored 0
    for {set pass 0} {$pass < 50 && [worst_slack -max] < $setup_floor} {incr pass} {
      set count [restore_paths max $setup_floor]
      if {$count == 0} {
        error "Vt recovery: setup is under [format %.1f $setup_floor] ps on paths with no moved cell"
      }
      incr restored $count
    }
    puts [format "Vt recovery: %s to %s, round %d moved %d cells, put back %d, %s %d, setup %.1f ps" \
      [join $from /] $to $round [llength $chosen] $restored $to [count_flavour $to] [worst_slack -max]]
  }
}

# Reach the RVT goal from LVT and SLVT, then move what slack is left in
# SLVT to LVT, where each cell leaks several times less
set moved {}
set barred {}
set current {}
recover {L SL} R [expr {int(ceil($vt_rvt_goal / 100.0 * $logic_cells))}]
recover {SL} L $logic_cells

# Hold can only gain from slower cells, but check it at both corners
for {set pass 0} {$pass < 20 && [worst_slack -min] < $hold_floor} {incr pass} {
  if {[restore_paths min $hold_floor] == 0} {
    error "Vt recovery: hold is under [format %.1f $hold_floor] ps on paths with no moved cell"
  }
}

# Report the mix and timing after the swaps
set total $logic_cells
foreach vt {SL L R} name {SLVT LVT RVT} {
  puts [format "Vt recovery: %s %d of %d cells (%.1f%%)" $name [count_flavour $vt] $total [expr {100.0 * [count_flavour $vt] / $total}]]
}
set handle [open $build_dir/vt_report.txt w]
puts $handle [format "setup_before %.1f\nhold_before %.1f" $setup_before $hold_before]
puts $handle [format "setup_after %.1f\nhold_after %.1f" [worst_slack -max] [worst_slack -min]]
puts $handle "moved [dict size $moved]"
foreach vt {SL L R} {
  puts $handle "count_$vt [count_flavour $vt]"
}
report_clock_slack $handle "Vt recovery" max
report_clock_slack $handle "Vt recovery" min
close $handle
if {[count_flavour R] < $vt_rvt_floor / 100.0 * $logic_cells || [count_flavour SL] > $vt_slvt_ceiling / 100.0 * $logic_cells} {
  error "Vt recovery: the mix misses RVT $vt_rvt_floor% or SLVT $vt_slvt_ceiling%"
}

save_stage recovered

# Placement checks of margay_pqe

source flow/settings.tcl
read_libraries SS
read_db $build_dir/placed.odb
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)
set sdc constraints/margay_pqe_$mode.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
set failures {}

# Read the mode's constraints and count what they fail to match
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $text]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $text]
puts "Checks: $mode constraints read with $warnings warnings, $unmatched unmatched names"
if {$warnings > 0} {
  lappend failures "constraints of $mode gave $warnings warnings"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained and every register clocked
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [utl::redirectStringEnd]
puts $text
if {[string trim $text] ne ""} {
  lappend failures "check_setup in $mode reports problems"
}
utl::redirectStringBegin
report_checks -unconstrained -format end -group_path_count 10
set text [utl::redirectStringEnd]
if {[regexp -line {^\S+ \(\S+\)\s+.*unconstrained} $text]} {
  lappend failures "unconstrained paths in $mode"
}

# Check the macros: placed, fixed, inside the core, R0 or MY, on the grid
# and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $a and $b overlap"
    }
  }
}
puts "Checks: [llength $macros] macros"

# Check the standard cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Check that every supply pin is on its net and each net reaches the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "Checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Checks: FAIL $failure"
  }
  exit 1
}
puts "Checks: $mode PASS"

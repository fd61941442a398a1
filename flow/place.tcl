# Global placement of margay_pqe

source flow/settings.tcl
load_stage scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put every signal pin on its release 3.1 edge, in release 3.1's order
source flow/pins.tcl

# Place timing-driven, with the pins fixed
global_placement -timing_driven -density $place_density

# Put the first stage of the core reset synchronizer and the inverter in
# front of it beside rst_n, so that the asynchronous input crosses as
# little of the block as it can. Left to the placer, both sat 55 um in from
# the pin, beside the second stage; the AXI reset's first stage lands at
# its pin unaided.
set core [$block getCoreArea]
set pin [$block findBTerm rst_n]
lassign [$pin getFirstPinLocation] found px py
set y [expr {max($py, [$core yMin])}]
foreach inst [$block getInsts] {
  if {![string match u_rst_sync_core.meta* [$inst getName]]} continue
  set driver [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  if {[[[$driver findITerm A] getNet] getName] ne "rst_n"} {
    error "Placement: [$driver getName] in front of [$inst getName] does not take rst_n"
  }
  $driver setLocation $px $y
  $inst setLocation $px $y
  puts "Placement: [$driver getName] and [$inst getName] beside rst_n"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global_place

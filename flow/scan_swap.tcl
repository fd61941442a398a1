# Scan flop swap for margay_pqe

source flow/settings.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the synchronizer flops, which stay plain because no scan cell has
# the behaviour they need at reset
set kept {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && [string match $synchronizer_pattern [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
puts "Scan swap: [llength $kept] synchronizer flops stay plain: $kept"
if {[llength $kept] != $synchronizer_count} {
  error "Scan swap: expected $synchronizer_count synchronizer flops matching $synchronizer_pattern"
}

# Swap every other DFFHQNxN for the SDFHxN of the same drive and Vt, with
# the scan enable wired and the scan input left for the stitch
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.+)$} $master -> drive vt]} continue
  if {$name in $kept} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops now scan flops"

# Check that no plain flop is left but the synchronizers
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    error "Scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect
save_stage scan_swap

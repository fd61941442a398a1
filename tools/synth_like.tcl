# Synthesis of margay_pqe as tools/synth.tcl runs it, unchanged, with two
# additions for a small change of the RTL: SYNTH_LIKE names a record of
# choices after which the operators are built, so that the new netlist
# stays provable against the old one, and SYNTH_CHOICES the file that takes
# this run's record. Neither changes a netlist built without SYNTH_LIKE.

rename synthesize synthesize_as_written
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    if {![file exists $::env(SYNTH_LIKE)]} {
      error "no record of choices at $::env(SYNTH_LIKE)"
    }
    lappend args -like $::env(SYNTH_LIKE)
  }
  uplevel 1 [list synthesize_as_written {*}$args]
  if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
  }
}

source tools/synth.tcl

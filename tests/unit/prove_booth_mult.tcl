# Prove the Booth multiplier equal to the plain product, one value of B at a
# time with A free. A whole multiplier is too hard for the SAT solver, while
# a product by a constant is linear and solves at once.
# Usage: yosys -c tests/unit/prove_booth_mult.tcl -- RTL_FOLDER A B WIDTH ADDEND SUMMED
lassign $argv rtl a_width b_width width addend summed
yosys read_slang --top margay_booth_mult_proof \
  -G A_WIDTH=$a_width -G B_WIDTH=$b_width -G WIDTH=$width -G ADDEND=$addend -G SUMMED=$summed \
  $rtl/margay_prefix_adder.sv $rtl/margay_booth_mult.sv tests/unit/margay_booth_mult_proof.sv
yosys hierarchy -top margay_booth_mult_proof
yosys proc
yosys flatten
yosys chformal -lower
yosys opt -fast

# Prove the assertions for every B
set count [expr {1 << $b_width}]
for {set value 0} {$value < $count} {incr value} {
  if {[catch {yosys sat -prove-asserts -set b $value -verify} message]} {
    puts "PROOF FAIL: $a_width x $b_width, width $width, addend $addend, summed $summed, at b = $value: $message"
    exit 1
  }
  if {$value % 64 == 63} {
    puts "proved b up to $value"
  }
}
puts "PROOF PASS: $a_width x $b_width, width $width, addend $addend, summed $summed, $count values of b"

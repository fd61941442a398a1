# Timing view of margay_pqe in the layout tool

# Time every input of a gate alone, as flat timing and the sign-off do. The
# tool's default takes two inputs that carry one signal and its inverse as
# switching together, which shortened the AXI capture multiplexers' early
# delay by about 6 ps in the views of releases 1.0 and 1.1 (run 018).
set_joint_inputs 0
source flow/timing_view.tcl

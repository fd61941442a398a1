# Port figures of release 2.2's timing views that differ from release 2.1's
# by more than the read-back check's 2 ps, each with a bound in ps and its
# reason (scripts/compare_releases.py --explained). Measured in run 030:
# late +4.52 ps at SS, +2.86 at TT, +1.89 at FF; early +3.62 at SS.
# port figure bound_ps reason
s_axi_rdata[13] late 5.0 the STATUS answer decode _06001_, rerouted to reach the read bit's AND2 in group 70, runs beside net892, the wire from the register to the output buffer, and adds 0.72 fF of coupling (4.31 to 4.70 fF on the sign-off extraction)
s_axi_rdata[13] early 4.0 the same coupling on net892

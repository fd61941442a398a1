# Registers that the RTL patch adds or whose next state it changes, by
# their RTL names
u_map.map_fresh
u_core_ctrl.sticky[5]
u_core_ctrl.core_rdata[13]

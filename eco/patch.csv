# Release 2.2 gate-level patch: STATUS bit 13, MAP_STALE, on release 2.1's
# spare cells. Each row joins one pin to a net; "leaves" is the net that the
# pin is taken off: the group's tie for a spare input, "open" for a spare
# output, or the old net of a scan input that the new flops are stitched in
# before. Every input of a used spare is listed, so none stays on its tie.
# Nets that the patch adds are named after the RTL signals that they carry.
# The trial timing of each path is in eco/patch_timing.txt.
function,instance,pin,net,leaves
# map_fresh: a beat written since the last sof read (u_map.map_fresh)
sof_s2 buffer,spare_g082_buf_0,A,_04697_,spare_g082_lo
sof_s2 buffer,spare_g082_buf_0,Y,u_map.sof_s2_n,open
sof read,spare_g079_nor2_0,A,u_map.sof_s2_n,spare_g079_hi
sof read,spare_g079_nor2_0,B,_04748_,spare_g079_hi
sof read,spare_g079_nor2_0,Y,u_map.sof_read_s2,open
flag kept,spare_g079_nor2_1,A,u_map.map_fresh_qn,spare_g079_hi
flag kept,spare_g079_nor2_1,B,u_map.sof_read_s2,spare_g079_hi
flag kept,spare_g079_nor2_1,Y,u_map.map_fresh_keep,open
flag next,spare_g079_aoi22_0,A1,_06670_,spare_g079_lo
flag next,spare_g079_aoi22_0,A2,_04759_,spare_g079_lo
flag next,spare_g079_aoi22_0,B1,u_map.map_fresh_keep,spare_g079_lo
flag next,spare_g079_aoi22_0,B2,net425,spare_g079_lo
flag next,spare_g079_aoi22_0,Y,u_map.map_fresh_next_n,open
flag next,spare_g079_inv_0,A,u_map.map_fresh_next_n,spare_g079_lo
flag next,spare_g079_inv_0,Y,u_map.map_fresh_next,open
flag register,spare_g079_flop_0,D,u_map.map_fresh_next,spare_g079_lo
flag register,spare_g079_flop_0,QN,u_map.map_fresh_qn,open
flag scan,spare_g079_flop_0,SE,net361,spare_g079_lo
flag scan,spare_g079_flop_0,SI,_04266_,spare_g079_lo
flag scan,\u_core_ctrl.shadow_height[8]$_DFFE_PP_,SI,u_map.map_fresh_qn,_04266_
# sticky[5]: STATUS bit 13, set by the sof read without a new beat
sticky bit,spare_g070_inv_0,A,u_core_ctrl.sticky_5_qn,spare_g070_lo
sticky bit,spare_g070_inv_0,Y,u_core_ctrl.sticky_5,open
sticky kept,spare_g070_or2_0,A,_00239_,spare_g070_hi
sticky kept,spare_g070_or2_0,B,_06485_,spare_g070_hi
sticky kept,spare_g070_or2_0,Y,u_core_ctrl.sticky_5_hold,open
sticky next,spare_g070_aoi22_0,A1,u_map.sof_read_s2,spare_g070_lo
sticky next,spare_g070_aoi22_0,A2,u_map.map_fresh_qn,spare_g070_lo
sticky next,spare_g070_aoi22_0,B1,u_core_ctrl.sticky_5,spare_g070_lo
sticky next,spare_g070_aoi22_0,B2,u_core_ctrl.sticky_5_hold,spare_g070_lo
sticky next,spare_g070_aoi22_0,Y,u_core_ctrl.sticky_5_next_n,open
sticky reset,spare_g070_nor2_0,A,net405,spare_g070_hi
sticky reset,spare_g070_nor2_0,B,u_core_ctrl.sticky_5_next_n,spare_g070_hi
sticky reset,spare_g070_nor2_0,Y,u_core_ctrl.sticky_5_next,open
sticky register,spare_g008_flop_0,D,u_core_ctrl.sticky_5_next,spare_g008_lo
sticky register,spare_g008_flop_0,QN,u_core_ctrl.sticky_5_qn,open
sticky scan,spare_g008_flop_0,SE,net357,spare_g008_lo
sticky scan,spare_g008_flop_0,SI,_00586_,spare_g008_lo
sticky scan,\u_curve.ram_wdata[47]$_DFF_P_,SI,u_core_ctrl.sticky_5_qn,_00586_
# core_rdata[13]: the STATUS answer joins the data input that needs no load enable
status read,spare_g070_and2_0,A,_06001_,spare_g070_lo
status read,spare_g070_and2_0,B,u_core_ctrl.sticky_5,spare_g070_lo
status read,spare_g070_and2_0,Y,u_core_ctrl.status_13,open
read data,spare_g050_or2_0,A,_06125_,spare_g050_hi
read data,spare_g050_or2_0,B,u_core_ctrl.status_13,spare_g050_hi
read data,spare_g050_or2_0,Y,u_core_ctrl.core_rdata_13_data,open
read data,_35134_,C,u_core_ctrl.core_rdata_13_data,_06125_

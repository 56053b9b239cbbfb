# Registers whose next state revision 3 and its mends change in release 2.1
# A name with %d stands for the bits from the first to the last number.
u_regs.rdata_q[0]$_DFF_P_
u_ovh.sts_failed[0]$_DFF_P_
u_ovh.g_control_sync[0].u_in_service_sync.stage[%d]$_DFF_P_ 0 1
u_ovh.sts_failed[1]$_DFF_P_
u_ovh.g_control_sync[1].u_in_service_sync.stage[%d]$_DFF_P_ 0 1
u_ovh.sts_failed[2]$_DFF_P_
u_ovh.g_control_sync[2].u_in_service_sync.stage[%d]$_DFF_P_ 0 1
u_ovh.sts_failed[3]$_DFF_P_
u_ovh.g_control_sync[3].u_in_service_sync.stage[%d]$_DFF_P_ 0 1
# The registers behind the lane select, the alignment counter and the data phase
u_phy_port.a_data[%d]$_DFF_P_ 0 527
u_phy_port.a_start[%d]$_DFF_P_ 0 7
u_phy_port.a_pad[%d]$_DFF_P_ 0 1
u_ovh.empty_frames[%d]$_DFFE_PP_ 0 1
u_ovh.realign$_DFF_P_
u_regs.state[2]$_DFF_P_
u_regs.readyout_q$_DFF_P_
u_regs.resp_q$_DFF_P_

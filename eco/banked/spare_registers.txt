# Registers whose next state the mends of revision 3 change in release 4.0
# A name with %d stands for the bits from the first to the last number.
# The registers behind the lane select
u_phy_port.a_data[%d]$_DFF_P_ 0 527
u_phy_port.a_start[%d]$_DFF_P_ 0 7
u_phy_port.a_pad[%d]$_DFF_P_ 0 1
# The alignment counter
u_ovh.empty_frames[%d]$_DFFE_PP_ 0 1
u_ovh.realign$_DFF_P_
# The data phase
u_regs.state[2]$_DFF_P_
u_regs.readyout_q$_DFF_P_
u_regs.resp_q$_DFF_P_

# Registers whose next state the change alters, and the new one
u_error_step.rise_count_reg[0]$_DFFE_PP0P_
u_error_step.rise_count_reg[1]$_DFFE_PP0P_
u_error_step.rise_count_reg[2]$_DFFE_PP0P_
u_error_step.rise_count_reg[3]$_DFFE_PP0P_
u_error_step.rise_count_reg[4]$_DFFE_PP0P_
u_error_step.rise_count_reg[5]$_DFFE_PP0P_
u_error_step.warm_reg$_DFFE_PP0P_
u_error_step.align_restart_reg$_DFF_PP0_

u_apb_regs.count_err_q?0?*
u_apb_regs.count_err_q?1?*
u_apb_regs.count_err_q?2?*
u_apb_regs.count_err_q?3?*
u_apb_regs.count_err_q?4?*
u_apb_regs.count_err_q?5?*
u_apb_regs.count_err_q?6?*
u_apb_regs.count_err_q?7?*
u_apb_regs.phase_err_q?0?*
u_apb_regs.phase_err_q?1?*
u_apb_regs.phase_err_q?2?*
u_apb_regs.phase_err_q?3?*
u_apb_regs.phase_err_q?4?*
u_apb_regs.phase_err_q?5?*
u_apb_regs.phase_err_q?6?*
u_apb_regs.phase_err_q?7?*
u_apb_regs.flag_err_q?0?*
u_apb_regs.flag_err_q?1?*
u_apb_regs.flag_err_q?2?*
u_apb_regs.flag_err_q?3?*
u_apb_regs.flag_err_q?4?*
u_apb_regs.flag_err_q?5?*
u_apb_regs.flag_err_q?6?*
u_apb_regs.flag_err_q?7?*

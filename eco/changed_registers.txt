# Registers of release 1.1 whose next-state cones the patch replaces
u_estimator.res_status[[]*[]]$_DFFE_PP_
u_regfile.cfg_rdata[[][0-3][]]$_DFFE_PP_
u_regfile.u_adc_ctrl.dirty_reg$_DFFE_PP_
u_regfile.u_adc_status.snapshot_reg[[]18[]]$_DFFE_PP_

rtl_b0/reset_sync.sv
rtl_b0/sync_2ff.sv
rtl_b0/clock_gate.sv
rtl_b0/sram_64x256.sv
rtl_b0/sram_32x46.sv
rtl_b0/kalman_mac.sv
rtl_b0/kalman_divider.sv
rtl_b0/kalman.sv
rtl_b0/gate_quadratic.sv
rtl_b0/gate_lane.sv
rtl_b0/cost_packer.sv
rtl_b0/solver_lane.sv
rtl_b0/solver_min_tree.sv
rtl_b0/solver_select.sv
rtl_b0/solver.sv
rtl_b0/det_ingress.sv
rtl_b0/frame_ctrl.sv
rtl_b0/track_mgr.sv
rtl_b0/trk_egress.sv
rtl_b0/ahb_regs.sv
rtl_b0/cfg_sync.sv
rtl_b0/status_sync.sv
rtl_b0/carnelian_mot.sv

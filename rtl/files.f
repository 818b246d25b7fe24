rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/tie_low.sv
rtl/sram_64x256.sv
rtl/sram_32x46.sv
rtl/kalman_mac.sv
rtl/kalman_divider.sv
rtl/kalman.sv
rtl/gate_quadratic.sv
rtl/gate_lane.sv
rtl/cost_packer.sv
rtl/solver_lane.sv
rtl/solver_min_tree.sv
rtl/solver_select.sv
rtl/solver.sv
rtl/det_ingress.sv
rtl/frame_ctrl.sv
rtl/track_mgr.sv
rtl/trk_egress.sv
rtl/ahb_regs.sv
rtl/cfg_sync.sv
rtl/status_sync.sv
rtl/carnelian_mot.sv

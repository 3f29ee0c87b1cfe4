# ------------------------------------------------------------------------------
# module_ready.sby: partition clock control and its mutant in the adapter
# ------------------------------------------------------------------------------

[tasks]
proof
control

[options]
mode prove
multiclock on
proof: expect pass
control: expect fail

[engines]
abc pdr

[script]
proof: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_module_clock_ctrl.sv d2d_module_clock_ctrl_mutant.sv module_ready_lemma.sv --top module_ready_lemma
control: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_module_clock_ctrl.sv d2d_module_clock_ctrl_mutant.sv module_ready_lemma.sv --top module_ready_lemma -G STOP_FROM_CLOCKS=0
prep -top module_ready_lemma

[files]
cells.sv
d2d_pkg.sv
d2d_clock_mux.sv
d2d_sync.sv
d2d_clock_reset.sv
d2d_cfg_bridge.sv
d2d_reg_block.sv
d2d_module_clock_ctrl.sv
d2d_module_clock_ctrl_mutant.sv
module_ready_lemma.sv

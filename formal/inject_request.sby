# ------------------------------------------------------------------------------
# inject_request.sby: register block without the request reset, and original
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
proof: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_reg_block_mutant.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv inject_clocks.sv inject_request_miter.sv --top inject_request_miter --blackboxed-module d2d_retry_ram
control: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_reg_block_mutant.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv inject_clocks.sv inject_request_miter.sv --top inject_request_miter --blackboxed-module d2d_retry_ram -G ENABLE_FROM_REGS=0

# Cuts in both copies: the scheduler's plan_store, plan_second and nak_sent
# and the bridges' access_done and access_rdata become free, the retry buffer
# banks are black boxes with free outputs, and the transmit path's own two
# assertions are dropped, since they judge the logic cut away. The scheduler,
# the retry control, the input and retry buffers, the CRC, the striping
# datapath and the bridges then drive nothing that is checked, and are swept.
cutpoint w:gold_tx.plan_store w:gold_tx.plan_second w:gold_tx.nak_sent
cutpoint w:mutant_tx.plan_store w:mutant_tx.plan_second w:mutant_tx.nak_sent
cutpoint w:gold_regs.access_done w:gold_regs.access_rdata
cutpoint w:mutant_regs.access_done w:mutant_regs.access_rdata
cutpoint -blackbox
chformal -remove a:src=*d2d_tx_path*
prep -top inject_request_miter

[files]
cells.sv
d2d_pkg.sv
d2d_clock_mux.sv
d2d_sync.sv
d2d_clock_reset.sv
d2d_cfg_bridge.sv
d2d_reg_block.sv
d2d_reg_block_mutant.sv
d2d_crc16.sv
fakeram_256x128.sv
d2d_retry_ram.sv
d2d_tx_sched.sv
d2d_tx_retry.sv
d2d_tx_path.sv
inject_clocks.sv
inject_request_miter.sv

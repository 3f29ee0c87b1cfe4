# ------------------------------------------------------------------------------
# inject_drop.sby: armed injection dropped after rst_mgmt_n, and its mutant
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
proof: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_mutant.sv inject_clocks.sv inject_drop_check.sv --top inject_drop_check --blackboxed-module d2d_retry_ram
control: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_mutant.sv inject_clocks.sv inject_drop_check.sv --top inject_drop_check --blackboxed-module d2d_retry_ram -G MUTANT=1

# Cuts: the scheduler's plan_store, plan_second and nak_sent and the bridges'
# access_done and access_rdata become free, the eight retry buffer banks are
# black boxes with free outputs, and the transmit path's own two assertions
# are dropped, since they judge the logic cut away. The scheduler, the retry
# control, the input and retry buffers, the CRC, the striping datapath and
# the four bridges then drive nothing that is checked, and are swept.
cutpoint w:g_tx.u_tx.plan_store w:g_tx.u_tx.plan_second w:g_tx.u_tx.nak_sent
cutpoint w:u_regs.access_done w:u_regs.access_rdata
cutpoint -blackbox
chformal -remove a:src=*d2d_tx_path*
prep -top inject_drop_check

[files]
cells.sv
d2d_pkg.sv
d2d_clock_mux.sv
d2d_sync.sv
d2d_clock_reset.sv
d2d_cfg_bridge.sv
d2d_reg_block.sv
d2d_crc16.sv
fakeram_256x128.sv
d2d_retry_ram.sv
d2d_tx_sched.sv
d2d_tx_retry.sv
d2d_tx_path.sv
d2d_tx_path_mutant.sv
inject_clocks.sv
inject_drop_check.sv

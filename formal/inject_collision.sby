# ------------------------------------------------------------------------------
# inject_collision.sby: inject_crc writes meeting firing and leaving ACTIVE
# ------------------------------------------------------------------------------

[tasks]
cover
proof
control_fire control
control_leave control
control_read_fire control
control_read_leave control

[options]
cover: mode cover
cover: depth 60
proof: mode prove
control: mode prove
multiclock on
cover: expect pass
proof: expect pass
control: expect fail

[engines]
cover: smtbmc yices
proof: abc pdr
control: abc pdr

[script]
cover: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv inject_clocks.sv inject_collision_check.sv --top inject_collision_check --blackboxed-module d2d_retry_ram -G POWER_UP=0
proof: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv inject_clocks.sv inject_collision_check.sv --top inject_collision_check --blackboxed-module d2d_retry_ram
control_read_fire: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv inject_clocks.sv inject_collision_check.sv --top inject_collision_check --blackboxed-module d2d_retry_ram -G OPPOSITE=1
control_read_leave: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv inject_clocks.sv inject_collision_check.sv --top inject_collision_check --blackboxed-module d2d_retry_ram -G OPPOSITE=2
control_fire: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_fire.sv inject_clocks.sv inject_collision_check.sv --top inject_collision_check --blackboxed-module d2d_retry_ram -G MUTANT=1
control_leave: read_slang cells.sv d2d_pkg.sv d2d_clock_mux.sv d2d_sync.sv d2d_clock_reset.sv d2d_cfg_bridge.sv d2d_reg_block.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_leave.sv inject_clocks.sv inject_collision_check.sv --top inject_collision_check --blackboxed-module d2d_retry_ram -G MUTANT=1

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
prep -top inject_collision_check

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
d2d_tx_path_fire.sv
d2d_tx_path_leave.sv
inject_clocks.sv
inject_collision_check.sv

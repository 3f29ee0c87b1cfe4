# ------------------------------------------------------------------------------
# inject_sent.sby: release 2.1 inject_sent against its two mutants
# ------------------------------------------------------------------------------

[tasks]
proof_valid valid proof
control_valid valid control
proof_state state proof
control_state state control

[options]
mode prove
proof: expect pass
control: expect fail

[engines]
abc pdr

[script]
proof_valid: read_slang d2d_pkg.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_not_valid.sv d2d_link_fsm.sv inject_sent_miter.sv --top inject_sent_miter --blackboxed-module d2d_retry_ram
control_valid: read_slang d2d_pkg.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_not_valid.sv d2d_link_fsm.sv inject_sent_miter.sv --top inject_sent_miter --blackboxed-module d2d_retry_ram
proof_state: read_slang d2d_pkg.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_state_reset.sv d2d_link_fsm.sv inject_sent_miter.sv --top inject_sent_miter --blackboxed-module d2d_retry_ram
control_state: read_slang d2d_pkg.sv d2d_crc16.sv fakeram_256x128.sv d2d_retry_ram.sv d2d_tx_sched.sv d2d_tx_retry.sv d2d_tx_path.sv d2d_tx_path_state_reset.sv d2d_link_fsm.sv inject_sent_miter.sv --top inject_sent_miter --blackboxed-module d2d_retry_ram -G STATE_FROM_LINK=0

# Cuts: the mutant's plan_store, plan_second, plan_valid and nak_sent, which
# the miter ties to the original's, and the retry buffer banks, black boxes
# with free outputs that reach only flit data. The transmit path's own two
# assertions are dropped, since free acknowledgements break them. Only
# inject_sent is checked, so the data paths are swept.
cutpoint w:mutant_tx.plan_store w:mutant_tx.plan_second w:mutant_tx.plan_valid w:mutant_tx.nak_sent
cutpoint -blackbox

# The valid control cuts the original's plan_valid as well, which then no
# longer follows a planned data half
control_valid: cutpoint w:gold_tx.plan_valid
chformal -remove a:src=*d2d_tx_path*
prep -top inject_sent_miter

[files]
d2d_pkg.sv
d2d_crc16.sv
fakeram_256x128.sv
d2d_retry_ram.sv
d2d_tx_sched.sv
d2d_tx_retry.sv
d2d_tx_path.sv
d2d_tx_path_not_valid.sv
d2d_tx_path_state_reset.sv
d2d_link_fsm.sv
inject_sent_miter.sv

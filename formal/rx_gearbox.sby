# ------------------------------------------------------------------------------
# rx_gearbox.sby: receive gearbox equal to its mutant under the phase rule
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
proof: read_slang d2d_pkg.sv d2d_rx_gearbox.sv d2d_rx_gearbox_mutant.sv rx_gearbox_miter.sv --top rx_gearbox_miter
control: read_slang d2d_pkg.sv d2d_rx_gearbox.sv d2d_rx_gearbox_mutant.sv rx_gearbox_miter.sv --top rx_gearbox_miter -G PHASE_RULE=0
prep -top rx_gearbox_miter

[files]
d2d_pkg.sv
d2d_rx_gearbox.sv
d2d_rx_gearbox_mutant.sv
rx_gearbox_miter.sv

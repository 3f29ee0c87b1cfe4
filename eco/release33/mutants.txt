# -----------------------------------------------------------------------------
# mutants.txt: mutants of the counters' clears, which the testbench patch of
# eco/release33 catches
# -----------------------------------------------------------------------------
# name | file under the patched sources | original text | mutated text
# For each counter and each other counter's write: the clear taken from that
# write's bit in place of its own (_from_), and from both bits (_also_). The
# mutated texts put the clears first, so that no mutated text holds another
# mutant's original. crc_from_bit1 is the fault of d2d_status.sv line 44
# with counter_clear[1] in place of counter_clear[0].
crc_from_bit1     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[1] || !rst_n
crc_from_bit2     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[2] || !rst_n
crc_from_bit3     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[3] || !rst_n
crc_also_bit1     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[0] || counter_clear[1] || !rst_n
crc_also_bit2     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[0] || counter_clear[2] || !rst_n
crc_also_bit3     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[0] || counter_clear[3] || !rst_n
naks_from_bit0    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[0] || !rst_n
naks_from_bit2    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[2] || !rst_n
naks_from_bit3    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[3] || !rst_n
naks_also_bit0    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[1] || counter_clear[0] || !rst_n
naks_also_bit2    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[1] || counter_clear[2] || !rst_n
naks_also_bit3    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[1] || counter_clear[3] || !rst_n
replays_from_bit0 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[0] || !rst_n
replays_from_bit1 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[1] || !rst_n
replays_from_bit3 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[3] || !rst_n
replays_also_bit0 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[2] || counter_clear[0] || !rst_n
replays_also_bit1 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[2] || counter_clear[1] || !rst_n
replays_also_bit3 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[2] || counter_clear[3] || !rst_n
lost_from_bit0    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[0] || !rst_n
lost_from_bit1    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[1] || !rst_n
lost_from_bit2    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[2] || !rst_n
lost_also_bit0    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[3] || counter_clear[0] || !rst_n
lost_also_bit1    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[3] || counter_clear[1] || !rst_n
lost_also_bit2    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[3] || counter_clear[2] || !rst_n

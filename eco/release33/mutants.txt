# -----------------------------------------------------------------------------
# mutants.txt: mutants that the testbench patches of eco/release33 catch
# -----------------------------------------------------------------------------
# name | file under the patched sources | original text | mutated text
# Each counter's clear taken from the next write's bit. The mutated texts put
# the clear first, so that no mutated text holds another mutant's original.
crc_clear_from_bit1     | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[0] | counter_clear[1] || !rst_n
naks_clear_from_bit2    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[1] | counter_clear[2] || !rst_n
replays_clear_from_bit3 | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[2] | counter_clear[3] || !rst_n
lost_clear_from_bit0    | rtl/adapter/d2d_status.sv | !rst_n || counter_clear[3] | counter_clear[0] || !rst_n

rtl/common/d2d_pkg.sv
rtl/common/*.sv
rtl/module/*.sv
rtl/adapter/*.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_*.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_*.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v
tb/models/fakeram_256x128.sv
tb/d2d_tb_pkg.sv
tb/d2d_tb.sv

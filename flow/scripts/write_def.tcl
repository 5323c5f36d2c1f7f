# Layout as DEF, netlist as Verilog

set stage $::env(RESULTS_DIR)/$::env(DEF_STAGE)
read_db $stage.odb
write_def $stage.def
write_verilog $stage.v
puts "write_def: $stage.def $stage.v"

# Netlist of a placed or routed database

read_db $::env(LATENCY_DB)
write_verilog $::env(LATENCY_VERILOG)
puts "latency: wrote $::env(LATENCY_VERILOG)"

# Netlist for simulation

read_db $::env(DDM_ODB)
write_verilog $::env(DDM_NETLIST)
puts "scan_shift: wrote $::env(DDM_NETLIST)"

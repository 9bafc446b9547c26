read_db $::env(DATABASE)

# Every instance with its supply pins, taps, fill and decap included, as LVS
# of the assembled chip needs them.
write_verilog -include_pwr_gnd $::env(NETLIST)
puts "netlist: [file tail $::env(DATABASE)] written with supplies as [file tail $::env(NETLIST)]"

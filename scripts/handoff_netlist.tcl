read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(OUTPUT)

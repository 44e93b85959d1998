source flow/config.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $::env(STAGE_ODB)

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "netlist of $::env(STAGE_ODB) written to $::env(NETLIST)"

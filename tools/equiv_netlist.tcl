# Netlist of a placed level

# Read the database and write its netlist
read_db $::env(EQUIV_ODB)
write_verilog $::env(EQUIV_NETLIST)

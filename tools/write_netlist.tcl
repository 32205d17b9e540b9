# NETLIST_DB=STAGE.odb NETLIST_FILE=OUT.v laypnr -exit tools/write_netlist.tcl
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)

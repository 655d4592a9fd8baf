# Netlist of the release's routed partition, where the ECO starts

read_db $::env(ECO_START_DB)
write_verilog $::env(ECO_NETLIST_OUT)

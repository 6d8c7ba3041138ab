source flow/setup.tcl
read_stage pdn

# full scan; the reset synchronizers' DFFASRHQNx1 stay out of the chains
source scripts/scan_swap.tcl
global_connect
write_stage scan

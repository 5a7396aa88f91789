# The swap runs on the synthesized database before any SDC is read. Swapping
# in a session that holds the SDC would drop the crossing exceptions, which
# name the flops that the swap recreates.
read_db $::env(RESULTS_DIR)/1_synth.odb
source [file dirname [info script]]/../common/scan_swap.tcl
write_db $::env(RESULTS_DIR)/1_synth.odb

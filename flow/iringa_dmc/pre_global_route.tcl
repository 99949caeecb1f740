# Top hook before global routing

# Diodes at the lanes' pins
source $::env(COMMON_FLOW)/block_antennas.tcl

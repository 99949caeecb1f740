# Top hook before detailed routing

# The lanes' Metal2 and Metal3 stay closed to the global router
# The antenna repair after detailed routing routes its nets again through the
# global router in this session, which has not read the global-route hook's
# settings.
source $::env(TOP_FLOW)/close_lanes.tcl
close_lanes {Metal2 Metal3} 10

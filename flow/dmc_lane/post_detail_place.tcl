# Lane hook after detailed placement

# Supplies of the repair buffers
global_connect

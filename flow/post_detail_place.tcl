# Supplies of the cells that placement added

# Repair buffers from the resize step come without supply connections.
global_connect

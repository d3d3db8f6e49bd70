# Repair and port buffers join the supply nets by the grid's global connections
global_connect

# Supply connections after placement

# Connect the buffers that placement repair added, which the grid's own connection missed
global_connect

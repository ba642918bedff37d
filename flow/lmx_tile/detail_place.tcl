# Tile detailed placement hook

# Connect the supplies of the buffers that placement added
global_connect

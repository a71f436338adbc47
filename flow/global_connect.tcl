# Supply pins of new cells

# Connect the buffers and resized cells that placement and repair add
global_connect

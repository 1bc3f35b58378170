# Cells added since the grid was built (repair buffers, the scan enable tree)
# join the supply nets here.
global_connect

# Cells that placement repair added take their supplies from the grid's connection rules
global_connect

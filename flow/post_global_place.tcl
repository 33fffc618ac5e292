# Port buffers and the scan_out gates join the supplies by the grid's connection rules
global_connect

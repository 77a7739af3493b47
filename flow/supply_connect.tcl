# Repair and spare cells join the supply nets here, since the stock flow connects them only at the end.
global_connect

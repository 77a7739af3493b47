# UNIT BOUNDARIES
# Each unit under the top keeps its module until the netlist is written, so every cell name starts with its
# unit's instance (u_vst., u_alloc.) and the spare cells and reports can find the unit by name.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:u_* %M

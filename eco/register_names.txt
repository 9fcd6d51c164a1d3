# Registers that release 1.0's synthesis named after another net
# old name (in the database)   new name (in the ECO's netlist)
u_mask_unit.full               u_mask_unit.stored[10]

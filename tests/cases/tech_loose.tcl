# Settings that loosen the kit, which tech_setup must refuse

set data_limit 400
set late_cell 1.0
set late_net 0.98
set early_cell 1.02
set clock_layers {M8 M9}

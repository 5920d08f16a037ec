source flow/sdc/gsb_slice.func.sdc

# the activation clock gate passes no clock, which leaves the registers behind it unconstrained
set_disable_timing [get_cells u_gate_act/u_icg]

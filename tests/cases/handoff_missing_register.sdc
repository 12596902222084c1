# Hold exception from a register that the partition's netlist lacks
set_false_path -hold -from [get_cells {u_weights.missing_stage$_DFF_P_}]

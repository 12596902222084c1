# Clock-path slew limit through a variable
set clock_slew 75
set_max_transition -clock_path $clock_slew [all_clocks]

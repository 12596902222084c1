# Limit the clock-path slew to 5 ps, which every clock pin of a routed tree exceeds.
set_max_transition 5 -clock_path [all_clocks]

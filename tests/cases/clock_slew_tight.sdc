# Functional constraints with a clock path transition limit that no tree meets

source constraints/func.sdc

# Bound the clock slew far below any buffer's output transition
set_max_transition -clock_path 5 [all_clocks]

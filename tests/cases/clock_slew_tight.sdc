source constraints/func.sdc

# 5 ps on every clock pin, which an unbuilt clock tree cannot meet
set_max_transition -clock_path 5 [get_clocks {clk tck}]

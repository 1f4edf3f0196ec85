# u_part1 four times slower late and four times faster early than its own views show
set_timing_derate -late -cell_delay 4.0 [get_cells u_part1/*]
set_timing_derate -early -cell_delay 0.25 [get_cells u_part1/*]
# the top's own cells four times slower late, for the paths inside the top
set_timing_derate -late -cell_delay 4.0 [get_cells -filter "is_hierarchical==0" *]

# Sinopia-DBC constraints of the 92.8125 MHz grade: the block's, at the grade's period and budgets

# 10.7744 ns, with the neighbours' 40% and 45% shares of the cycle
set ::video_grade {period 10.7744 input 4.31 output 4.85}
source constraints/sinopia_dbc.sdc

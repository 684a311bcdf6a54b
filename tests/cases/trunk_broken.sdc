# Constraints that stop the report: a command that the timer does not know
set_unknown_constraint smp_clk

# Functional constraints that leave no port budget for the report to read
source constraints/eacc_func.sdc
unset smp_port_budget

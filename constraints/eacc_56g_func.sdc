# eacc functional mode, 56 GS/s grade (smp_clk at 56 GS/s / 32 = 1.75 GHz)
set sdc_dir [file dirname [info script]]
set smp_period 571.4
source $sdc_dir/func.tcl

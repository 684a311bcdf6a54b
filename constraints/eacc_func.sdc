# eacc functional mode, 1.5 GHz grade (smp_clk at 48 GS/s / 32)
set sdc_dir [file dirname [info script]]
set smp_period 666.7
source $sdc_dir/func.tcl

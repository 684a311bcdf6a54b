# Constraints of the small layout and an exception on a port that does not exist
source [file dirname [info script]]/layout_case.sdc
set_false_path -from [get_ports no_such_port]

# Picture of the routed layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Pins
# The viewer draws a pin only with its net, and the signal wiring at this scale is noise. So the port nets,
# and only they, are marked as analog nets for this session, a class that the block does not use, and the
# analog nets are drawn. The database is not written back.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setSigType ANALOG
    incr port_nets
  }
}
puts "port nets drawn $port_nets"

# Clock wiring on M4 to M7, pins and macros
# Cells, supplies, vias and the other layers are left out, because at this scale they only add noise and bytes.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Layers/M1 Layers/M2 Layers/M3 Layers/M8 Layers/M9
                 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
                 Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Level shifter}
                 {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
                 {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
                 {Instances/Physical/Fill cell} Instances/Physical/Welltap Instances/Physical/Endcap
                 {Instances/Physical/Tie high/low} Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}
foreach control {Nets/Clock Nets/Analog {Shape Types/Pins} Misc/Regions} {
  lappend options -display_option [list $control true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options [file normalize $::env(PICTURE_FILE)]

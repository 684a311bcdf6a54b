# Picture of the routed layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Clock wiring over the macros and the regions
# Data wires, cells, supplies and vias are left out, because at this scale they only add noise and bytes.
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
lappend options -display_option {Misc/Regions true}
save_image -width $::env(PICTURE_WIDTH) {*}$options [file normalize $::env(PICTURE_FILE)]

# A plain flop among the scan flops, the rd_clk chain on smp_clk, a spare scan flop on a chain and a plain
# spare flop
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eacc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116262 172260 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2073 BY 1 STEP 54 0 ;
ROW ROW_621 asap7sc7p5t 2160 169830 FS DO 2073 BY 1 STEP 54 0 ;
COMPONENTS 79 ;
  - u_bank0.u_macro fakeregfile_128x64 + FIXED ( 4160 2160 ) N ;
  - u_bank1.u_macro fakeregfile_128x64 + FIXED ( 4160 35760 ) N ;
  - u_bank2.u_macro fakeregfile_128x64 + FIXED ( 4160 69360 ) N ;
  - u_bank3.u_macro fakeregfile_128x64 + FIXED ( 15160 2160 ) N ;
  - u_bank4.u_macro fakeregfile_128x64 + FIXED ( 15160 35760 ) N ;
  - u_bank5.u_macro fakeregfile_128x64 + FIXED ( 15160 69360 ) N ;
  - u_bank6.u_macro fakeregfile_128x64 + FIXED ( 26160 2160 ) N ;
  - u_bank7.u_macro fakeregfile_128x64 + FIXED ( 26160 35760 ) N ;
  - u_bank8.u_macro fakeregfile_128x64 + FIXED ( 26160 69360 ) N ;
  - u_bank9.u_macro fakeregfile_128x64 + FIXED ( 37160 2160 ) N ;
  - u_bank10.u_macro fakeregfile_128x64 + FIXED ( 37160 35760 ) N ;
  - u_bank11.u_macro fakeregfile_128x64 + FIXED ( 37160 69360 ) N ;
  - u_bank12.u_macro fakeregfile_128x64 + FIXED ( 48160 2160 ) N ;
  - u_bank13.u_macro fakeregfile_128x64 + FIXED ( 48160 35760 ) N ;
  - u_bank14.u_macro fakeregfile_128x64 + FIXED ( 48160 69360 ) N ;
  - u_bank15.u_macro fakeregfile_128x64 + FIXED ( 59160 2160 ) N ;
  - u_bank16.u_macro fakeregfile_128x64 + FIXED ( 59160 35760 ) N ;
  - u_bank17.u_macro fakeregfile_128x64 + FIXED ( 59160 69360 ) N ;
  - u_bank18.u_macro fakeregfile_128x64 + FIXED ( 70160 2160 ) N ;
  - u_bank19.u_macro fakeregfile_128x64 + FIXED ( 70160 35760 ) N ;
  - u_bank20.u_macro fakeregfile_128x64 + FIXED ( 70160 69360 ) N ;
  - u_bank21.u_macro fakeregfile_128x64 + FIXED ( 81160 2160 ) N ;
  - u_bank22.u_macro fakeregfile_128x64 + FIXED ( 81160 35760 ) N ;
  - u_bank23.u_macro fakeregfile_128x64 + FIXED ( 81160 69360 ) N ;
  - u_bank24.u_macro fakeregfile_128x64 + FIXED ( 92160 2160 ) N ;
  - u_bank25.u_macro fakeregfile_128x64 + FIXED ( 92160 35760 ) N ;
  - u_bank26.u_macro fakeregfile_128x64 + FIXED ( 92160 69360 ) N ;
  - logic_block0 STANDIN_LOGIC + PLACED ( 3000 104040 ) N ;
  - logic_block1 STANDIN_LOGIC + PLACED ( 58000 104040 ) N ;
  - logic_block2 STANDIN_LOGIC + PLACED ( 3000 106740 ) N ;
  - logic_block3 STANDIN_LOGIC + PLACED ( 58000 106740 ) N ;
  - logic_block4 STANDIN_LOGIC + PLACED ( 3000 109440 ) N ;
  - logic_block5 STANDIN_LOGIC + PLACED ( 58000 109440 ) N ;
  - logic_block6 STANDIN_LOGIC + PLACED ( 3000 112140 ) N ;
  - logic_block7 STANDIN_LOGIC + PLACED ( 58000 112140 ) N ;
  - logic_block8 STANDIN_LOGIC + PLACED ( 3000 114840 ) N ;
  - logic_block9 STANDIN_LOGIC + PLACED ( 58000 114840 ) N ;
  - logic_block10 STANDIN_LOGIC + PLACED ( 3000 117540 ) N ;
  - logic_block11 STANDIN_LOGIC + PLACED ( 58000 117540 ) N ;
  - logic_block12 STANDIN_LOGIC + PLACED ( 3000 120240 ) N ;
  - logic_block13 STANDIN_LOGIC + PLACED ( 58000 120240 ) N ;
  - logic_block14 STANDIN_LOGIC + PLACED ( 3000 122940 ) N ;
  - logic_block15 STANDIN_LOGIC + PLACED ( 58000 122940 ) N ;
  - logic_block16 STANDIN_LOGIC + PLACED ( 3000 125640 ) N ;
  - logic_block17 STANDIN_LOGIC + PLACED ( 58000 125640 ) N ;
  - logic_block18 STANDIN_LOGIC + PLACED ( 3000 128340 ) N ;
  - logic_block19 STANDIN_LOGIC + PLACED ( 58000 128340 ) N ;
  - logic_block20 STANDIN_LOGIC + PLACED ( 3000 131040 ) N ;
  - logic_block21 STANDIN_LOGIC + PLACED ( 58000 131040 ) N ;
  - logic_block22 STANDIN_LOGIC + PLACED ( 3000 133740 ) N ;
  - logic_block23 STANDIN_LOGIC + PLACED ( 58000 133740 ) N ;
  - logic_block24 STANDIN_LOGIC + PLACED ( 3000 136440 ) N ;
  - logic_block25 STANDIN_LOGIC + PLACED ( 58000 136440 ) N ;
  - logic_block26 STANDIN_LOGIC + PLACED ( 3000 139140 ) N ;
  - logic_block27 STANDIN_LOGIC + PLACED ( 58000 139140 ) N ;
  - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 122160 ) N ;
  - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 113994 122160 ) N ;
  - u_gate_lane0.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20000 142160 ) N ;
  - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 24000 142160 ) N ;
  - scan_tie TIELOx1_ASAP7_75t_R + PLACED ( 30000 142160 ) N ;
  - u_chain0.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 3000 147160 ) N ;
  - u_chain0.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 147160 ) N ;
  - u_chain1.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 16000 147160 ) N ;
  - u_chain1.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 18000 147160 ) N ;
  - u_chain2.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 29000 147160 ) N ;
  - u_chain2.data_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 31000 147160 ) N ;
  - u_chain3.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 42000 147160 ) N ;
  - u_chain3.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 44000 147160 ) N ;
  - u_chain4.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 55000 147160 ) N ;
  - u_chain4.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 57000 147160 ) N ;
  - u_chain5.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 68000 147160 ) N ;
  - u_chain5.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 70000 147160 ) N ;
  - u_chain6.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 81000 147160 ) N ;
  - u_chain6.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 83000 147160 ) N ;
  - u_chain7.data_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 94000 147160 ) N ;
  - u_chain7.data_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 96000 147160 ) N ;
  - spare_WEST_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 34000 142160 ) N ;
  - spare_WEST_00_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 36000 142160 ) N ;
  - spare_WEST_00_dffhqnx1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 142160 ) N ;
END COMPONENTS
PINS 31 ;
  - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 86130 ) N ;
  - smp_rst_n + NET smp_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 84130 ) N ;
  - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
  - smp_acc + NET smp_acc + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 88130 ) N ;
  - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 30000 ) N ;
  - dec_valid[0] + NET dec_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 40000 ) N ;
  - rd_clk + NET rd_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 116250 86130 ) N ;
  - rd_rst_n + NET rd_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 116250 88130 ) N ;
  - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 116250 60000 ) N ;
  - rd_ready + NET rd_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 116250 70000 ) N ;
  - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 172248 ) N ;
  - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 172248 ) N ;
  - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 172248 ) N ;
  - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 56000 172248 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 172248 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 172248 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 61000 172248 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 172248 ) N ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 63000 172248 ) N ;
  - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 64000 172248 ) N ;
  - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 65000 172248 ) N ;
  - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 172248 ) N ;
  - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 67000 172248 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 172248 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 71000 172248 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 72000 172248 ) N ;
  - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 73000 172248 ) N ;
  - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 74000 172248 ) N ;
  - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 75000 172248 ) N ;
  - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 76000 172248 ) N ;
  - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 77000 172248 ) N ;
END PINS
NETS 31 ;
  - smp_clk ( PIN smp_clk ) ( u_gate_lane0.u_icg CLK ) ( clock_buffer A ) ( u_chain4.data_reg\[0\] CLK ) ( u_chain4.data_reg\[1\] CLK ) ( u_chain5.data_reg\[0\] CLK ) ( u_chain5.data_reg\[1\] CLK ) ( u_chain6.data_reg\[0\] CLK ) ( u_chain6.data_reg\[1\] CLK ) + USE SIGNAL ;
  - clk_lane0 ( u_gate_lane0.u_icg GCLK ) ( u_chain0.data_reg\[0\] CLK ) ( u_chain0.data_reg\[1\] CLK ) ( u_chain1.data_reg\[0\] CLK ) ( u_chain1.data_reg\[1\] CLK ) ( u_chain2.data_reg\[0\] CLK ) ( u_chain2.data_reg\[1\] CLK ) + USE SIGNAL ;
  - clk_buffered ( clock_buffer Y ) ( u_chain3.data_reg\[0\] CLK ) ( u_chain3.data_reg\[1\] CLK ) + USE SIGNAL ;
  - rd_clk ( PIN rd_clk ) + USE SIGNAL ;
  - cfg_clk ( PIN cfg_clk ) ( u_chain7.data_reg\[0\] CLK ) ( u_chain7.data_reg\[1\] CLK ) + USE SIGNAL ;
  - scan_in[0] ( u_chain0.data_reg\[0\] SI ) ( PIN scan_in[0] ) + USE SIGNAL ;
  - chain0_q0 ( u_chain0.data_reg\[0\] QN ) ( u_chain0.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain0_q1 ( u_chain0.data_reg\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
  - scan_in[1] ( u_chain1.data_reg\[0\] SI ) ( PIN scan_in[1] ) + USE SIGNAL ;
  - chain1_q0 ( u_chain1.data_reg\[0\] QN ) ( u_chain1.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain1_q1 ( u_chain1.data_reg\[1\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
  - scan_in[2] ( u_chain2.data_reg\[0\] SI ) ( PIN scan_in[2] ) + USE SIGNAL ;
  - chain2_q0 ( u_chain2.data_reg\[0\] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
  - chain2_q1 ( u_chain2.data_reg\[1\] QN ) ( spare_WEST_00_sdfhx1_0 SI ) + USE SIGNAL ;
  - scan_in[3] ( u_chain3.data_reg\[0\] SI ) ( PIN scan_in[3] ) + USE SIGNAL ;
  - chain3_q0 ( u_chain3.data_reg\[0\] QN ) ( u_chain3.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain3_q1 ( u_chain3.data_reg\[1\] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
  - scan_in[4] ( u_chain4.data_reg\[0\] SI ) ( PIN scan_in[4] ) + USE SIGNAL ;
  - chain4_q0 ( u_chain4.data_reg\[0\] QN ) ( u_chain4.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain4_q1 ( u_chain4.data_reg\[1\] QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
  - scan_in[5] ( u_chain5.data_reg\[0\] SI ) ( PIN scan_in[5] ) + USE SIGNAL ;
  - chain5_q0 ( u_chain5.data_reg\[0\] QN ) ( u_chain5.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain5_q1 ( u_chain5.data_reg\[1\] QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
  - scan_in[6] ( u_chain6.data_reg\[0\] SI ) ( PIN scan_in[6] ) + USE SIGNAL ;
  - chain6_q0 ( u_chain6.data_reg\[0\] QN ) ( u_chain6.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain6_q1 ( u_chain6.data_reg\[1\] QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
  - scan_in[7] ( u_chain7.data_reg\[0\] SI ) ( PIN scan_in[7] ) + USE SIGNAL ;
  - chain7_q0 ( u_chain7.data_reg\[0\] QN ) ( u_chain7.data_reg\[1\] SI ) + USE SIGNAL ;
  - chain7_q1 ( u_chain7.data_reg\[1\] QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
  - scan_low ( scan_tie L ) + USE SIGNAL ;
  - spare_WEST_00_low ( spare_WEST_00_tie L ) ( spare_WEST_00_sdfhx1_0 D ) ( spare_WEST_00_sdfhx1_0 SE ) ( spare_WEST_00_dffhqnx1_1 D ) + USE SIGNAL ;
END NETS
END DESIGN

# CONTROL.ACC_FORCE on the spare cells of release 1.1
# Net names are those of the release 1.1 netlist; doc/plan.rst (Metal-only change) gives each gate's function.
# Every net taken from the old logic lies on M1 to M4 in release 1.1, so that routing it again leaves M5 and up alone.
# Both flops hold their bit as the RTL does, so QN is its inverse.

# Register on cfg_clk, REGPORT_00
# The select is the write-or-reset term of CHAN_EN's own mux (u_regfile._0486_, its inverse _0487_). The data
# is wdata_q[1] (_0057_) cleared by the reset (_0055_), taken inverted into the AOI22.
drive_net spare_REGPORT_00_invx2_1 Y acc_force_wdata_n
join_pin  spare_REGPORT_00_invx2_1 A u_regfile._0057_
drive_net spare_REGPORT_00_nor2x1_0 Y acc_force_data
join_pin  spare_REGPORT_00_nor2x1_0 A acc_force_wdata_n
join_pin  spare_REGPORT_00_nor2x1_0 B u_regfile._0055_
drive_net spare_CONTROL_00_invx2_0 Y acc_force_data_n
join_pin  spare_CONTROL_00_invx2_0 A acc_force_data
drive_net spare_REGPORT_00_sdfhx1_0 QN acc_force_register_n
drive_net spare_REGPORT_00_aoi22x1_0 Y acc_force_register_next
join_pin  spare_REGPORT_00_aoi22x1_0 A1 u_regfile._0486_
join_pin  spare_REGPORT_00_aoi22x1_0 A2 acc_force_data_n
join_pin  spare_REGPORT_00_aoi22x1_0 B1 u_regfile._0487_
join_pin  spare_REGPORT_00_aoi22x1_0 B2 acc_force_register_n
join_pin  spare_REGPORT_00_sdfhx1_0 D acc_force_register_next

# Readback, CONTROL bit 1
# addr_q == 0x01 is addr_q[7:4] == 0, from the address flops' QN (_0040_ to _0043_), and addr_q[3:0] == 1
# (_0094_). The read mux's bit 1, the OR4 u_regfile._0605_, takes the term on its input A (was _0115_).
drive_net spare_REGPORT_00_nand2x1_0 Y acc_force_upper_low_n
join_pin  spare_REGPORT_00_nand2x1_0 A u_regfile._0040_
join_pin  spare_REGPORT_00_nand2x1_0 B u_regfile._0041_
drive_net spare_REGPORT_00_nand2x1_1 Y acc_force_upper_high_n
join_pin  spare_REGPORT_00_nand2x1_1 A u_regfile._0042_
join_pin  spare_REGPORT_00_nand2x1_1 B u_regfile._0043_
drive_net spare_REGPORT_00_nor2x1_1 Y acc_force_upper_zero
join_pin  spare_REGPORT_00_nor2x1_1 A acc_force_upper_low_n
join_pin  spare_REGPORT_00_nor2x1_1 B acc_force_upper_high_n
drive_net spare_CONTROL_00_nand2x1_0 Y acc_force_read_select_n
join_pin  spare_CONTROL_00_nand2x1_0 A acc_force_upper_zero
join_pin  spare_CONTROL_00_nand2x1_0 B u_regfile._0094_
drive_net spare_CONTROL_00_nor2x1_0 Y acc_force_read_term
join_pin  spare_CONTROL_00_nor2x1_0 A acc_force_read_select_n
join_pin  spare_CONTROL_00_nor2x1_0 B acc_force_register_n
drive_net spare_CONTROL_00_nor2x1_1 Y acc_force_read_n
join_pin  spare_CONTROL_00_nor2x1_1 A u_regfile._0115_
join_pin  spare_CONTROL_00_nor2x1_1 B acc_force_read_term
drive_net spare_REGPORT_00_invx2_0 Y acc_force_read
join_pin  spare_REGPORT_00_invx2_0 A acc_force_read_n
join_pin  u_regfile._0605_ A acc_force_read

# Copy on the ungated smp_clk, CONTROL_00
# Loaded with the other copies on the take of the synchronized request (u_control.u_link._0035_ is its
# inverse), held while neither the take nor the sample reset is on (_0075_ is the inverse of that hold),
# and cleared by the sample reset, when neither term is on.
drive_net spare_CONTROL_00_sdfhx1_0 QN acc_force_copy_n
drive_net spare_CONTROL_00_oai22x1_0 Y acc_force_copy_next
join_pin  spare_CONTROL_00_oai22x1_0 A1 u_control.u_link._0035_
join_pin  spare_CONTROL_00_oai22x1_0 A2 acc_force_register_n
join_pin  spare_CONTROL_00_oai22x1_0 B1 u_control.u_link._0075_
join_pin  spare_CONTROL_00_oai22x1_0 B2 acc_force_copy_n
join_pin  spare_CONTROL_00_sdfhx1_0 D acc_force_copy_next

# Qualifier, CLASS_03
# acc_1 takes fe_acc (net11974, behind its hold buffers) or the copy, which crosses the die from the control
# to the classifier behind a spare buffer of its own group.
drive_net spare_CONTROL_00_bufx4_0 Y acc_force_copy_far_n
join_pin  spare_CONTROL_00_bufx4_0 A acc_force_copy_n
drive_net spare_CLASS_03_invx2_0 Y acc_force_sample_n
join_pin  spare_CLASS_03_invx2_0 A net11974
drive_net spare_CLASS_03_nand2x1_0 Y acc_force_qualifier
join_pin  spare_CLASS_03_nand2x1_0 A acc_force_sample_n
join_pin  spare_CLASS_03_nand2x1_0 B acc_force_copy_far_n
join_pin  {u_classifier.acc_1$_DFF_P_} D acc_force_qualifier

# Registers of the patched RTL's netlist that the two flops implement
implements spare_REGPORT_00_sdfhx1_0 {u_regfile.acc_force$_DFFE_PP_}
implements spare_CONTROL_00_sdfhx1_0 {u_control.u_link.acc_force$_DFFE_PP_}

# Scan
# Each used flop joins a chain of its own clock at the hop that passes closest. Both take scan_en from net8065,
# the enable branch beside them that lies on M1 to M4.
chain_after spare_REGPORT_00_sdfhx1_0 {u_regfile.clear_value[9]$_DFFE_PP_} net8065
chain_after spare_CONTROL_00_sdfhx1_0 {u_control.u_link.clear_value[24]$_DFFE_PP_}

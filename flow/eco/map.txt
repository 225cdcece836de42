# address error flag, decode of the accepted configuration beat
spare_5_nand2_1_0 address bits 1 and 0 both set, inverted
  A beat_data\[1\]
  B beat_data\[0\]
  Y address_low_n

spare_5_nor2_1_0 configuration write to address 0x1F
  A _08905_
  B address_low_n
  Y address_last

spare_5_nand2_1_1 address bit 7, 6 or 5 set
  A _08902_
  B _16556_
  Y address_high

spare_5_a21oi_1_0 address is neither 0x1F nor above 0x1F outside the settings, inverted
  A1 address_high
  A2 _08899_
  B1 address_last
  Y address_unknown_n

spare_5_nor2_1_1 configuration write to an unknown address
  A _08900_
  B address_unknown_n
  Y address_error_set

spare_5_or2_1_0 address error flag held or set
  A address_error
  B address_error_set
  X address_error_next

spare_5_xor2_1_0 unused, on the tie cell whose other loads the ECO takes
  A spare_5_low_1
  B spare_5_low_1

spare_5_sdfrbp_1_0 address error flag, clk, cleared by the synchronized rst_n
  D address_error_next
  CLK clknet_leaf_28_clk_regs
  RESET_B net5972
  SCE net7047
  SCD net9067
  Q address_error

u_sequencer.ctl_tau_shift\[1\] scan input from the address error flag, on the same clock leaf
  SCD address_error

# synchronizer to tck
spare_7_sdfrbp_1_0 address error synchronizer, first stage
  D address_error
  CLK clknet_2_1__leaf_tck_regs
  RESET_B net7615
  SCE net7201
  SCD u_mbist_ctrl.flags_tck\[1\]
  Q address_error_stage1

spare_21_sdfrbp_1_0 address error synchronizer, second stage
  D address_error_stage1
  CLK clknet_2_3__leaf_tck_regs
  RESET_B net7617
  SCE net7260
  SCD address_error_stage1
  Q address_error_tck

u_mbist_ctrl.u_sync_status.stage1_q\[1\] scan input from the address error synchronizer
  SCD address_error_tck

# MBIST_STATUS bit 27 at Capture-DR
_25320_ bit 27 capture, status selected and the synchronized flag
  A net4205
  B address_error_tck

spare_21_mux2_1_0 bit 27 next value, shifted or captured
  S net6571
  A0 _00114_
  A1 _02662_
  X dr_shift_27_next

u_tap.dr_shift\[27\] next value from the bit 27 multiplexer
  D dr_shift_27_next

# IDCODE version 2: bit 28 captures 0 and bit 29 captures the IDCODE select
u_tap.dr_shift\[28\] next value from the and of shift and bit 29
  D _00116_

u_tap.dr_shift\[29\] next value from the capture of the IDCODE select
  D _00115_

_25310_ bit 28 shifted from bit 29
  B u_tap.dr_next\[28\]

_25311_ bit 29 shifted from bit 30, inverted
  A u_tap.dr_next\[29\]

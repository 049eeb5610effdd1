# instances of the modules that the RTL patch changes (dfr_frame_state,
# dfr_regs); the registers under them are compared cone by cone
set realign_prefixes {
  u_core/u_channel_0/u_frame_state/
  u_core/u_channel_1/u_frame_state/
  u_core/u_channel_2/u_frame_state/
  u_core/u_channel_3/u_frame_state/
  u_core/u_regs/
}

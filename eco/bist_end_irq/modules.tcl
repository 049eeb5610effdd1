# instances of the modules that the RTL patch changes (dfr_regs); the registers
# under them are compared cone by cone
set eco_prefixes {
  u_core/u_regs/
}

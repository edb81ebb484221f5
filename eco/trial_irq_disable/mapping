# IRQ_DISABLE, bit 3 of IRQ_MASK: a spare flop that IRQ_MASK writes load, held by a multiplexer
# otherwise, and a gate that holds the D input of the IRQ register low while the flop is set.
# The flop takes clock and reset from irq_status[1], whose nets drive 5 pins each; irq_mask[0]'s reset
# net already drives the limit of 8.
# net _08223_ is the inverted write enable of IRQ_MASK in the release 1.4 netlist, which the three mask bits share.
gate disable_flop flop D=new:disable_next CLK=pin:u_core/u_reg_file/irq_status[1]$_DFF_PN0_/CLK RESET_B=pin:u_core/u_reg_file/irq_status[1]$_DFF_PN0_/RESET_B Q=new:irq_disable
gate disable_hold mux S=net:_08223_ A0=pin:u_core/u_spi_slave/host_write_data[3]$_DFF_PN0_/Q A1=new:irq_disable X=new:disable_next
gate level_invert inverter A=pin:u_core/u_reg_file/irq$_DFF_PN0_/D Y=new:irq_level_n
gate irq_gate nor A=new:irq_level_n B=new:irq_disable Y=new:irq_next
move u_core/u_reg_file/irq$_DFF_PN0_/D new:irq_next

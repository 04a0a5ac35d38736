
# Interrupt
# irq is a level from a flop on hclk, read by the chip's interrupt
# controller on hclk, so it gets the AHB outputs' budget.
set_output_delay {*}$hclk_outside -max 6.8 [get_ports irq]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports irq]

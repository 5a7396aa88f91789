# PIN SIDES
# Inputs and the clock enter on the south edge from the top's feeder and
# distribution registers. Outputs leave on the north edge.
set_io_pin_constraint -direction INPUT -region bottom:*
set_io_pin_constraint -direction OUTPUT -region top:*

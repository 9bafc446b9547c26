set func_period 909
set sdc_mode flow
source [file join [file dirname [info script]] ../rdl_unit_common.sdc]

# INPUT HOLD
# The budgets count from the register nearest the mean clock arrival. With the
# partitions as views that is one of the top's registers, 6 ps later than the
# partition register that flat timing finds, so the layout repairs hold on the
# order and update inputs for 6 ps more than the budget asks.
set_input_delay {*}$core -min -6 [get_ports {order*_valid order*_data* update_valid update_data*}]

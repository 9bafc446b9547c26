set func_period 909
set sdc_mode func
source [file join [file dirname [info script]] ../rdl_unit_common.sdc]

# Bad input for flow/mode_check.tcl: the func constraints plus a delay on a port
# that does not exist. The check must fail on it.
set sdc_mode func
source flow/sdc/barograph.sdc
set_input_delay -clock CLK -max 3.0 [get_ports SPARE_IN]

# Bad input for flow/mode_check.tcl: CLK alone, so the SPI registers and every
# output are left unconstrained. The check must fail on it.
create_clock -name CLK -period 10.0 [get_ports CLK]

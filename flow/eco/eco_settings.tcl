# ECO settings

# Electrical repair runs on placement parasitics with this margin (%), since
# repair on the routed SPEF cannot see the wires of the nets it splits or adds.
# Run S1's worst routed net, acc_wdata[22], had at least 1.41 times the
# capacitance that placement parasitics give it, since a margin of 30% let it
# through.
set eco_electrical_margin 45

# Port registers further than this (ns) from the mean clock arrival get delay.
# Sign-off allows 0.5 ns, and in run R3 it found an SPI register 0.54 ns early
# in capture that the session, on the routed stage's parasitics, had seen
# within 0.35 ns.
set port_skew_allowance 0.2

# Setup repair in the ECO sessions aims this far (ns) above zero. The sessions
# read the routed stage's SPEF, and the ECO routes again from the global
# routes afterwards: in run R3 the worst path read +0.015 ns there and -0.031
# ns on the extraction of the final routes, with the same cell views.
set eco_setup_margin 0.1

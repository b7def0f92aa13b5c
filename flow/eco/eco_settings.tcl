# ECO settings

# Electrical repair runs on placement parasitics with this margin (%), since
# nets that it adds would read as unloaded in the routed SPEF
set eco_electrical_margin 30

# Port registers are balanced to this far (ns) below the latest of them
set clock_balance_window 0.25

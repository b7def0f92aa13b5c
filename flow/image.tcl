# Picture of the routed chip, without the supply straps and top metals
source [file dirname [info script]]/views.tcl
read_db $::env(FLOW_DIR)/final/barograph_chip.odb
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)

# Mode bist
set sdc_mode bist
source [file join [file dirname [info script]] barograph.sdc]

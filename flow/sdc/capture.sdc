# Mode capture
set sdc_mode capture
source [file join [file dirname [info script]] barograph.sdc]

# cmc_tracker, functional mode
set sdc_mode func
set sdc_drivers 1
source [file join [file dirname [info script]] cmc_tracker.sdc]

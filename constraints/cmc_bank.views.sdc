# cmc_bank, functional mode for writing the LEF and Liberty views
# The views leave out the input drivers, because write_timing_model would
# count the driver into every arc.
set sdc_mode func
set sdc_drivers 0
source [file join [file dirname [info script]] cmc_bank.sdc]

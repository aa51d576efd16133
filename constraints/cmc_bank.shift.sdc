# cmc_bank, scan shift mode
set sdc_mode shift
set sdc_drivers 1
source [file join [file dirname [info script]] cmc_bank.sdc]

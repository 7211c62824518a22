# CLOCK ECO SETTINGS
set clock_slew_target 55.0                   ;# ps at the typical corner, against the limit of 60
set clock_late_margin 45.0                   ;# ps of late arrival after clk's mean at the slow corner

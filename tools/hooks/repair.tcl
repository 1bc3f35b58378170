# The router's hold repair keeps extra slack in hand at ends that already
# meet the margin unless -hold_missed_only is given. Global route added 1,047
# hold cells without it at a 5 ps margin, and 37 with it at 2 ps.
set hold_options [list -hold_missed_only]

# FANOUT
# The ring's read select left one BUFx24 driving 73 loads in an 11 x 23 um patch. The router took that net over M2
# and M3 with 306 vias, 8.3 kOhm in all, and its far loads saw 350 ps of slew at FF and 63 ps more delay than at
# global route. Repair splits every net above 32 loads into local groups before either router sees it.
set_max_fanout 32 [current_design]
